module xbar_cell_done
  import xbar_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,
  input  logic [PORTS-1:0]                  cell_end,
  input  logic [PORTS-1:0][PHASE_WIDTH-1:0] cell_bank,
  input  logic [PORTS-1:0]                  cell_error,
  output logic [PORTS-1:0]                  done_valid,
  output logic [PORTS*PHASE_WIDTH-1:0]      done_bank,
  output logic [PORTS-1:0]                  done_error
);

  always_ff @(posedge clk) begin
    if (rst) begin
      done_valid <= '0;
      done_bank <= '0;
      done_error <= '0;
    end else begin
      done_valid <= cell_end;
      done_error <= cell_end & cell_error;
      for (int port = 0; port < PORTS; port++) begin
        done_bank[port*PHASE_WIDTH +: PHASE_WIDTH] <= cell_end[port] ? cell_bank[port] : '0;
      end
    end
  end

endmodule

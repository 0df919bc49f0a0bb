module xbar_tile_control
  import xbar_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst,
  input  logic [PORTS-1:0]                    ctl_write,
  input  logic [PORTS-1:0]                    ctl_read,
  input  logic [PHASE_WIDTH-1:0]              ctl_phase,
  output logic [PORTS-1:0][STAGING_DEPTH-1:0] write_enable,
  output logic [PORTS-1:0][STAGING_DEPTH-1:0] read_select,
  output logic [PHASE_WIDTH-1:0]              phase
);

  logic reset;
  logic [PORTS-1:0] write_strobe;
  logic [PORTS-1:0] read_strobe;

  function automatic logic [POINTER_WIDTH-1:0] advance(input logic [POINTER_WIDTH-1:0] pointer);
    return pointer == POINTER_WIDTH'(STAGING_DEPTH - 1) ? '0 : pointer + 1'b1;
  endfunction

  // boundary registers
  always_ff @(posedge clk) begin
    reset <= rst;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_strobe <= '0;
      read_strobe <= '0;
      phase <= '0;
    end else begin
      write_strobe <= ctl_write;
      read_strobe <= ctl_read;
      phase <= ctl_phase;
    end
  end

  for (genvar port = 0; port < PORTS; port++) begin : g_port
    logic [POINTER_WIDTH-1:0] write_pointer;
    logic [POINTER_WIDTH-1:0] read_pointer;

    // ring pointers
    always_ff @(posedge clk) begin
      if (reset) begin
        write_pointer <= '0;
        read_pointer <= '0;
      end else begin
        if (write_strobe[port]) begin
          write_pointer <= advance(write_pointer);
        end
        if (read_strobe[port]) begin
          read_pointer <= advance(read_pointer);
        end
      end
    end

    // one-hot word selects
    for (genvar word = 0; word < STAGING_DEPTH; word++) begin : g_word
      assign write_enable[port][word] = write_strobe[port] && write_pointer == POINTER_WIDTH'(word);
      assign read_select[port][word] = read_strobe[port] && read_pointer == POINTER_WIDTH'(word);
    end
  end

endmodule

module xbar_start_control
  import xbar_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,
  input  logic [PHASE_WIDTH-1:0]            phase,
  input  logic [OCCUPANCY_WIDTH-1:0]        threshold,
  input  logic [PORTS-1:0]                  word_valid,
  input  logic [PORTS-1:0]                  word_sop,
  input  logic [PORTS-1:0][ADDR_WIDTH-1:0]  word_addr,
  input  logic [PORTS-1:0]                  ctl_write,
  input  logic [PORTS-1:0]                  port_enable_next,
  output logic [PORTS-1:0]                  start_ready,
  output logic [PORTS-1:0]                  continue_ready,
  output logic [PORTS-1:0]                  ctl_read,
  output logic [PORTS-1:0][ADDR_WIDTH-1:0]  read_addr,
  output logic [PORTS-1:0]                  cell_end,
  output logic [PORTS-1:0][PHASE_WIDTH-1:0] cell_bank,
  output logic [PORTS-1:0]                  cell_error
);

  for (genvar port = 0; port < PORTS; port++) begin : g_port
    xbar_port_control #(
      .PORT(port)
    ) u_port_control (
      .clk(clk),
      .rst(rst),
      .phase(phase),
      .threshold(threshold),
      .word_valid(word_valid[port]),
      .word_sop(word_sop[port]),
      .word_addr(word_addr[port]),
      .write(ctl_write[port]),
      .enable_next(port_enable_next[port]),
      .start_ready(start_ready[port]),
      .continue_ready(continue_ready[port]),
      .read(ctl_read[port]),
      .read_addr(read_addr[port]),
      .cell_end(cell_end[port]),
      .cell_bank(cell_bank[port]),
      .cell_error(cell_error[port])
    );
  end

endmodule

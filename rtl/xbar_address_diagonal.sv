module xbar_address_diagonal
  import xbar_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst,
  input  logic [PHASE_WIDTH-1:0]           phase,
  input  logic [PORTS-1:0]                 ctl_read,
  input  logic [PORTS-1:0][ADDR_WIDTH-1:0] read_addr,
  output logic [BANKS-1:0]                 bank_we,
  output logic [BANKS*ADDR_WIDTH-1:0]      bank_addr
);

  localparam int ENTRY_WIDTH = ADDR_WIDTH + 1;

  logic [PORTS-1:0] stage_we;
  logic [PORTS-1:0][ADDR_WIDTH-1:0] stage_addr;
  logic [PHASE_WIDTH-1:0] stage_phase;
  logic [PORTS*ENTRY_WIDTH-1:0] port_entries;
  logic [BANKS*ENTRY_WIDTH-1:0] bank_entries;

  // stage 1, level with the tiles' control registers
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_we <= '0;
    end else begin
      stage_we <= ctl_read;
    end
  end

  always_ff @(posedge clk) begin
    stage_phase <= phase;
    for (int port = 0; port < PORTS; port++) begin
      stage_addr[port] <= ctl_read[port] ? read_addr[port] : '0;
    end
  end

  for (genvar port = 0; port < PORTS; port++) begin : g_port
    assign port_entries[port*ENTRY_WIDTH +: ENTRY_WIDTH] = {stage_we[port], stage_addr[port]};
  end

  // stage 2 to the output register
  xbar_rotator #(
    .WIDTH(ENTRY_WIDTH)
  ) u_rotator (
    .clk(clk),
    .clear(rst),
    .phase(stage_phase),
    .lanes_in(port_entries),
    .lanes_out(bank_entries)
  );

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    assign bank_we[bank] = bank_entries[bank*ENTRY_WIDTH + ADDR_WIDTH];
    assign bank_addr[bank*ADDR_WIDTH +: ADDR_WIDTH] = bank_entries[bank*ENTRY_WIDTH +: ADDR_WIDTH];
  end

endmodule

module xbar_front_end
  import xbar_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst,
  input  logic [PORTS-1:0]                 rx_valid,
  input  logic [PORTS-1:0]                 rx_sop,
  input  logic [PORTS*ADDR_WIDTH-1:0]      rx_addr,
  input  logic [PORTS-1:0]                 start_ready,
  input  logic [PORTS-1:0]                 continue_ready,
  output logic [PORTS-1:0]                 word_valid,
  output logic [PORTS-1:0]                 word_sop,
  output logic [PORTS-1:0][ADDR_WIDTH-1:0] word_addr,
  output logic [PORTS-1:0]                 ctl_write,
  output logic [PORTS-1:0]                 dropped_words,
  output logic [PORTS-1:0]                 refused_cells
);

  // input registers
  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= '0;
      word_sop <= '0;
    end else begin
      word_valid <= rx_valid;
      word_sop <= rx_sop;
    end
  end

  always_ff @(posedge clk) begin
    word_addr <= rx_addr;
  end

  // acceptance
  // ctl_write crosses the spine to tile 0 in this cycle, so it is decided
  // from registers through a few gates only.
  assign ctl_write = word_valid & ((word_sop & start_ready) | (~word_sop & continue_ready));

  // refused words
  assign dropped_words = word_valid & ~ctl_write;
  assign refused_cells = word_valid & word_sop & ~ctl_write;

endmodule

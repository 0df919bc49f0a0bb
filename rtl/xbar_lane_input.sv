module xbar_lane_input
  import xbar_pkg::*;
(
  input  logic                 clk,
  input  logic [TILE_BITS-1:0] rx_data,
  output logic [TILE_BITS-1:0] aligned_data
);

  logic [TILE_BITS-1:0] input_data;

  // the word waits one cycle for its ctl_write
  always_ff @(posedge clk) begin
    input_data <= rx_data;
    aligned_data <= input_data;
  end

endmodule

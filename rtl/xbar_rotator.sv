module xbar_rotator
  import xbar_pkg::*;
#(
  parameter int WIDTH = LANE_BITS
) (
  input  logic                   clk,
  input  logic                   clear,
  input  logic [PHASE_WIDTH-1:0] phase,
  input  logic [PORTS*WIDTH-1:0] lanes_in,
  output logic [BANKS*WIDTH-1:0] lanes_out
);

  localparam int BITS = PORTS * WIDTH;

  logic [BITS-1:0] read_lanes;
  logic [PHASE_WIDTH-1:0] read_phase;
  logic [BITS-1:0] by_16;
  logic [BITS-1:0] by_8;
  logic [BITS-1:0] by_4;
  logic [BITS-1:0] middle_lanes;
  logic [1:0] middle_phase;
  logic [BITS-1:0] by_2;
  logic [BITS-1:0] by_1;

  // output lane b takes input lane (b - phase) mod 32
  function automatic logic [BITS-1:0] rotate(input logic [BITS-1:0] lanes, input int count);
    return (lanes << (count * WIDTH)) | (lanes >> (BITS - count * WIDTH));
  endfunction

  // read register
  always_ff @(posedge clk) begin
    read_lanes <= lanes_in;
    read_phase <= phase;
  end

  // shifts by 16, 8 and 4 lanes
  assign by_16 = read_phase[4] ? rotate(read_lanes, 16) : read_lanes;
  assign by_8 = read_phase[3] ? rotate(by_16, 8) : by_16;
  assign by_4 = read_phase[2] ? rotate(by_8, 4) : by_8;

  // middle register
  always_ff @(posedge clk) begin
    middle_lanes <= by_4;
    middle_phase <= read_phase[1:0];
  end

  // shifts by 2 and 1 lanes
  assign by_2 = middle_phase[1] ? rotate(middle_lanes, 2) : middle_lanes;
  assign by_1 = middle_phase[0] ? rotate(by_2, 1) : by_2;

  // output register
  always_ff @(posedge clk) begin
    if (clear) begin
      lanes_out <= '0;
    end else begin
      lanes_out <= by_1;
    end
  end

endmodule

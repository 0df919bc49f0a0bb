module xbar_tile
  import xbar_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_enable,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic [255:0] rx_data,
  input  logic [31:0]  ctl_write,
  input  logic [31:0]  ctl_read,
  input  logic [4:0]   ctl_phase,
  output logic [255:0] bank_data
);

  logic [TILE_BITS-1:0] aligned_data;
  logic [PORTS-1:0][STAGING_DEPTH-1:0] write_enable;
  logic [PORTS-1:0][STAGING_DEPTH-1:0] read_select;
  logic [PHASE_WIDTH-1:0] phase;
  logic [TILE_BITS-1:0] read_data;

  // chains are stitched after synthesis
  assign scan_out = '0;

  xbar_lane_input u_lane_input (
    .clk(clk),
    .rx_data(rx_data),
    .aligned_data(aligned_data)
  );

  xbar_tile_control u_tile_control (
    .clk(clk),
    .rst(rst),
    .ctl_write(ctl_write),
    .ctl_read(ctl_read),
    .ctl_phase(ctl_phase),
    .write_enable(write_enable),
    .read_select(read_select),
    .phase(phase)
  );

  xbar_staging u_staging (
    .clk(clk),
    .scan_enable(scan_enable),
    .aligned_data(aligned_data),
    .write_enable(write_enable),
    .read_select(read_select),
    .read_data(read_data)
  );

  // bank data is not cleared by reset, so reads already issued drain to the pins
  xbar_rotator #(
    .WIDTH(LANE_BITS)
  ) u_rotator (
    .clk(clk),
    .clear(1'b0),
    .phase(phase),
    .lanes_in(read_data),
    .lanes_out(bank_data)
  );

endmodule

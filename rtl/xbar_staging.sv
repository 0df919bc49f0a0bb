module xbar_staging
  import xbar_pkg::*;
(
  input  logic                                clk,
  input  logic                                scan_enable,
  input  logic [TILE_BITS-1:0]                aligned_data,
  input  logic [PORTS-1:0][STAGING_DEPTH-1:0] write_enable,
  input  logic [PORTS-1:0][STAGING_DEPTH-1:0] read_select,
  output logic [TILE_BITS-1:0]                read_data
);

  for (genvar port = 0; port < PORTS; port++) begin : g_port
    logic [STAGING_DEPTH-1:0][LANE_BITS-1:0] selected;
    logic [LANE_BITS-1:0] port_data;

    for (genvar word = 0; word < STAGING_DEPTH; word++) begin : g_word
      logic gated_clk;
      logic [LANE_BITS-1:0] stored;

      xbar_clock_gate u_clock_gate (
        .clk(clk),
        .enable(write_enable[port][word]),
        .test_enable(scan_enable),
        .gated_clk(gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        stored <= aligned_data[port*LANE_BITS +: LANE_BITS];
      end

      assign selected[word] = stored & {LANE_BITS{read_select[port][word]}};
    end

    // read multiplexer, zero without a read
    always_comb begin
      port_data = '0;
      for (int word = 0; word < STAGING_DEPTH; word++) begin
        port_data = port_data | selected[word];
      end
    end

    assign read_data[port*LANE_BITS +: LANE_BITS] = port_data;
  end

endmodule

module xbar_top
  import xbar_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic [31:0]   rx_valid,
  input  logic [31:0]   rx_sop,
  input  logic [447:0]  rx_addr,
  input  logic [2047:0] rx_data,
  output logic [31:0]   bank_we,
  output logic [447:0]  bank_addr,
  output logic [2047:0] bank_data,
  output logic [31:0]   done_valid,
  output logic [159:0]  done_bank,
  output logic [31:0]   done_error,
  input  logic          cfg_in_valid,
  output logic          cfg_in_ready,
  input  logic [31:0]   cfg_in_data,
  output logic          cfg_out_valid,
  input  logic          cfg_out_ready,
  output logic [31:0]   cfg_out_data,
  input  logic          scan_clk,
  input  logic          scan_mode,
  input  logic          scan_enable,
  input  logic [35:0]   scan_in,
  output logic [35:0]   scan_out
);

  logic core_clk;
  logic rst_n_sync;
  logic top_reset;
  logic [LANES-1:0] tile_reset;
  logic rst;
  logic [PHASE_WIDTH-1:0] phase;

  logic [PORTS-1:0] port_enable_next;
  logic [OCCUPANCY_WIDTH-1:0] threshold;
  logic [PORTS-1:0] word_valid;
  logic [PORTS-1:0] word_sop;
  logic [PORTS-1:0][ADDR_WIDTH-1:0] word_addr;
  logic [PORTS-1:0] start_ready;
  logic [PORTS-1:0] continue_ready;
  logic [PORTS-1:0] dropped_words;
  logic [PORTS-1:0] refused_cells;
  logic [PORTS-1:0] ctl_write;
  logic [PORTS-1:0] ctl_read;
  logic [PORTS-1:0][ADDR_WIDTH-1:0] read_addr;
  logic [PORTS-1:0] cell_end;
  logic [PORTS-1:0][PHASE_WIDTH-1:0] cell_bank;
  logic [PORTS-1:0] cell_error;
  logic [PORTS-1:0] error_cells;

  // top chains are stitched after synthesis
  assign scan_out[3:0] = '0;

  // clock and reset
  xbar_clock_mux u_clock_mux (
    .clk(clk),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .core_clk(core_clk)
  );

  xbar_reset_sync u_reset_sync (
    .clk(core_clk),
    .rst_n(rst_n),
    .rst_n_sync(rst_n_sync)
  );

  // reset distribution
  // One register for the top and one per tile, then a local register at each,
  // so every register sees reset in the same cycle. Synthesis must keep the
  // copies apart, because each one drives its own branch of the spine.
  always_ff @(posedge core_clk) begin
    top_reset <= ~rst_n_sync;
    rst <= top_reset;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_tile_reset
    logic distribution;

    always_ff @(posedge core_clk) begin
      distribution <= ~rst_n_sync;
    end

    assign tile_reset[lane] = distribution;
  end

  // phase counter
  always_ff @(posedge core_clk) begin
    if (rst) begin
      phase <= '0;
    end else begin
      phase <= phase + 1'b1;
    end
  end

  // port control
  xbar_front_end u_front_end (
    .clk(core_clk),
    .rst(rst),
    .rx_valid(rx_valid),
    .rx_sop(rx_sop),
    .rx_addr(rx_addr),
    .start_ready(start_ready),
    .continue_ready(continue_ready),
    .word_valid(word_valid),
    .word_sop(word_sop),
    .word_addr(word_addr),
    .ctl_write(ctl_write),
    .dropped_words(dropped_words),
    .refused_cells(refused_cells)
  );

  xbar_start_control u_start_control (
    .clk(core_clk),
    .rst(rst),
    .phase(phase),
    .threshold(threshold),
    .word_valid(word_valid),
    .word_sop(word_sop),
    .word_addr(word_addr),
    .ctl_write(ctl_write),
    .port_enable_next(port_enable_next),
    .start_ready(start_ready),
    .continue_ready(continue_ready),
    .ctl_read(ctl_read),
    .read_addr(read_addr),
    .cell_end(cell_end),
    .cell_bank(cell_bank),
    .cell_error(cell_error)
  );

  // bank addresses and cell done
  xbar_address_diagonal u_address_diagonal (
    .clk(core_clk),
    .rst(rst),
    .phase(phase),
    .ctl_read(ctl_read),
    .read_addr(read_addr),
    .bank_we(bank_we),
    .bank_addr(bank_addr)
  );

  xbar_cell_done u_cell_done (
    .clk(core_clk),
    .rst(rst),
    .cell_end(cell_end),
    .cell_bank(cell_bank),
    .cell_error(cell_error),
    .done_valid(done_valid),
    .done_bank(done_bank),
    .done_error(done_error)
  );

  assign error_cells = cell_end & cell_error;

  xbar_config u_config (
    .clk(core_clk),
    .rst(rst),
    .cfg_in_valid(cfg_in_valid),
    .cfg_in_ready(cfg_in_ready),
    .cfg_in_data(cfg_in_data),
    .cfg_out_valid(cfg_out_valid),
    .cfg_out_ready(cfg_out_ready),
    .cfg_out_data(cfg_out_data),
    .dropped_words(dropped_words),
    .refused_cells(refused_cells),
    .error_cells(error_cells),
    .port_enable_next(port_enable_next),
    .threshold(threshold)
  );

  // byte-lane tiles, chains 4 to 35
  xbar_tile u_tile0 (
    .clk(core_clk),
    .rst(tile_reset[0]),
    .scan_enable(scan_enable),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4]),
    .rx_data(rx_data[255:0]),
    .ctl_write(ctl_write),
    .ctl_read(ctl_read),
    .ctl_phase(phase),
    .bank_data(bank_data[255:0])
  );

  xbar_tile u_tile1 (
    .clk(core_clk),
    .rst(tile_reset[1]),
    .scan_enable(scan_enable),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8]),
    .rx_data(rx_data[511:256]),
    .ctl_write(ctl_write),
    .ctl_read(ctl_read),
    .ctl_phase(phase),
    .bank_data(bank_data[511:256])
  );

  xbar_tile u_tile2 (
    .clk(core_clk),
    .rst(tile_reset[2]),
    .scan_enable(scan_enable),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12]),
    .rx_data(rx_data[767:512]),
    .ctl_write(ctl_write),
    .ctl_read(ctl_read),
    .ctl_phase(phase),
    .bank_data(bank_data[767:512])
  );

  xbar_tile u_tile3 (
    .clk(core_clk),
    .rst(tile_reset[3]),
    .scan_enable(scan_enable),
    .scan_in(scan_in[19:16]),
    .scan_out(scan_out[19:16]),
    .rx_data(rx_data[1023:768]),
    .ctl_write(ctl_write),
    .ctl_read(ctl_read),
    .ctl_phase(phase),
    .bank_data(bank_data[1023:768])
  );

  xbar_tile u_tile4 (
    .clk(core_clk),
    .rst(tile_reset[4]),
    .scan_enable(scan_enable),
    .scan_in(scan_in[23:20]),
    .scan_out(scan_out[23:20]),
    .rx_data(rx_data[1279:1024]),
    .ctl_write(ctl_write),
    .ctl_read(ctl_read),
    .ctl_phase(phase),
    .bank_data(bank_data[1279:1024])
  );

  xbar_tile u_tile5 (
    .clk(core_clk),
    .rst(tile_reset[5]),
    .scan_enable(scan_enable),
    .scan_in(scan_in[27:24]),
    .scan_out(scan_out[27:24]),
    .rx_data(rx_data[1535:1280]),
    .ctl_write(ctl_write),
    .ctl_read(ctl_read),
    .ctl_phase(phase),
    .bank_data(bank_data[1535:1280])
  );

  xbar_tile u_tile6 (
    .clk(core_clk),
    .rst(tile_reset[6]),
    .scan_enable(scan_enable),
    .scan_in(scan_in[31:28]),
    .scan_out(scan_out[31:28]),
    .rx_data(rx_data[1791:1536]),
    .ctl_write(ctl_write),
    .ctl_read(ctl_read),
    .ctl_phase(phase),
    .bank_data(bank_data[1791:1536])
  );

  xbar_tile u_tile7 (
    .clk(core_clk),
    .rst(tile_reset[7]),
    .scan_enable(scan_enable),
    .scan_in(scan_in[35:32]),
    .scan_out(scan_out[35:32]),
    .rx_data(rx_data[2047:1792]),
    .ctl_write(ctl_write),
    .ctl_read(ctl_read),
    .ctl_phase(phase),
    .bank_data(bank_data[2047:1792])
  );

endmodule

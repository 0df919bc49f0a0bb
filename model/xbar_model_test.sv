`timescale 1ns/1ps

module xbar_model_test;

  import xbar_pkg::*;

  localparam int PORT = 3;
  localparam int FIRST = 18;
  localparam int DEPTH = STAGING_DEPTH;

  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic [31:0]   rx_valid = '0;
  logic [31:0]   rx_sop = '0;
  logic [447:0]  rx_addr = '0;
  logic [2047:0] rx_data = '0;
  logic [31:0]   bank_we;
  logic [447:0]  bank_addr;
  logic [2047:0] bank_data;
  logic [31:0]   done_valid;
  logic [159:0]  done_bank;
  logic [31:0]   done_error;
  logic          cfg_in_valid = 1'b0;
  logic          cfg_in_ready;
  logic [31:0]   cfg_in_data = '0;
  logic          cfg_out_valid;
  logic          cfg_out_ready = 1'b1;
  logic [31:0]   cfg_out_data;
  logic [31:0]   start;
  logic [159:0]  start_bank;
  logic [447:0]  start_address;
  logic [2047:0] start_word;

  xbar_model model (.*);

  int cycle = -1;
  int failures = 0;
  int bank_writes = 0;
  int dones = 0;
  int responses = 0;
  bit response_taken = 1'b0;

  always #0.5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic logic [63:0] cell_word(input int cell_id, input int index);
    return {16'(cell_id), 16'hbeef, 32'(index * 7 + 1)};
  endfunction

  function automatic logic [63:0] pin_word(input int bank);
    logic [63:0] word;
    for (int l = 0; l < 8; l++) begin
      word[l * 8 +: 8] = bank_data[((l * 32) + bank) * 8 +: 8];
    end
    return word;
  endfunction

  task automatic drive(input logic valid, input logic sop, input int cell_id, input int index);
    logic [63:0] word;
    word = valid ? cell_word(cell_id, index) : 64'd0;
    rx_valid[PORT] = valid;
    rx_sop[PORT] = sop;
    rx_addr[PORT * 14 +: 14] = valid ? 14'(cell_id * 257) : 14'd0;
    for (int l = 0; l < 8; l++) begin
      rx_data[((l * 32) + PORT) * 8 +: 8] = word[l * 8 +: 8];
    end
  endtask

  task automatic send_cell(input int cell_id, input int words);
    for (int j = 0; j < words; j++) begin
      drive(1'b1, j == 0, cell_id, j);
      @(negedge clk);
    end
    drive(1'b0, 1'b0, 0, 0);
  endtask

  task automatic fail(input string text);
    $display("cycle %0d: %s", cycle, text);
    failures++;
  endtask

  // expected bank writes: first pin cycle, first bank and words of each cell
  function automatic bit expected_write(input int c, input int b, output int cell_id, output int index);
    int table_cycle [4] = '{FIRST + DEPTH + 4, FIRST + DEPTH + 36, FIRST + 95, FIRST + DEPTH + 94};
    int table_bank [4] = '{(10 + DEPTH) % 32, (10 + DEPTH) % 32, 5, (100 + DEPTH) % 32};
    int table_words [4] = '{32, 32, 3, 32};
    for (int i = 0; i < 4; i++) begin
      index = c - table_cycle[i];
      if (index >= 0 && index < table_words[i] && b == (table_bank[i] + index) % 32) begin
        cell_id = i + 1;
        return 1;
      end
    end
    return 0;
  endfunction

  // bank and done checks
  always @(negedge clk) begin
    int cell_id;
    int index;
    if (cycle >= 4) begin
      for (int b = 0; b < 32; b++) begin
        if (expected_write(cycle, b, cell_id, index)) begin
          if (!bank_we[b] || bank_addr[b * 14 +: 14] != 14'(cell_id * 257) || pin_word(b) != cell_word(cell_id, index)) begin
            fail($sformatf("bank %0d expected word %0d of cell %0d, got we %b addr %h data %h", b, index, cell_id, bank_we[b], bank_addr[b * 14 +: 14], pin_word(b)));
          end
          bank_writes++;
        end else if (cycle >= 11 && (bank_we[b] || bank_addr[b * 14 +: 14] != 0 || pin_word(b) != 0)) begin
          fail($sformatf("bank %0d written unexpectedly", b));
        end
      end
      for (int p = 0; p < 32; p++) begin
        if (done_valid[p]) begin
          dones++;
          if (p != PORT) begin
            fail($sformatf("done on port %0d", p));
          end else if (cycle == FIRST + DEPTH + 32) begin
            if (done_bank[p * 5 +: 5] != (10 + DEPTH) % 32 || done_error[p]) begin
              fail("done of cell 1");
            end
          end else if (cycle == FIRST + DEPTH + 64) begin
            if (done_bank[p * 5 +: 5] != (10 + DEPTH) % 32 || done_error[p]) begin
              fail("done of cell 2");
            end
          end else if (cycle == FIRST + 94) begin
            if (done_bank[p * 5 +: 5] != 5 || !done_error[p]) begin
              fail("done of cut cell 3");
            end
          end else if (cycle == FIRST + DEPTH + 122) begin
            if (done_bank[p * 5 +: 5] != (100 + DEPTH) % 32 || done_error[p]) begin
              fail("done of cell 4");
            end
          end else begin
            fail("done at an unexpected cycle");
          end
        end
      end
    end
    if (cycle >= 4 && cycle <= 11 && (cfg_in_ready || cfg_out_valid)) begin
      fail("configuration active in reset");
    end
    if (!cfg_out_valid && cfg_out_data != 0) begin
      fail("cfg_out_data not zero with cfg_out_valid low");
    end
    if (response_taken && cfg_out_valid) begin
      fail("response loaded at the edge that took the previous one");
    end
    response_taken = cfg_out_valid && cfg_out_ready;
  end

  task automatic request(input logic [31:0] word, input logic [31:0] expected);
    logic taken;
    cfg_in_valid = 1'b1;
    cfg_in_data = word;
    do begin
      taken = cfg_in_ready;
      @(negedge clk);
    end while (!taken);
    cfg_in_valid = 1'b0;
    while (!cfg_out_valid) begin
      @(negedge clk);
    end
    responses++;
    if (cfg_out_data != expected) begin
      fail($sformatf("response %h, expected %h", cfg_out_data, expected));
    end
    @(negedge clk);
  endtask

  // two requests behind a held response: the second executes one edge after the first response is taken
  task automatic held_requests();
    int released;
    cfg_out_ready = 1'b0;
    cfg_in_valid = 1'b1;
    cfg_in_data = {2'd1, 6'd0, 8'h03, 16'h0};
    while (!cfg_in_ready) begin
      @(negedge clk);
    end
    @(negedge clk);
    cfg_in_data = {2'd1, 6'd0, 8'h00, 16'h0};
    while (!cfg_in_ready) begin
      @(negedge clk);
    end
    @(negedge clk);
    cfg_in_valid = 1'b0;
    repeat (4) @(negedge clk);
    if (cfg_in_ready || !cfg_out_valid || cfg_out_data != {2'd1, 1'b0, 5'd0, 8'h03, 16'(DEPTH)}) begin
      fail("first response not held");
    end
    cfg_out_ready = 1'b1;
    released = cycle;
    @(negedge clk);
    if (cfg_out_valid) begin
      fail("second request executed at the edge that took the first response");
    end
    @(negedge clk);
    if (!cfg_out_valid || cfg_out_data != {2'd1, 1'b0, 5'd0, 8'h00, 16'h5800 + 16'(DEPTH)} || cycle != released + 2) begin
      fail("second response not loaded one edge after the first was taken");
    end
    responses += 2;
    @(negedge clk);
  endtask

  initial begin
    @(negedge clk);
    repeat (7) @(negedge clk);
    rst_n = 1'b1;
    wait (cycle == 12);
    @(negedge clk);
    if (!cfg_in_ready) begin
      fail("cfg_in_ready low after reset");
    end
    request({2'd1, 6'd0, 8'h00, 16'h0}, {2'd1, 1'b0, 5'd0, 8'h00, 16'h5800 + 16'(DEPTH)});
    wait (cycle == FIRST - 1);
    @(negedge clk);
    send_cell(1, 32);
    send_cell(2, 32);
    repeat (16) @(negedge clk);
    send_cell(3, 3);
    repeat (7) @(negedge clk);
    send_cell(4, 32);
    repeat (40) @(negedge clk);
    request({2'd1, 6'd0, 8'h06, 16'h0}, {2'd1, 1'b0, 5'd0, 8'h06, 16'd1});
    request({2'd2, 6'd0, 8'h03, 16'd0}, {2'd2, 1'b1, 5'd0, 8'h03, 16'd0});
    held_requests();
    if (bank_writes != 99 || dones != 4 || responses != 5) begin
      fail($sformatf("%0d bank writes, %0d dones, %0d responses", bank_writes, dones, responses));
    end
    if (failures == 0) begin
      $display("MODEL PASS");
    end else begin
      $display("MODEL FAIL");
    end
    $finish;
  end

endmodule

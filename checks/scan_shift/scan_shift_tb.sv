`timescale 1ns / 1ps

module xbar_scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 36;
`else
  localparam int CHAINS = 4;
`endif
  localparam int WALK = 16;
  localparam int LIMIT = 4096;

  logic clk = 1'b0;
  logic scan_enable = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

`ifdef SCAN_TOP
  xbar_top dut (
    .clk(1'b0),
    .rst_n(1'b1),
    .rx_valid('0),
    .rx_sop('0),
    .rx_addr('0),
    .rx_data('0),
    .bank_we(),
    .bank_addr(),
    .bank_data(),
    .done_valid(),
    .done_bank(),
    .done_error(),
    .cfg_in_valid(1'b0),
    .cfg_in_ready(),
    .cfg_in_data('0),
    .cfg_out_valid(),
    .cfg_out_ready(1'b0),
    .cfg_out_data(),
    .scan_clk(clk),
    .scan_mode(1'b1),
    .scan_enable(scan_enable),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  xbar_tile dut (
    .clk(clk),
    .rst(1'b0),
    .scan_enable(scan_enable),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .rx_data('0),
    .ctl_write('0),
    .ctl_read('0),
    .ctl_phase('0),
    .bank_data()
  );
`endif

  // scan_clk at 100 MHz
  always #5 clk = ~clk;

  // per chain: length times two, plus one when the chain inverts
  logic [31:0] table_words [CHAINS];
  int length [CHAINS];
  bit inverted [CHAINS];
  bit pattern [CHAINS][];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];

  initial begin
    string path;
    int seed;
    int longest;
    int cycles;
    logic expected;

    if (!$value$plusargs("chains=%s", path)) $fatal(1, "no +chains= file");
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $readmemh(path, table_words);

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = int'(table_words[chain] >> 1);
      inverted[chain] = table_words[chain][0];
      if (length[chain] < 1 || length[chain] > LIMIT) $fatal(1, "chain %0d: bad length %0d", chain, length[chain]);
      if (length[chain] > longest) longest = length[chain];
    end

    // a single one walked through the chain, then random bits shifted in and out
    cycles = 3 * longest + 2 * WALK;
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = new[cycles];
      for (int cycle = 0; cycle < cycles; cycle++) begin
        if (cycle < length[chain] + WALK) pattern[chain][cycle] = cycle == 0;
        else pattern[chain][cycle] = 1'($urandom);
      end
      first_mismatch[chain] = -1;
    end

    // scan_out before edge n holds the bit shifted in at edge n - length
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          expected = pattern[chain][cycle - length[chain]] ^ inverted[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] == 0) first_mismatch[chain] = cycle;
            mismatches[chain]++;
          end
        end
        scan_in[chain] = pattern[chain][cycle];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("CHAIN %0d COMPARED %0d MISMATCHES %0d FIRST %0d", chain, compared[chain], mismatches[chain],
               first_mismatch[chain]);
    end
    $display("SHIFT DONE");
    $finish;
  end

endmodule

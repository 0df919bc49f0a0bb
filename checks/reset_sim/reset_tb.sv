`timescale 1ps / 100fs

module xbar_reset_tb;

  localparam real HALF_PERIOD = 470.5;
  localparam int POWER_UP_CYCLES = 4;
  localparam int RESET_CYCLES = 8;
  localparam int RELEASE_CYCLES = 50;
  localparam int ACTS = 4;
  localparam int DATA_CLEAR = 7;
  localparam int READY = RESET_CYCLES + 4;
  localparam int LAST = RESET_CYCLES + RELEASE_CYCLES;
  localparam int OUTPUTS = 9;

  logic          clk = 1'b0;
  logic          rst_n;
  logic [31:0]   rx_valid;
  logic [31:0]   rx_sop;
  logic [447:0]  rx_addr;
  logic [2047:0] rx_data;
  logic          cfg_in_valid;
  logic [31:0]   cfg_in_data;
  logic          cfg_out_ready;
  logic          scan_clk;
  logic          scan_mode;
  logic          scan_enable;
  logic [35:0]   scan_in;

  wire [31:0]    bank_we;
  wire [447:0]   bank_addr;
  wire [2047:0]  bank_data;
  wire [31:0]    done_valid;
  wire [159:0]   done_bank;
  wire [31:0]    done_error;
  wire           cfg_in_ready;
  wire           cfg_out_valid;
  wire [31:0]    cfg_out_data;
  wire [35:0]    scan_out;

  xbar_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .rx_valid(rx_valid),
    .rx_sop(rx_sop),
    .rx_addr(rx_addr),
    .rx_data(rx_data),
    .bank_we(bank_we),
    .bank_addr(bank_addr),
    .bank_data(bank_data),
    .done_valid(done_valid),
    .done_bank(done_bank),
    .done_error(done_error),
    .cfg_in_valid(cfg_in_valid),
    .cfg_in_ready(cfg_in_ready),
    .cfg_in_data(cfg_in_data),
    .cfg_out_valid(cfg_out_valid),
    .cfg_out_ready(cfg_out_ready),
    .cfg_out_data(cfg_out_data),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_enable(scan_enable),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(HALF_PERIOD) clk = ~clk;

  bit random_start;
  bit early_ready;
  bit bank_drain;
  string names [OUTPUTS] = '{"bank_we", "bank_addr", "bank_data", "done_valid", "done_bank", "done_error",
                             "cfg_in_ready", "cfg_out_valid", "cfg_out_data"};
  int first_failure [OUTPUTS];
  int failures [OUTPUTS];
  int checked [OUTPUTS];
  string reasons [OUTPUTS];

  // inputs before release
  task automatic unsettled_inputs();
    if (random_start) begin
      rx_valid = $urandom;
      rx_sop = $urandom;
      for (int word = 0; word < 14; word++) rx_addr[word * 32 +: 32] = $urandom;
      for (int word = 0; word < 64; word++) rx_data[word * 32 +: 32] = $urandom;
      cfg_in_valid = $urandom;
      cfg_in_data = $urandom;
      cfg_out_ready = $urandom;
      scan_in = {$urandom, $urandom};
    end else begin
      rx_valid = 'x;
      rx_sop = 'x;
      rx_addr = 'x;
      rx_data = 'x;
      cfg_in_valid = 'x;
      cfg_in_data = 'x;
      cfg_out_ready = 'x;
      scan_in = 'x;
    end
  endtask

  task automatic record(int index, int cycle, bit unknown, bit wrong, string expected);
    checked[index]++;
    if (!unknown && !wrong) return;
    if (failures[index] == 0) begin
      first_failure[index] = cycle;
      if (unknown) reasons[index] = "unknown";
      else reasons[index] = {"not ", expected};
    end
    failures[index]++;
  endtask

  // outputs in cycle A + cycle
  task automatic check(int cycle);
    bit in_reset = cycle < READY;
    // From release 1.6.1 the reads issued before reset acts still reach the
    // bank pins, and after power-up those are reads of unknown inputs.
    bit bank_settled = !bank_drain || cycle >= DATA_CLEAR;
    if (bank_settled) record(0, cycle, $isunknown(bank_we), bank_we != '0, "low");
    if (bank_settled) record(1, cycle, $isunknown(bank_addr), bank_addr != '0, "zero");
    if (cycle >= DATA_CLEAR) record(2, cycle, $isunknown(bank_data), bank_data != '0, "zero");
    record(3, cycle, $isunknown(done_valid), done_valid != '0, "low");
    record(4, cycle, $isunknown(done_bank), done_bank != '0, "zero");
    record(5, cycle, $isunknown(done_error), done_error != '0, "low");
    if (in_reset) record(6, cycle, $isunknown(cfg_in_ready), cfg_in_ready != 1'b0, "low in reset");
    else record(6, cycle, $isunknown(cfg_in_ready), cfg_in_ready != 1'b1, "high after reset");
    record(7, cycle, $isunknown(cfg_out_valid), cfg_out_valid != 1'b0, "low");
    record(8, cycle, $isunknown(cfg_out_data), cfg_out_data != '0, "zero");
  endtask

  initial begin
    int seed;
    int failed;
    string start;

    random_start = $test$plusargs("random");
    early_ready = $test$plusargs("early_ready");
    bank_drain = $test$plusargs("bank_drain");
    start = "unknown";
    if (random_start) start = "random";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));

    // power-up with clk running
    rst_n = random_start ? 1'b1 : 1'bx;
    scan_clk = random_start ? $urandom : 1'bx;
    scan_mode = random_start ? $urandom : 1'bx;
    scan_enable = random_start ? $urandom : 1'bx;
    unsettled_inputs();
    repeat (POWER_UP_CYCLES) begin
      @(negedge clk);
      if (random_start) unsettled_inputs();
    end

    // reset for the minimum length, then release with the functional inputs at zero
    rst_n = 1'b0;
    scan_clk = 1'b0;
    scan_mode = 1'b0;
    scan_enable = 1'b0;
    for (int cycle = 0; cycle <= LAST; cycle++) begin
      @(posedge clk);
      #(HALF_PERIOD / 2);
      if (cycle >= ACTS) check(cycle);
      // From release 1.4 cfg_in_ready is also low in the cycle whose
      // closing edge is the first at which reset acts.
      if (early_ready && cycle == ACTS - 1)
        record(6, cycle, $isunknown(cfg_in_ready), cfg_in_ready != 1'b0, "low before reset acts");
      @(negedge clk);
      if (cycle + 1 < RESET_CYCLES) begin
        unsettled_inputs();
      end else begin
        rst_n = 1'b1;
        rx_valid = '0;
        rx_sop = '0;
        rx_addr = '0;
        rx_data = '0;
        cfg_in_valid = 1'b0;
        cfg_in_data = '0;
        cfg_out_ready = 1'b0;
      end
    end

    failed = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (failures[index] != 0) begin
        $display("%s: %s, first at edge A+%0d, in %0d of %0d cycles", names[index], reasons[index],
                 first_failure[index], failures[index], checked[index]);
        failed++;
      end
    end
    $display("start %s, rst_n low at edges A to A+%0d, outputs checked from edge A+%0d to A+%0d (E+%0d)",
             start, RESET_CYCLES - 1, ACTS, LAST, RELEASE_CYCLES);
    if (early_ready) $display("cfg_in_ready checked from edge A+%0d", ACTS - 1);
    if (bank_drain) $display("bank_we and bank_addr checked from edge A+%0d", DATA_CLEAR);
    if (failed) $display("RESET SIM FAIL");
    else $display("RESET SIM PASS");
    $finish;
  end

endmodule

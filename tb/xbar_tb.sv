`timescale 1ns/1ps

module xbar_tb;

  import xbar_pkg::*;

  localparam int PORTS = 32;
  localparam int DEPTH = STAGING_DEPTH;
  localparam int NEVER = 1 << 30;

  // per-port loops run to a variable, because Verilator unrolls constant loops and the unrolled test sequence takes too long to compile
  int ports;

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_ENABLE_LO = 8'h01;
  localparam logic [7:0] REG_ENABLE_HI = 8'h02;
  localparam logic [7:0] REG_THRESHOLD = 8'h03;
  localparam logic [7:0] REG_DROPPED = 8'h04;
  localparam logic [7:0] REG_REFUSED = 8'h05;
  localparam logic [7:0] REG_ERRORS = 8'h06;

  localparam logic [1:0] OP_READ = 2'd1;
  localparam logic [1:0] OP_WRITE = 2'd2;

  typedef struct packed {
    logic        valid;
    logic        sop;
    logic [13:0] address;
    logic [63:0] data;
  } beat_t;

  typedef struct packed {
    logic [31:0] word;
    logic        check;
    logic [31:0] expected;
  } request_t;

  typedef struct packed {
    logic [31:0] word;
    int          loaded;
  } response_t;

  typedef struct packed {
    int          port;
    int          deadline;
    logic [4:0]  bank;
    logic [13:0] address;
    logic [63:0] data;
  } first_word_t;

  typedef struct packed {
    int          cycle;
    int          bank;
    logic [13:0] address;
    logic [63:0] data;
  } write_t;

  typedef struct packed {
    int          cycle;
    int          port;
    int          bank;
    logic        error;
  } done_t;

  // clock and reset
  logic clk;
  logic rst_n;
  real  period_ns;
  bit   scan_clock;
  real  high_ns;
  real  low_ns;
  int   cycle;
  event tick;

  // stimulus
  logic [31:0]   rx_valid;
  logic [31:0]   rx_sop;
  logic [447:0]  rx_addr;
  logic [2047:0] rx_data;
  logic          cfg_in_valid;
  logic [31:0]   cfg_in_data;
  logic          cfg_out_ready;

  // design outputs
  logic [31:0]   dut_bank_we;
  logic [447:0]  dut_bank_addr;
  logic [2047:0] dut_bank_data;
  logic [31:0]   dut_done_valid;
  logic [159:0]  dut_done_bank;
  logic [31:0]   dut_done_error;
  logic          dut_cfg_in_ready;
  logic          dut_cfg_out_valid;
  logic [31:0]   dut_cfg_out_data;
  logic [35:0]   dut_scan_out;

  // model outputs
  logic [31:0]   model_bank_we;
  logic [447:0]  model_bank_addr;
  logic [2047:0] model_bank_data;
  logic [31:0]   model_done_valid;
  logic [159:0]  model_done_bank;
  logic [31:0]   model_done_error;
  logic          model_cfg_in_ready;
  logic          model_cfg_out_valid;
  logic [31:0]   model_cfg_out_data;
  logic [31:0]   model_start;
  logic [159:0]  model_start_bank;
  logic [447:0]  model_start_address;
  logic [2047:0] model_start_word;

  xbar_top dut (
    .clk           (clk && !scan_clock),
    .rst_n         (rst_n),
    .rx_valid      (rx_valid),
    .rx_sop        (rx_sop),
    .rx_addr       (rx_addr),
    .rx_data       (rx_data),
    .bank_we       (dut_bank_we),
    .bank_addr     (dut_bank_addr),
    .bank_data     (dut_bank_data),
    .done_valid    (dut_done_valid),
    .done_bank     (dut_done_bank),
    .done_error    (dut_done_error),
    .cfg_in_valid  (cfg_in_valid),
    .cfg_in_ready  (dut_cfg_in_ready),
    .cfg_in_data   (cfg_in_data),
    .cfg_out_valid (dut_cfg_out_valid),
    .cfg_out_ready (cfg_out_ready),
    .cfg_out_data  (dut_cfg_out_data),
    .scan_clk      (clk && scan_clock),
    .scan_mode     (scan_clock),
    .scan_enable   (1'b0),
    .scan_in       (36'd0),
    .scan_out      (dut_scan_out)
  );

  xbar_model model (
    .clk           (clk),
    .rst_n         (rst_n),
    .rx_valid      (rx_valid),
    .rx_sop        (rx_sop),
    .rx_addr       (rx_addr),
    .rx_data       (rx_data),
    .bank_we       (model_bank_we),
    .bank_addr     (model_bank_addr),
    .bank_data     (model_bank_data),
    .done_valid    (model_done_valid),
    .done_bank     (model_done_bank),
    .done_error    (model_done_error),
    .cfg_in_valid  (cfg_in_valid),
    .cfg_in_ready  (model_cfg_in_ready),
    .cfg_in_data   (cfg_in_data),
    .cfg_out_valid (model_cfg_out_valid),
    .cfg_out_ready (cfg_out_ready),
    .cfg_out_data  (model_cfg_out_data),
    .start         (model_start),
    .start_bank    (model_start_bank),
    .start_address (model_start_address),
    .start_word    (model_start_word)
  );

  // run state
  string test_name;
  int    seed;
  int    max_cycles;
  int    reset_start;
  int    reset_end;
  int    compare_from;
  int    phase_zero;
  bit    failed;
  bit    random_traffic;
  bit    random_config;
  bit    garbage;
  int    ready_percent;
  int    ready_hold;
  int    short_percent;
  int    idle_percent;

  // port traffic
  beat_t port_queue [PORTS][$];

  // configuration traffic
  request_t  request_queue [$];
  request_t  expected_queue [$];
  response_t response_log [$];
  bit        presenting;
  bit        taken_next;
  int        take_log [$];
  bit        response_was_valid;
  bit        response_taken;
  logic [31:0] response_last;
  int        response_loaded;

  // directed cells
  logic [13:0] cell_address;
  logic [63:0] cell_data [$];
  int          start_log [PORTS][$];

  // checks
  first_word_t first_queue [$];
  write_t      write_queue [$];
  done_t       done_queue [$];
  int          done_count [PORTS];
  int          last_start [PORTS];
  int          last_done [PORTS];
  bit          spacing_check;
  int          window_start;
  int          window_end;
  longint      window_writes;
  int          first_latency_max;

  // totals since the last reset
  bit          totals_valid;
  int          words_sent;
  int          sops_sent;
  int          writes_seen;
  int          dones_seen;
  int          errors_seen;

  // with +scan_period_ns the core runs from scan_clk through the clock mux, and clk stays low
  // clk falls before scan_clock is set, so that neither core clock rises at time zero
  initial begin
    cycle = -1;
    clk = 1'b0;
    scan_clock = 1'b0;
    period_ns = 0.941;
    void'($value$plusargs("period_ns=%f", period_ns));
    if ($value$plusargs("scan_period_ns=%f", period_ns)) begin
      scan_clock = 1'b1;
    end
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns);
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // bus and stimulus functions
  function automatic int phase_of(input int c);
    return ((c - phase_zero) % 32 + 32) % 32;
  endfunction

  function automatic bit in_reset(input int c);
    return c >= reset_start + 4 && c <= reset_end + 3;
  endfunction

  function automatic logic [63:0] bank_word(input logic [2047:0] bus, input int b);
    logic [63:0] word;
    for (int l = 0; l < 8; l++) begin
      word[l * 8 +: 8] = bus[((l * 32) + b) * 8 +: 8];
    end
    return word;
  endfunction

  function automatic logic [63:0] random_word();
    return {$urandom, $urandom};
  endfunction

  function automatic logic [13:0] random_address();
    return 14'($urandom);
  endfunction

  function automatic beat_t idle_beat();
    beat_t beat;
    beat.valid = 1'b0;
    beat.sop = garbage ? 1'($urandom) : 1'b0;
    beat.address = garbage ? random_address() : 14'd0;
    beat.data = garbage ? random_word() : 64'd0;
    return beat;
  endfunction

  function automatic beat_t word_beat(input logic sop, input logic [13:0] address, input logic [63:0] data);
    beat_t beat;
    beat.valid = 1'b1;
    beat.sop = sop;
    beat.address = sop ? address : (garbage ? random_address() : 14'd0);
    beat.data = data;
    return beat;
  endfunction

  // only the first failure is reported, because $finish ends the run at the end of the time step
  task automatic fail(input string text);
    if (!failed) begin
      $display("cycle %0d: %s", cycle, text);
      $display("BENCH FAIL");
    end
    failed = 1'b1;
    $finish;
  endtask

  // cell with idle cycles at random places after its first word
  task automatic push_cell(input int p, input int words, input int idles, input logic [13:0] address);
    int left;
    logic [63:0] word;
    left = idles;
    cell_address = address;
    cell_data.delete();
    for (int j = 0; j < words; j++) begin
      word = random_word();
      cell_data.push_back(word);
      port_queue[p].push_back(word_beat(j == 0, address, word));
      if (j + 1 < words) begin
        while (left > 0 && $urandom_range(3, 0) == 0) begin
          port_queue[p].push_back(idle_beat());
          left--;
        end
      end
    end
  endtask

  // cell with one gap of idle cycles after word gap_after
  task automatic push_cell_gap(input int p, input int words, input int gap_after, input int gap, input logic [13:0] address);
    logic [63:0] word;
    cell_address = address;
    cell_data.delete();
    for (int j = 0; j < words; j++) begin
      word = random_word();
      cell_data.push_back(word);
      port_queue[p].push_back(word_beat(j == 0, address, word));
      if (j == gap_after) begin
        push_idle(p, gap);
      end
    end
  endtask

  task automatic push_idle(input int p, input int count);
    for (int j = 0; j < count; j++) begin
      port_queue[p].push_back(idle_beat());
    end
  endtask

  task automatic push_stray(input int p, input int count);
    for (int j = 0; j < count; j++) begin
      port_queue[p].push_back(word_beat(1'b0, 14'd0, random_word()));
    end
  endtask

  // random cell with its gap, for the random and reset runs
  task automatic refill(input int p);
    int gap;
    int words;
    int idles;
    int pick;
    pick = $urandom_range(99, 0);
    gap = pick < 60 ? 0 : (pick < 85 ? $urandom_range(4, 1) : $urandom_range(40, 5));
    push_idle(p, gap);
    if ($urandom_range(99, 0) < 3) begin
      push_stray(p, $urandom_range(3, 1));
    end
    pick = $urandom_range(99, 0);
    if (pick < short_percent) begin
      words = $urandom_range(31, 1);
    end else if (pick < short_percent + 8) begin
      words = $urandom_range(35, 33);
    end else begin
      words = 32;
    end
    idles = $urandom_range(99, 0) < idle_percent ? $urandom_range(DEPTH - 1, 1) : 0;
    push_cell(p, words, idles, random_address());
  endtask

  function automatic logic [31:0] request_word(input logic [1:0] opcode, input logic [7:0] index, input logic [15:0] data);
    return {opcode, 6'd0, index, data};
  endfunction

  function automatic logic [31:0] response_word(input logic [1:0] opcode, input logic error, input logic [7:0] index, input logic [15:0] data);
    return {opcode, error, 5'd0, index, data};
  endfunction

  task automatic request(input logic [31:0] word);
    request_t entry;
    entry.word = word;
    entry.check = 1'b0;
    entry.expected = '0;
    request_queue.push_back(entry);
  endtask

  task automatic request_expect(input logic [31:0] word, input logic [31:0] expected);
    request_t entry;
    entry.word = word;
    entry.check = 1'b1;
    entry.expected = expected;
    request_queue.push_back(entry);
  endtask

  task automatic random_request();
    int pick;
    logic [15:0] value;
    pick = $urandom_range(99, 0);
    if (pick < 45) begin
      request(request_word(OP_READ, 8'($urandom_range(7, 0)), 16'($urandom)));
    end else if (pick < 75) begin
      value = $urandom_range(99, 0) < 70 ? 16'hffff : 16'hffff & ~(16'd1 << $urandom_range(15, 0)) & 16'($urandom | $urandom);
      request(request_word(OP_WRITE, $urandom_range(1, 0) ? REG_ENABLE_HI : REG_ENABLE_LO, value));
    end else if (pick < 95) begin
      value = $urandom_range(99, 0) < 90 ? 16'($urandom_range(DEPTH, 1)) : 16'($urandom_range(15, 0));
      request(request_word(OP_WRITE, REG_THRESHOLD, value));
    end else begin
      request({2'($urandom_range(1, 0) * 3), 6'($urandom), 8'($urandom_range(8, 0)), 16'($urandom)});
    end
  endtask

  // comparison with the model
  task automatic compare_outputs();
    bit skip_data;
    skip_data = cycle >= reset_start + 4 && cycle < reset_start + 7;
    for (int b = 0; b < ports; b++) begin
      if (dut_bank_we[b] !== model_bank_we[b] || dut_bank_addr[b * 14 +: 14] !== model_bank_addr[b * 14 +: 14]) begin
        fail($sformatf("bank %0d we %b addr %h, model we %b addr %h", b, dut_bank_we[b], dut_bank_addr[b * 14 +: 14], model_bank_we[b], model_bank_addr[b * 14 +: 14]));
      end
      if (!skip_data && bank_word(dut_bank_data, b) !== bank_word(model_bank_data, b)) begin
        fail($sformatf("bank %0d data %h, model %h", b, bank_word(dut_bank_data, b), bank_word(model_bank_data, b)));
      end
    end
    for (int p = 0; p < ports; p++) begin
      if (dut_done_valid[p] !== model_done_valid[p] || dut_done_bank[p * 5 +: 5] !== model_done_bank[p * 5 +: 5] || dut_done_error[p] !== model_done_error[p]) begin
        fail($sformatf("port %0d done %b bank %0d error %b, model done %b bank %0d error %b", p, dut_done_valid[p], dut_done_bank[p * 5 +: 5], dut_done_error[p], model_done_valid[p], model_done_bank[p * 5 +: 5], model_done_error[p]));
      end
    end
    if (dut_cfg_in_ready !== model_cfg_in_ready) begin
      fail($sformatf("cfg_in_ready %b, model %b", dut_cfg_in_ready, model_cfg_in_ready));
    end
    if (dut_cfg_out_valid !== model_cfg_out_valid) begin
      fail($sformatf("cfg_out_valid %b, model %b", dut_cfg_out_valid, model_cfg_out_valid));
    end
    if (dut_cfg_out_data !== model_cfg_out_data) begin
      fail($sformatf("cfg_out_data %h, model %h", dut_cfg_out_data, model_cfg_out_data));
    end
  endtask

  // rules that hold without the model
  task automatic check_rules();
    for (int b = 0; b < ports; b++) begin
      if (!dut_bank_we[b] && dut_bank_addr[b * 14 +: 14] != 0) begin
        fail($sformatf("bank %0d address %h with bank_we low", b, dut_bank_addr[b * 14 +: 14]));
      end
      if (!dut_bank_we[b] && bank_word(dut_bank_data, b) != 0 && !(cycle >= reset_start + 4 && cycle < reset_start + 7)) begin
        fail($sformatf("bank %0d data %h with bank_we low", b, bank_word(dut_bank_data, b)));
      end
    end
    for (int p = 0; p < ports; p++) begin
      if (!dut_done_valid[p] && (dut_done_bank[p * 5 +: 5] != 0 || dut_done_error[p])) begin
        fail($sformatf("port %0d done_bank or done_error set without done_valid", p));
      end
    end
    if (in_reset(cycle) && (dut_bank_we != 0 || dut_done_valid != 0 || dut_cfg_in_ready || dut_cfg_out_valid)) begin
      fail("output active while reset acts");
    end
    if (taken_next && dut_cfg_in_ready) begin
      fail("cfg_in_ready high in the cycle after a request was taken");
    end
    if (!dut_cfg_out_valid && dut_cfg_out_data != 0) begin
      fail($sformatf("cfg_out_data %h with cfg_out_valid low", dut_cfg_out_data));
    end
    if (response_taken && dut_cfg_out_valid) begin
      fail("response loaded at the edge that took the previous one");
    end
    if (response_was_valid && !response_taken && !in_reset(cycle) && (!dut_cfg_out_valid || dut_cfg_out_data != response_last)) begin
      fail("response changed before it was taken");
    end
  endtask

  // first word at its bank within 6 cycles of the start decision
  task automatic check_first_words();
    first_word_t entry;
    int kept;
    kept = 0;
    for (int i = 0; i < first_queue.size(); i++) begin
      entry = first_queue[i];
      if (dut_bank_we[entry.bank] && dut_bank_addr[entry.bank * 14 +: 14] == entry.address && bank_word(dut_bank_data, entry.bank) == entry.data) begin
        if (cycle - (entry.deadline - 6) > first_latency_max) begin
          first_latency_max = cycle - (entry.deadline - 6);
        end
      end else if (cycle >= entry.deadline) begin
        fail($sformatf("first word of port %0d not at bank %0d within 6 cycles of its start decision", entry.port, entry.bank));
      end else begin
        first_queue[kept] = entry;
        kept++;
      end
    end
    while (first_queue.size() > kept) begin
      first_queue.delete(first_queue.size() - 1);
    end
    for (int p = 0; p < ports; p++) begin
      if (model_start[p]) begin
        entry.port = p;
        entry.deadline = cycle + 6;
        entry.bank = model_start_bank[p * 5 +: 5];
        entry.address = model_start_address[p * 14 +: 14];
        entry.data = model_start_word[p * 64 +: 64];
        if (int'(entry.bank) != (p + phase_of(cycle + 1)) % 32) begin
          fail($sformatf("model first bank %0d of port %0d against phase %0d", entry.bank, p, phase_of(cycle + 1)));
        end
        first_queue.push_back(entry);
        start_log[p].push_back(cycle);
        if (spacing_check && last_start[p] >= 0 && cycle - last_start[p] != 32) begin
          fail($sformatf("port %0d started %0d cycles after its previous cell", p, cycle - last_start[p]));
        end
        last_start[p] = cycle;
      end
    end
  endtask

  // expected bank writes and cell done of directed cases
  task automatic check_expected();
    while (write_queue.size() > 0 && write_queue[0].cycle <= cycle) begin
      write_t entry;
      entry = write_queue[0];
      write_queue.delete(0);
      if (entry.cycle < cycle || !dut_bank_we[entry.bank] || dut_bank_addr[entry.bank * 14 +: 14] != entry.address || bank_word(dut_bank_data, entry.bank) != entry.data) begin
        fail($sformatf("expected write of bank %0d address %h data %h in cycle %0d", entry.bank, entry.address, entry.data, entry.cycle));
      end
    end
    while (done_queue.size() > 0 && done_queue[0].cycle <= cycle) begin
      done_t entry;
      entry = done_queue[0];
      done_queue.delete(0);
      if (entry.cycle < cycle || !dut_done_valid[entry.port] || int'(dut_done_bank[entry.port * 5 +: 5]) != entry.bank || dut_done_error[entry.port] != entry.error) begin
        fail($sformatf("expected done of port %0d bank %0d error %b in cycle %0d", entry.port, entry.bank, entry.error, entry.cycle));
      end
    end
  endtask

  task automatic count_outputs();
    for (int b = 0; b < ports; b++) begin
      if (dut_bank_we[b]) begin
        writes_seen++;
      end
    end
    for (int p = 0; p < ports; p++) begin
      if (dut_done_valid[p]) begin
        dones_seen++;
        done_count[p]++;
        if (dut_done_error[p]) begin
          errors_seen++;
        end
        if (spacing_check && last_done[p] >= 0 && cycle - last_done[p] != 32) begin
          fail($sformatf("port %0d reported done %0d cycles after its previous cell", p, cycle - last_done[p]));
        end
        last_done[p] = cycle;
      end
    end
    if (cycle >= window_start && cycle < window_end) begin
      window_writes += $countones(dut_bank_we);
    end
  endtask

  // port inputs for the next edge
  // queues are read by index and then deleted, because pop_front of the last wide element returned an idle beat under Verilator 5.046
  task automatic drive_ports();
    beat_t beat;
    for (int p = 0; p < ports; p++) begin
      if (port_queue[p].size() == 0 && random_traffic) begin
        refill(p);
      end
      if (port_queue[p].size() != 0) begin
        beat = port_queue[p][0];
        port_queue[p].delete(0);
      end else begin
        beat = idle_beat();
      end
      rx_valid[p] = beat.valid;
      rx_sop[p] = beat.sop;
      rx_addr[p * 14 +: 14] = beat.address;
      for (int l = 0; l < 8; l++) begin
        rx_data[((l * 32) + p) * 8 +: 8] = beat.data[l * 8 +: 8];
      end
      if (beat.valid && cycle + 1 >= reset_end + 4) begin
        words_sent++;
        if (beat.sop) begin
          sops_sent++;
        end
      end
    end
  endtask

  // configuration handshakes for the next edge
  task automatic drive_configuration();
    request_t entry;
    response_t response;
    bit outputs_known;
    if (presenting && taken_next) begin
      presenting = 1'b0;
      cfg_in_valid = 1'b0;
    end
    if (random_config && request_queue.size() == 0 && !presenting && $urandom_range(99, 0) < 4) begin
      random_request();
    end
    if (!presenting && request_queue.size() != 0) begin
      entry = request_queue[0];
      request_queue.delete(0);
      presenting = 1'b1;
      cfg_in_valid = 1'b1;
      cfg_in_data = entry.word;
      expected_queue.push_back(entry);
    end
    // handshakes count only once the first reset has acted, because the outputs are unknown before
    outputs_known = cycle >= compare_from;
    taken_next = outputs_known && presenting && dut_cfg_in_ready === 1'b1;
    if (taken_next) begin
      take_log.push_back(cycle + 1);
    end

    if (outputs_known && dut_cfg_out_valid === 1'b1 && (!response_was_valid || response_taken)) begin
      response_loaded = cycle;
    end
    if (ready_hold > 0) begin
      cfg_out_ready = 1'b0;
      ready_hold--;
    end else begin
      cfg_out_ready = $urandom_range(99, 0) < ready_percent;
    end
    response_was_valid = outputs_known && dut_cfg_out_valid === 1'b1;
    response_last = dut_cfg_out_data;
    response_taken = response_was_valid && cfg_out_ready;
    if (response_taken) begin
      response.word = dut_cfg_out_data;
      response.loaded = response_loaded;
      response_log.push_back(response);
      if (expected_queue.size() == 0) begin
        fail("response without a request");
      end
      entry = expected_queue[0];
      expected_queue.delete(0);
      if (entry.check && dut_cfg_out_data != entry.expected) begin
        fail($sformatf("response %h to request %h, expected %h", dut_cfg_out_data, entry.word, entry.expected));
      end
    end
  endtask

  // reset acts: requests and expectations in flight are lost
  task automatic reset_acted();
    request_t entry;
    first_queue.delete();
    if (presenting && !taken_next && expected_queue.size() != 0) begin
      entry = expected_queue[expected_queue.size() - 1];
      expected_queue.delete();
      expected_queue.push_back(entry);
    end else begin
      expected_queue.delete();
    end
    words_sent = 0;
    sops_sent = 0;
    writes_seen = 0;
    dones_seen = 0;
    errors_seen = 0;
    totals_valid = 1'b1;
    for (int p = 0; p < ports; p++) begin
      last_start[p] = -1;
      last_done[p] = -1;
    end
  endtask

  // a falling edge at time zero, from a random start of clk, is no cycle
  always @(negedge clk) begin
    if (cycle >= 0) begin
      if (cycle == reset_start + 4) begin
        reset_acted();
        if (compare_from == NEVER) begin
          compare_from = cycle;
        end
      end
      if (cycle >= compare_from) begin
        compare_outputs();
        check_rules();
        check_first_words();
        check_expected();
        count_outputs();
      end
      drive_ports();
      drive_configuration();
      if (cycle >= max_cycles) begin
        fail("watchdog");
      end
      -> tick;
    end
  end

  // sequencing, on the tick after each falling edge
  task automatic wait_cycles(input int count);
    repeat (count) @(tick);
  endtask

  task automatic wait_ports();
    bit busy;
    do begin
      @(tick);
      busy = 1'b0;
      for (int p = 0; p < ports; p++) begin
        if (port_queue[p].size() != 0) begin
          busy = 1'b1;
        end
      end
    end while (busy);
  endtask

  task automatic wait_configuration();
    while (request_queue.size() != 0 || presenting || expected_queue.size() != 0) begin
      @(tick);
    end
  endtask

  task automatic wait_quiet();
    wait_ports();
    wait_cycles(DEPTH + 48);
    wait_configuration();
  endtask

  // reset of the given length, with traffic left running
  task automatic apply_reset(input int length);
    rst_n = 1'b0;
    reset_start = cycle + 1;
    reset_end = NEVER;
    wait_cycles(length);
    rst_n = 1'b1;
    reset_end = cycle + 1;
    phase_zero = reset_end + 3;
    @(tick);
  endtask

  task automatic read_counter(input logic [7:0] index, output int value);
    int count;
    count = response_log.size();
    request(request_word(OP_READ, index, 16'd0));
    wait_configuration();
    value = int'(response_log[count].word[15:0]);
  endtask

  task automatic expect_counters(input int dropped, input int refused, input int errors);
    request_expect(request_word(OP_READ, REG_DROPPED, 16'd0), response_word(OP_READ, 1'b0, REG_DROPPED, 16'(dropped)));
    request_expect(request_word(OP_READ, REG_REFUSED, 16'd0), response_word(OP_READ, 1'b0, REG_REFUSED, 16'(refused)));
    request_expect(request_word(OP_READ, REG_ERRORS, 16'd0), response_word(OP_READ, 1'b0, REG_ERRORS, 16'(errors)));
    wait_configuration();
  endtask

  task automatic clear_counters();
    request(request_word(OP_WRITE, REG_DROPPED, 16'd0));
    request(request_word(OP_WRITE, REG_REFUSED, 16'd0));
    request(request_word(OP_WRITE, REG_ERRORS, 16'd0));
    wait_configuration();
    totals_valid = 1'b0;
  endtask

  task automatic write_register(input logic [7:0] index, input logic [15:0] value);
    request_expect(request_word(OP_WRITE, index, value), response_word(OP_WRITE, 1'b0, index, value));
    wait_configuration();
  endtask

  // expected writes of the last pushed cell, read from cycle first_read without gaps
  task automatic expect_cell(input int p, input int first_read, input int words, input int done_cycle, input logic error);
    done_t done;
    write_t write;
    int bank;
    int i;
    bank = (p + phase_of(first_read)) % 32;
    for (int j = 0; j < words; j++) begin
      write.cycle = first_read + 4 + j;
      write.bank = (bank + j) % 32;
      write.address = cell_address;
      write.data = cell_data[j];
      i = 0;
      while (i < write_queue.size() && write_queue[i].cycle <= write.cycle) begin
        i++;
      end
      write_queue.insert(i, write);
    end
    done.cycle = done_cycle;
    done.port = p;
    done.bank = bank;
    done.error = error;
    i = 0;
    while (i < done_queue.size() && done_queue[i].cycle <= done.cycle) begin
      i++;
    end
    done_queue.insert(i, done);
  endtask

  // every port sends one clean cell, then the totals must balance with the counters
  task automatic drain_and_check();
    int dropped;
    int refused;
    int errors;
    random_traffic = 1'b0;
    random_config = 1'b0;
    ready_percent = 100;
    garbage = 1'b0;
    wait_configuration();
    wait_ports();
    write_register(REG_ENABLE_LO, 16'hffff);
    write_register(REG_ENABLE_HI, 16'hffff);
    for (int p = 0; p < ports; p++) begin
      push_cell(p, 32, 0, random_address());
    end
    wait_quiet();
    if (totals_valid) begin
      read_counter(REG_DROPPED, dropped);
      read_counter(REG_REFUSED, refused);
      read_counter(REG_ERRORS, errors);
      if (dropped == 16'hffff || refused == 16'hffff || errors == 16'hffff) begin
        fail("counter saturated, totals cannot be checked");
      end
      if (writes_seen != words_sent - dropped) begin
        fail($sformatf("%0d bank writes for %0d words sent and %0d dropped", writes_seen, words_sent, dropped));
      end
      if (dones_seen != sops_sent - refused) begin
        fail($sformatf("%0d cells done for %0d starts of cell sent and %0d refused", dones_seen, sops_sent, refused));
      end
      if (errors_seen != errors) begin
        fail($sformatf("%0d cells done with error, ERROR_CELLS %0d", errors_seen, errors));
      end
      $display("totals: %0d words, %0d dropped, %0d cells, %0d refused, %0d with error", words_sent, dropped, sops_sent, refused, errors);
    end
  endtask

  task automatic finish_run();
    wait_quiet();
    if (write_queue.size() != 0 || done_queue.size() != 0 || first_queue.size() != 0) begin
      fail("expected writes or cell done not seen");
    end
    $display("first word latency at most %0d cycles after the start decision", first_latency_max);
    $display("FIGURE cycles %0d", cycle);
    $display("BENCH PASS");
    $finish;
  endtask

  // every port sends back-to-back cells of random data at T = D
  task automatic run_workload();
    int cells;
    int first;
    real percent;
    cells = 120;
    for (int p = 0; p < ports; p++) begin
      for (int c = 0; c < cells; c++) begin
        push_cell(p, 32, 0, random_address());
      end
    end
    first = cycle + 2;
    window_start = first + DEPTH + 8;
    window_end = first + 32 * cells;
    spacing_check = 1'b1;
    wait_ports();
    wait_cycles(DEPTH + 40);
    spacing_check = 1'b0;
    percent = 100.0 * real'(window_writes) / (32.0 * real'(window_end - window_start));
    $display("FIGURE bank_write_pct %0.1f", percent);
    $display("FIGURE steady_start_ns %0.1f", low_ns + real'(window_start) * period_ns);
    $display("FIGURE steady_end_ns %0.1f", low_ns + real'(window_end) * period_ns);
    if (window_writes != 32 * longint'(window_end - window_start)) begin
      fail($sformatf("%0d bank writes in %0d cycles of full load", window_writes, window_end - window_start));
    end
    expect_counters(0, 0, 0);
    drain_and_check();
  endtask

  // random cells, gaps, idle cycles, enables and thresholds
  task automatic run_random();
    garbage = 1'b1;
    ready_percent = 70;
    random_traffic = 1'b1;
    random_config = 1'b1;
    wait_cycles(5000);
    drain_and_check();
  endtask

  // three back-to-back cells per port at every threshold, then short cells and idle cycles
  task automatic run_threshold();
    int first;
    for (int t = 1; t <= DEPTH; t++) begin
      write_register(REG_THRESHOLD, 16'(t));
      wait_quiet();
      first = cycle + 2;
      for (int p = 0; p < ports; p++) begin
        for (int c = 0; c < 3; c++) begin
          push_cell(p, 32, 0, random_address());
          expect_cell(p, first + t + 32 * c, 32, first + t + 32 * c + 32, 1'b0);
        end
        push_idle(p, $urandom_range(5, 0));
        push_cell(p, $urandom_range(31, 1), 0, random_address());
        push_cell(p, 32, $urandom_range(DEPTH - 1, 0), random_address());
        push_cell(p, $urandom_range(31, 1), $urandom_range(DEPTH - 1, 0), random_address());
        push_cell(p, 32, 0, random_address());
      end
      wait_quiet();
    end
    write_register(REG_THRESHOLD, 16'(DEPTH));
    drain_and_check();
  endtask

  // each error case on its own port, followed by clean cells on that port
  task automatic run_errors();
    int first;
    int count;
    clear_counters();

    // cut after starting, then cut under the threshold
    first = cycle + 2;
    push_cell(5, DEPTH + 2, 0, random_address());
    expect_cell(5, first + DEPTH, DEPTH + 2, first + 2 * DEPTH + 2, 1'b1);
    push_cell(5, 32, 0, random_address());
    expect_cell(5, first + 2 * DEPTH + 2, 32, first + 2 * DEPTH + 34, 1'b0);
    wait_quiet();
    first = cycle + 2;
    push_cell(5, 3, 0, random_address());
    expect_cell(5, first + 4, 3, first + 7, 1'b1);
    push_cell(5, 32, 0, random_address());
    expect_cell(5, first + DEPTH + 3, 32, first + DEPTH + 35, 1'b0);
    push_cell(5, 32, 0, random_address());
    wait_quiet();
    expect_counters(0, 0, 2);
    clear_counters();

    // stray words
    first = cycle + 2;
    push_stray(6, 4);
    push_cell(6, 32, 0, random_address());
    expect_cell(6, first + DEPTH + 4, 32, first + DEPTH + 36, 1'b0);
    push_cell(6, 32, 0, random_address());
    wait_quiet();
    expect_counters(4, 0, 0);
    clear_counters();

    // words after the 32nd
    first = cycle + 2;
    push_cell(7, 35, 0, random_address());
    expect_cell(7, first + DEPTH, 32, first + DEPTH + 32, 1'b0);
    push_cell(7, 32, 0, random_address());
    expect_cell(7, first + DEPTH + 35, 32, first + DEPTH + 67, 1'b0);
    wait_quiet();
    expect_counters(3, 0, 0);
    clear_counters();

    // disabled port, and a port disabled while its cell is open
    write_register(REG_ENABLE_LO, 16'hfeff);
    count = done_count[8];
    push_cell(8, 32, 0, random_address());
    wait_quiet();
    if (done_count[8] != count) begin
      fail("cell done for a cell of a disabled port");
    end
    expect_counters(32, 1, 0);
    clear_counters();
    write_register(REG_ENABLE_LO, 16'hffff);
    first = cycle + 2;
    push_cell(8, 32, 0, random_address());
    expect_cell(8, first + DEPTH, 32, first + DEPTH + 32, 1'b0);
    wait_cycles(12);
    write_register(REG_ENABLE_LO, 16'hfeff);
    push_cell(8, 32, 0, random_address());
    wait_quiet();
    expect_counters(32, 1, 0);
    clear_counters();
    write_register(REG_ENABLE_LO, 16'hffff);
    first = cycle + 2;
    push_cell(8, 32, 0, random_address());
    expect_cell(8, first + DEPTH, 32, first + DEPTH + 32, 1'b0);
    push_cell(8, 32, 0, random_address());
    wait_quiet();

    // staging filled to D words, without a read and while a cut cell waits for the slot
    first = cycle + 2;
    push_cell_gap(9, 32, DEPTH - 2, DEPTH - 1, random_address());
    expect_cell(9, first + 2 * DEPTH - 1, 32, first + 2 * DEPTH + 31, 1'b0);
    wait_quiet();
    first = cycle + 2;
    push_cell(9, 32, 0, random_address());
    expect_cell(9, first + DEPTH, 32, first + DEPTH + 32, 1'b0);
    push_cell(9, DEPTH - 1, 0, random_address());
    expect_cell(9, first + DEPTH + 32, DEPTH - 1, first + 2 * DEPTH + 31, 1'b1);
    push_cell(9, 32, 0, random_address());
    expect_cell(9, first + 2 * DEPTH + 31, 32, first + 2 * DEPTH + 63, 1'b0);
    wait_quiet();
    expect_counters(0, 0, 1);
    clear_counters();

    // underrun at T = 2 with three idle cycles
    write_register(REG_THRESHOLD, 16'd2);
    first = cycle + 2;
    push_cell_gap(10, 32, 2, 3, random_address());
    expect_cell(10, first + 2, 3, first + 6, 1'b1);
    push_cell(10, 32, 0, random_address());
    expect_cell(10, first + 37, 32, first + 69, 1'b0);
    push_cell(10, 32, 0, random_address());
    wait_quiet();
    expect_counters(29, 0, 1);
    write_register(REG_THRESHOLD, 16'(DEPTH));
    drain_and_check();
  endtask

  // a cut cell waits for the slot while the next start of cell arrives
  task automatic run_cut_wait();
    int first;
    int count;
    first = cycle + 2;
    count = done_count[0];
    push_cell(0, 32, 0, random_address());
    expect_cell(0, first + DEPTH, 32, first + DEPTH + 32, 1'b0);
    push_cell(0, 3, 0, random_address());
    expect_cell(0, first + DEPTH + 32, 3, first + DEPTH + 35, 1'b1);
    push_cell(0, 32, 0, random_address());
    wait_quiet();
    if (start_log[0].size() != 2 || start_log[0][0] != first + DEPTH - 1 || start_log[0][1] != first + DEPTH + 31) begin
      fail("start decisions of the cut cell scenario");
    end
    if (done_count[0] != count + 2) begin
      fail("refused cell reported done");
    end
    expect_counters(32, 1, 1);
    first = cycle + 2;
    push_cell(0, 32, 0, random_address());
    expect_cell(0, first + DEPTH, 32, first + DEPTH + 32, 1'b0);
    push_cell(0, 32, 0, random_address());
    expect_cell(0, first + DEPTH + 32, 32, first + DEPTH + 64, 1'b0);
    wait_quiet();
    drain_and_check();
  endtask

  // registers, errors, handshakes and counter timing
  task automatic run_config();
    int first;
    int count;
    int loaded;
    int clear_dropped;
    int clear_refused;
    logic [31:0] word;
    totals_valid = 1'b0;

    // reset values
    request_expect(request_word(OP_READ, REG_ID, 16'd0), response_word(OP_READ, 1'b0, REG_ID, 16'h5800 + 16'(DEPTH)));
    request_expect(request_word(OP_READ, REG_ENABLE_LO, 16'd0), response_word(OP_READ, 1'b0, REG_ENABLE_LO, 16'hffff));
    request_expect(request_word(OP_READ, REG_ENABLE_HI, 16'd0), response_word(OP_READ, 1'b0, REG_ENABLE_HI, 16'hffff));
    request_expect(request_word(OP_READ, REG_THRESHOLD, 16'd0), response_word(OP_READ, 1'b0, REG_THRESHOLD, 16'(DEPTH)));
    expect_counters(0, 0, 0);

    // writes and reads in request order
    request_expect(request_word(OP_WRITE, REG_ENABLE_LO, 16'h1234), response_word(OP_WRITE, 1'b0, REG_ENABLE_LO, 16'h1234));
    request_expect(request_word(OP_READ, REG_ENABLE_LO, 16'd0), response_word(OP_READ, 1'b0, REG_ENABLE_LO, 16'h1234));
    request_expect(request_word(OP_WRITE, REG_ENABLE_HI, 16'habcd), response_word(OP_WRITE, 1'b0, REG_ENABLE_HI, 16'habcd));
    request_expect(request_word(OP_READ, REG_ENABLE_HI, 16'd0), response_word(OP_READ, 1'b0, REG_ENABLE_HI, 16'habcd));
    request_expect(request_word(OP_WRITE, REG_THRESHOLD, 16'(DEPTH - 2)), response_word(OP_WRITE, 1'b0, REG_THRESHOLD, 16'(DEPTH - 2)));
    request_expect({OP_READ, 6'h3f, REG_THRESHOLD, 16'hffff}, response_word(OP_READ, 1'b0, REG_THRESHOLD, 16'(DEPTH - 2)));

    // refused writes and invalid requests
    request_expect(request_word(OP_WRITE, REG_THRESHOLD, 16'd0), response_word(OP_WRITE, 1'b1, REG_THRESHOLD, 16'd0));
    request_expect(request_word(OP_WRITE, REG_THRESHOLD, 16'(DEPTH + 1)), response_word(OP_WRITE, 1'b1, REG_THRESHOLD, 16'd0));
    request_expect(request_word(OP_WRITE, REG_THRESHOLD, 16'd15), response_word(OP_WRITE, 1'b1, REG_THRESHOLD, 16'd0));
    request_expect(request_word(OP_READ, REG_THRESHOLD, 16'd0), response_word(OP_READ, 1'b0, REG_THRESHOLD, 16'(DEPTH - 2)));
    request_expect(request_word(2'd0, REG_ENABLE_LO, 16'h5555), response_word(2'd0, 1'b1, REG_ENABLE_LO, 16'd0));
    request_expect(request_word(2'd3, REG_THRESHOLD, 16'd1), response_word(2'd3, 1'b1, REG_THRESHOLD, 16'd0));
    request_expect(request_word(OP_READ, 8'h07, 16'd0), response_word(OP_READ, 1'b1, 8'h07, 16'd0));
    request_expect(request_word(OP_READ, 8'hff, 16'd0), response_word(OP_READ, 1'b1, 8'hff, 16'd0));
    request_expect(request_word(OP_WRITE, 8'h40, 16'h0001), response_word(OP_WRITE, 1'b1, 8'h40, 16'd0));
    request_expect(request_word(OP_WRITE, REG_ID, 16'h1111), response_word(OP_WRITE, 1'b1, REG_ID, 16'd0));
    request_expect(request_word(OP_READ, REG_ID, 16'd0), response_word(OP_READ, 1'b0, REG_ID, 16'h5800 + 16'(DEPTH)));
    request_expect(request_word(OP_WRITE, REG_DROPPED, 16'h1234), response_word(OP_WRITE, 1'b0, REG_DROPPED, 16'd0));
    request_expect(request_word(OP_READ, REG_ENABLE_LO, 16'd0), response_word(OP_READ, 1'b0, REG_ENABLE_LO, 16'h1234));
    count = take_log.size();
    wait_configuration();

    // back to back with the response always taken: one request every two cycles
    for (int i = count + 1; i < take_log.size(); i++) begin
      if (take_log[i] - take_log[i - 1] != 2) begin
        fail($sformatf("requests taken at edges %0d and %0d", take_log[i - 1], take_log[i]));
      end
    end

    // response back-pressure
    ready_hold = 60;
    count = take_log.size();
    request_expect(request_word(OP_READ, REG_ENABLE_HI, 16'd0), response_word(OP_READ, 1'b0, REG_ENABLE_HI, 16'habcd));
    request_expect(request_word(OP_WRITE, REG_ENABLE_HI, 16'h00ff), response_word(OP_WRITE, 1'b0, REG_ENABLE_HI, 16'h00ff));
    request_expect(request_word(OP_READ, REG_ENABLE_HI, 16'd0), response_word(OP_READ, 1'b0, REG_ENABLE_HI, 16'h00ff));
    wait_cycles(40);
    if (take_log.size() != count + 2 || dut_cfg_in_ready !== 1'b0 || dut_cfg_out_valid !== 1'b1) begin
      fail("requests taken while the response waits");
    end
    wait_configuration();
    write_register(REG_ENABLE_LO, 16'hffff);
    write_register(REG_ENABLE_HI, 16'hffff);
    write_register(REG_THRESHOLD, 16'(DEPTH));
    wait_quiet();

    // enable write against a start of cell: port 12 decides before the write, port 13 at its edge
    first = cycle + 2;
    count = response_log.size();
    request_expect(request_word(OP_WRITE, REG_ENABLE_LO, 16'hcfff), response_word(OP_WRITE, 1'b0, REG_ENABLE_LO, 16'hcfff));
    push_cell(12, 32, 0, random_address());
    expect_cell(12, first + DEPTH, 32, first + DEPTH + 32, 1'b0);
    push_idle(13, 1);
    push_cell(13, 32, 0, random_address());
    wait_configuration();
    if (response_log[count].loaded != first + 1) begin
      fail($sformatf("enable write loaded in cycle %0d, expected %0d", response_log[count].loaded, first + 1));
    end
    wait_quiet();
    if (done_count[13] != 0) begin
      fail("cell done on port 13 after its start of cell was refused");
    end
    write_register(REG_ENABLE_LO, 16'hffff);

    // lowering T while a cell waits
    push_cell(4, 5, 0, random_address());
    wait_cycles(12);
    if (DEPTH > 6) begin
      write_register(REG_THRESHOLD, 16'd6);
      wait_cycles(8);
    end
    if (start_log[4].size() != 0) begin
      fail("cell of five words started above its threshold");
    end
    count = response_log.size();
    write_register(REG_THRESHOLD, 16'd5);
    loaded = response_log[count].loaded;
    if (start_log[4].size() != 1 || start_log[4][0] != loaded) begin
      fail("waiting cell did not start in the cycle of the threshold write");
    end
    expect_cell(4, loaded + 1, 5, loaded + 7, 1'b1);
    wait_quiet();
    write_register(REG_THRESHOLD, 16'(DEPTH));

    // counter reads and clears against increments in every cycle
    write_register(REG_ENABLE_HI, 16'hff7f);
    for (int p = 20; p < 23; p++) begin
      push_stray(p, 200);
    end
    for (int j = 0; j < 200; j++) begin
      port_queue[23].push_back(word_beat(1'b1, random_address(), random_word()));
    end
    wait_cycles(10);
    count = response_log.size();
    request(request_word(OP_WRITE, REG_DROPPED, 16'd0));
    request(request_word(OP_READ, REG_DROPPED, 16'd0));
    request(request_word(OP_WRITE, REG_REFUSED, 16'd0));
    request(request_word(OP_READ, REG_DROPPED, 16'd0));
    request(request_word(OP_READ, REG_REFUSED, 16'd0));
    request(request_word(OP_READ, REG_DROPPED, 16'd0));
    request(request_word(OP_READ, REG_REFUSED, 16'd0));
    wait_configuration();
    clear_dropped = response_log[count].loaded;
    clear_refused = response_log[count + 2].loaded;
    for (int i = count + 1; i < count + 7; i++) begin
      word = response_log[i].word;
      if (word[23:16] == REG_DROPPED && int'(word[15:0]) != 4 * (response_log[i].loaded - clear_dropped - 1)) begin
        fail($sformatf("DROPPED_WORDS %0d loaded in cycle %0d after a clear in cycle %0d", word[15:0], response_log[i].loaded, clear_dropped));
      end
      if (word[23:16] == REG_REFUSED && word[31:30] == OP_READ && int'(word[15:0]) != response_log[i].loaded - clear_refused - 1) begin
        fail($sformatf("REFUSED_CELLS %0d loaded in cycle %0d after a clear in cycle %0d", word[15:0], response_log[i].loaded, clear_refused));
      end
    end
    wait_quiet();
    write_register(REG_ENABLE_HI, 16'hffff);

    // saturation
    write_register(REG_DROPPED, 16'd0);
    for (int p = 0; p < ports; p++) begin
      push_stray(p, 2100);
    end
    wait_quiet();
    request_expect(request_word(OP_READ, REG_DROPPED, 16'd0), response_word(OP_READ, 1'b0, REG_DROPPED, 16'hffff));
    request_expect(request_word(OP_WRITE, REG_DROPPED, 16'd0), response_word(OP_WRITE, 1'b0, REG_DROPPED, 16'd0));
    request_expect(request_word(OP_READ, REG_DROPPED, 16'd0), response_word(OP_READ, 1'b0, REG_DROPPED, 16'd0));
    wait_configuration();
    drain_and_check();
  endtask

  // resets in mid-traffic and mid-configuration, each followed by an access at the first edge
  task automatic run_reset();
    int first;
    int count;
    for (int round = 0; round < 4; round++) begin
      garbage = 1'b1;
      ready_percent = 70;
      random_traffic = 1'b1;
      random_config = 1'b1;
      wait_cycles($urandom_range(400, 120));
      if (round == 1) begin
        // a response held, a request behind it and a third offered: only the third survives the reset
        random_config = 1'b0;
        wait_configuration();
        count = take_log.size();
        ready_hold = 40;
        request(request_word(OP_READ, REG_ID, 16'd0));
        request(request_word(OP_WRITE, REG_THRESHOLD, 16'd1));
        request_expect(request_word(OP_READ, REG_THRESHOLD, 16'd0), response_word(OP_READ, 1'b0, REG_THRESHOLD, 16'(DEPTH)));
        while (take_log.size() < count + 2) begin
          @(tick);
        end
        wait_cycles($urandom_range(6, 3));
      end else begin
        random_config = 1'b0;
        while (presenting) begin
          @(tick);
        end
      end
      apply_reset(8);
      ready_hold = 0;
      wait_cycles(2);

      // first edge after reset: a start of cell on every port and a request
      random_traffic = 1'b0;
      random_config = 1'b0;
      ready_percent = 100;
      request_queue.delete();
      first = cycle + 2;
      for (int p = 0; p < ports; p++) begin
        port_queue[p].delete();
        push_cell(p, 32, 0, random_address());
        expect_cell(p, first + DEPTH, 32, first + DEPTH + 32, 1'b0);
      end
      count = take_log.size();
      request_expect(request_word(OP_READ, REG_THRESHOLD, 16'd0), response_word(OP_READ, 1'b0, REG_THRESHOLD, 16'(DEPTH)));
      request_expect(request_word(OP_READ, REG_ENABLE_LO, 16'd0), response_word(OP_READ, 1'b0, REG_ENABLE_LO, 16'hffff));
      request_expect(request_word(OP_READ, REG_ENABLE_HI, 16'd0), response_word(OP_READ, 1'b0, REG_ENABLE_HI, 16'hffff));
      wait_configuration();
      if (take_log[count] != reset_end + 5) begin
        fail($sformatf("first request after reset taken at edge %0d, E + 5 is %0d", take_log[count], reset_end + 5));
      end
      wait_ports();
    end
    garbage = 1'b1;
    random_traffic = 1'b1;
    random_config = 1'b1;
    wait_cycles(300);
    drain_and_check();
  endtask

  // bench state at time zero
  task automatic clear_bench();
    ports = PORTS;
    rst_n = 1'b0;
    rx_valid = '0;
    rx_sop = '0;
    rx_addr = '0;
    rx_data = '0;
    cfg_in_valid = 1'b0;
    cfg_in_data = '0;
    cfg_out_ready = 1'b1;

    test_name = "workload";
    seed = 1;
    max_cycles = 15000;
    reset_start = 0;
    reset_end = NEVER;
    compare_from = NEVER;
    phase_zero = 0;
    failed = 1'b0;
    random_traffic = 1'b0;
    random_config = 1'b0;
    garbage = 1'b0;
    ready_percent = 100;
    ready_hold = 0;
    short_percent = 17;
    idle_percent = 40;

    for (int p = 0; p < ports; p++) begin
      port_queue[p].delete();
      start_log[p].delete();
      done_count[p] = 0;
      last_start[p] = -1;
      last_done[p] = -1;
    end
    request_queue.delete();
    expected_queue.delete();
    response_log.delete();
    take_log.delete();
    presenting = 1'b0;
    taken_next = 1'b0;
    response_was_valid = 1'b0;
    response_taken = 1'b0;
    response_last = '0;
    response_loaded = 0;
    cell_address = '0;
    cell_data.delete();

    first_queue.delete();
    write_queue.delete();
    done_queue.delete();
    spacing_check = 1'b0;
    window_start = NEVER;
    window_end = NEVER;
    window_writes = 0;
    first_latency_max = 0;

    totals_valid = 1'b1;
    words_sent = 0;
    sops_sent = 0;
    writes_seen = 0;
    dones_seen = 0;
    errors_seen = 0;
  endtask

  initial begin
    clear_bench();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // first reset, rst_n low from time zero for edges 0 to 7
    wait_cycles(8);
    $display("test %s seed %0d period %0.3f ns on %s", test_name, seed, period_ns, scan_clock ? "scan_clk" : "clk");
    rst_n = 1'b1;
    reset_end = cycle + 1;
    phase_zero = reset_end + 3;
    wait_cycles(4);

    case (test_name)
      "workload": run_workload();
      "random": run_random();
      "threshold": run_threshold();
      "errors": run_errors();
      "cut_wait": run_cut_wait();
      "config": run_config();
      "reset": run_reset();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule

module xbar_model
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

  output logic [31:0]   start,
  output logic [159:0]  start_bank,
  output logic [447:0]  start_address,
  output logic [2047:0] start_word
);

  localparam int PORTS = 32;
  localparam int DEPTH = STAGING_DEPTH;
  localparam int RING = 64;

  // per-port loops run to a variable, because Verilator unrolls constant loops into very large functions
  int ports = PORTS;

  localparam int OPEN_NONE = 0;
  localparam int OPEN_WAITING = 1;
  localparam int OPEN_ACTIVE = 2;

  localparam int COUNT_DROPPED = 0;
  localparam int COUNT_REFUSED = 1;
  localparam int COUNT_ERROR = 2;

  // reset pipeline: synchronizer, distribution, local
  logic [3:0] reset_history = 4'b0;
  logic       reset_acts;

  logic [4:0] phase;

  // cell state per port
  int          open_state [PORTS];
  int          open_count [PORTS];

  logic        wait_valid [PORTS];
  int          wait_count [PORTS];
  logic        wait_closed [PORTS];
  logic        wait_error [PORTS];
  logic [13:0] wait_address [PORTS];
  logic [63:0] wait_first [PORTS];

  logic        active_valid [PORTS];
  int          active_unread [PORTS];
  logic        active_closed [PORTS];
  logic        active_error [PORTS];
  logic [13:0] active_address [PORTS];
  logic [4:0]  active_bank [PORTS];

  // largest threshold in force since the port's staging was last empty
  int          occupancy_bound [PORTS];

  // staged words per port in acceptance order
  logic [63:0] ring [PORTS][RING];
  int          ring_head [PORTS];
  int          ring_count [PORTS];

  // bank writes: stage 0 is the read cycle, stage 4 the pins
  logic        write_enable [5][PORTS];
  logic [13:0] write_address [5][PORTS];
  logic [63:0] write_data [5][PORTS];

  logic        done_pending [PORTS];
  logic [4:0]  done_bank_pending [PORTS];
  logic        done_error_pending [PORTS];

  // configuration
  logic        request_full;
  logic [31:0] request_word;
  logic        response_valid;
  logic [31:0] response_word;
  logic        request_ready;
  logic [31:0] port_enable;
  int          threshold;
  int          counter [3];
  int          events_now [3];
  int          events_last [3];
  int          events_older [3];

  int          stage;
  int          port;
  int          bank;
  int          lane;

  initial begin
    reset_state();
  end

  function automatic logic [13:0] port_address(input int p);
    return rx_addr[p * 14 +: 14];
  endfunction

  function automatic logic [63:0] port_word(input int p);
    logic [63:0] word;
    for (int l = 0; l < 8; l++) begin
      word[l * 8 +: 8] = rx_data[((l * 32) + p) * 8 +: 8];
    end
    return word;
  endfunction

  task automatic push_word(input int p, input logic [63:0] word);
    ring[p][(ring_head[p] + ring_count[p]) % RING] = word;
    ring_count[p] = ring_count[p] + 1;
  endtask

  task automatic pop_word(input int p, output logic [63:0] word);
    word = ring[p][ring_head[p]];
    ring_head[p] = (ring_head[p] + 1) % RING;
    ring_count[p] = ring_count[p] - 1;
  endtask

  task automatic reset_state();
    for (int p = 0; p < ports; p++) begin
      open_state[p] = OPEN_NONE;
      open_count[p] = 0;
      wait_valid[p] = 1'b0;
      wait_count[p] = 0;
      wait_closed[p] = 1'b0;
      wait_error[p] = 1'b0;
      wait_address[p] = '0;
      wait_first[p] = '0;
      active_valid[p] = 1'b0;
      active_unread[p] = 0;
      active_closed[p] = 1'b0;
      active_error[p] = 1'b0;
      active_address[p] = '0;
      active_bank[p] = '0;
      ring_head[p] = 0;
      ring_count[p] = 0;
      occupancy_bound[p] = DEPTH;
      done_pending[p] = 1'b0;
      done_bank_pending[p] = '0;
      done_error_pending[p] = 1'b0;
    end
    request_full = 1'b0;
    request_word = '0;
    response_valid = 1'b0;
    response_word = '0;
    request_ready = 1'b0;
    port_enable = '1;
    threshold = DEPTH;
    for (int i = 0; i < 3; i++) begin
      counter[i] = 0;
      events_now[i] = 0;
      events_last[i] = 0;
      events_older[i] = 0;
    end
    phase = '0;
  endtask

  // one request, executed at the edge that loads its response
  task automatic execute_request(input logic [31:0] word, output logic [31:0] response, output logic [2:0] clear);
    logic [1:0]  opcode;
    logic [7:0]  index;
    logic [15:0] value;
    logic [15:0] data;
    logic        error;
    opcode = word[31:30];
    index = word[23:16];
    value = word[15:0];
    data = '0;
    error = 1'b0;
    clear = '0;

    if (opcode == 2'd1) begin
      case (index)
        8'h00: data = 16'h5800 + 16'(DEPTH);
        8'h01: data = port_enable[15:0];
        8'h02: data = port_enable[31:16];
        8'h03: data = 16'(threshold);
        8'h04: data = 16'(counter[COUNT_DROPPED]);
        8'h05: data = 16'(counter[COUNT_REFUSED]);
        8'h06: data = 16'(counter[COUNT_ERROR]);
        default: error = 1'b1;
      endcase
    end else if (opcode == 2'd2) begin
      case (index)
        8'h01: begin
          port_enable[15:0] = value;
          data = value;
        end
        8'h02: begin
          port_enable[31:16] = value;
          data = value;
        end
        8'h03: begin
          if (value >= 16'd1 && value <= 16'(DEPTH)) begin
            threshold = int'(value);
            data = value;
          end else begin
            error = 1'b1;
          end
        end
        8'h04: clear[COUNT_DROPPED] = 1'b1;
        8'h05: clear[COUNT_REFUSED] = 1'b1;
        8'h06: clear[COUNT_ERROR] = 1'b1;
        default: error = 1'b1;
      endcase
    end else begin
      error = 1'b1;
    end

    if (error) begin
      data = '0;
    end
    response = {opcode, error, 5'b0, index, data};
  endtask

  // write path of one port in the current cycle
  task automatic decide_port(input int p);
    logic        valid;
    logic        sop;
    logic        read;
    logic        ends;
    logic        slot_free;
    logic        start_waiting;
    logic        start_new;
    logic        accept_word;
    logic        accept_sop;
    logic        had_waiting;
    int          occupancy;
    int          target;
    logic [63:0] word;

    valid = rx_valid[p];
    sop = rx_sop[p];
    word = port_word(p);
    occupancy = (active_valid[p] ? active_unread[p] : 0) + (wait_valid[p] ? wait_count[p] : 0);
    if (occupancy == 0 || threshold > occupancy_bound[p]) begin
      occupancy_bound[p] = threshold;
    end
    if (occupancy != ring_count[p] || occupancy > occupancy_bound[p]) begin
      $error("port %0d occupancy %0d with %0d words staged and a threshold of %0d", p, occupancy, ring_count[p], occupancy_bound[p]);
    end

    // read
    read = active_valid[p] && active_unread[p] != 0;

    // cut
    if (valid && sop && open_state[p] != OPEN_NONE) begin
      if (open_state[p] == OPEN_WAITING) begin
        wait_closed[p] = 1'b1;
        wait_error[p] = wait_error[p] || open_count[p] < 32;
      end else begin
        active_closed[p] = 1'b1;
        active_error[p] = active_error[p] || open_count[p] < 32;
      end
      open_state[p] = OPEN_NONE;
    end

    // active end
    ends = 1'b0;
    if (active_valid[p]) begin
      if (active_closed[p] && active_unread[p] <= 1) begin
        ends = 1'b1;
      end else if (!active_closed[p] && active_unread[p] == 0) begin
        ends = 1'b1;
        active_closed[p] = 1'b1;
        active_error[p] = 1'b1;
        open_state[p] = OPEN_NONE;
      end
    end
    slot_free = !active_valid[p] || ends;

    // continuation word
    accept_word = 1'b0;
    if (valid && !sop) begin
      if (open_state[p] != OPEN_NONE) begin
        accept_word = 1'b1;
        open_count[p] = open_count[p] + 1;
        if (open_state[p] == OPEN_WAITING) begin
          wait_count[p] = wait_count[p] + 1;
          if (open_count[p] == 32) begin
            wait_closed[p] = 1'b1;
          end
        end else begin
          active_unread[p] = active_unread[p] + 1;
          if (open_count[p] == 32) begin
            active_closed[p] = 1'b1;
          end
        end
        if (open_count[p] == 32) begin
          open_state[p] = OPEN_NONE;
        end
      end else begin
        events_now[COUNT_DROPPED] = events_now[COUNT_DROPPED] + 1;
      end
    end

    // start of the waiting cell
    had_waiting = wait_valid[p];
    start_waiting = wait_valid[p] && slot_free && (wait_closed[p] || wait_count[p] >= threshold);

    // start of cell
    accept_sop = 1'b0;
    start_new = 1'b0;
    if (valid && sop) begin
      if (port_enable[p] && (!had_waiting || start_waiting)) begin
        accept_sop = 1'b1;
        start_new = threshold == 1 && !had_waiting && slot_free;
      end else begin
        events_now[COUNT_DROPPED] = events_now[COUNT_DROPPED] + 1;
        events_now[COUNT_REFUSED] = events_now[COUNT_REFUSED] + 1;
      end
    end

    // issue the read
    if (read) begin
      target = (p + int'(phase)) % PORTS;
      write_enable[0][target] = 1'b1;
      write_address[0][target] = active_address[p];
      pop_word(p, write_data[0][target]);
      active_unread[p] = active_unread[p] - 1;
    end

    // cell done
    if (ends) begin
      done_pending[p] = 1'b1;
      done_bank_pending[p] = active_bank[p];
      done_error_pending[p] = active_error[p];
      if (active_error[p]) begin
        events_now[COUNT_ERROR] = events_now[COUNT_ERROR] + 1;
      end
      active_valid[p] = 1'b0;
    end

    // start
    if (start_waiting) begin
      active_valid[p] = 1'b1;
      active_unread[p] = wait_count[p];
      active_closed[p] = wait_closed[p];
      active_error[p] = wait_error[p];
      active_address[p] = wait_address[p];
      active_bank[p] = 5'((p + int'(phase) + 1) % PORTS);
      if (open_state[p] == OPEN_WAITING) begin
        open_state[p] = OPEN_ACTIVE;
      end
      wait_valid[p] = 1'b0;
      start[p] = 1'b1;
      start_bank[p * 5 +: 5] = active_bank[p];
      start_address[p * 14 +: 14] = wait_address[p];
      start_word[p * 64 +: 64] = wait_first[p];
    end

    // staging and the new cell
    if (accept_word || accept_sop) begin
      push_word(p, word);
    end
    if (accept_sop) begin
      open_count[p] = 1;
      if (start_new) begin
        active_valid[p] = 1'b1;
        active_unread[p] = 1;
        active_closed[p] = 1'b0;
        active_error[p] = 1'b0;
        active_address[p] = port_address(p);
        active_bank[p] = 5'((p + int'(phase) + 1) % PORTS);
        open_state[p] = OPEN_ACTIVE;
        start[p] = 1'b1;
        start_bank[p * 5 +: 5] = active_bank[p];
        start_address[p * 14 +: 14] = port_address(p);
        start_word[p * 64 +: 64] = word;
      end else begin
        wait_valid[p] = 1'b1;
        wait_count[p] = 1;
        wait_closed[p] = 1'b0;
        wait_error[p] = 1'b0;
        wait_address[p] = port_address(p);
        wait_first[p] = word;
        open_state[p] = OPEN_WAITING;
      end
    end
  endtask

  always @(posedge clk) begin
    logic [31:0] response;
    logic [2:0]  clear;
    logic        take_response;
    logic        execute;
    logic        take_request;

    reset_acts = reset_history[3];
    reset_history = {reset_history[2:0], !rst_n};

    // bank pipeline and registered outputs
    for (stage = 4; stage > 0; stage--) begin
      for (bank = 0; bank < ports; bank++) begin
        write_enable[stage][bank] = write_enable[stage - 1][bank];
        write_address[stage][bank] = write_address[stage - 1][bank];
        write_data[stage][bank] = write_data[stage - 1][bank];
      end
    end
    for (bank = 0; bank < ports; bank++) begin
      write_enable[0][bank] = 1'b0;
      write_address[0][bank] = '0;
      write_data[0][bank] = '0;
    end

    // reads in flight keep moving through the data pipeline while reset acts
    if (reset_acts) begin
      for (stage = 1; stage <= 4; stage++) begin
        for (bank = 0; bank < ports; bank++) begin
          write_enable[stage][bank] = 1'b0;
          write_address[stage][bank] = '0;
        end
      end
      for (bank = 0; bank < ports; bank++) begin
        write_data[1][bank] = '0;
      end
    end

    for (bank = 0; bank < ports; bank++) begin
      bank_we[bank] = write_enable[4][bank];
      bank_addr[bank * 14 +: 14] = write_address[4][bank];
      for (lane = 0; lane < 8; lane++) begin
        bank_data[((lane * 32) + bank) * 8 +: 8] = write_data[4][bank][lane * 8 +: 8];
      end
    end

    for (port = 0; port < ports; port++) begin
      done_valid[port] = done_pending[port] && !reset_acts;
      done_bank[port * 5 +: 5] = done_valid[port] ? done_bank_pending[port] : 5'd0;
      done_error[port] = done_valid[port] && done_error_pending[port];
      done_pending[port] = 1'b0;
    end

    start = '0;
    start_bank = '0;
    start_address = '0;
    start_word = '0;

    if (reset_acts) begin
      reset_state();
    end else begin
      phase = phase + 5'd1;

      // configuration handshakes
      take_response = response_valid && cfg_out_ready;
      execute = request_full && !response_valid;
      take_request = cfg_in_valid && request_ready;
      clear = '0;
      if (execute) begin
        execute_request(request_word, response, clear);
        response_valid = 1'b1;
        response_word = response;
      end else if (take_response) begin
        response_valid = 1'b0;
        response_word = '0;
      end
      if (take_request) begin
        request_word = cfg_in_data;
      end
      request_full = take_request || (request_full && !execute);
      request_ready = !request_full;

      // counters take the events of two cycles ago
      for (int i = 0; i < 3; i++) begin
        if (clear[i]) begin
          counter[i] = 0;
        end else begin
          counter[i] = counter[i] + events_older[i];
          if (counter[i] > 65535) begin
            counter[i] = 65535;
          end
        end
        events_older[i] = events_last[i];
        events_last[i] = 0;
        events_now[i] = 0;
      end

      for (port = 0; port < ports; port++) begin
        decide_port(port);
      end

      for (int i = 0; i < 3; i++) begin
        events_last[i] = events_now[i];
      end
    end

    cfg_in_ready = request_ready;
    cfg_out_valid = response_valid;
    cfg_out_data = response_word;
  end

endmodule

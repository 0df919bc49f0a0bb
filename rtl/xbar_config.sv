module xbar_config
  import xbar_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       cfg_in_valid,
  output logic                       cfg_in_ready,
  input  logic [31:0]                cfg_in_data,
  output logic                       cfg_out_valid,
  input  logic                       cfg_out_ready,
  output logic [31:0]                cfg_out_data,
  input  logic [PORTS-1:0]           dropped_words,
  input  logic [PORTS-1:0]           refused_cells,
  input  logic [PORTS-1:0]           error_cells,
  output logic [PORTS-1:0]           port_enable_next,
  output logic [OCCUPANCY_WIDTH-1:0] threshold
);

  localparam int GROUP_PORTS = 8;
  localparam int GROUPS = PORTS / GROUP_PORTS;
  localparam int GROUP_COUNT_WIDTH = $clog2(GROUP_PORTS + 1);

  localparam logic [1:0] OPCODE_READ = 2'd1;
  localparam logic [1:0] OPCODE_WRITE = 2'd2;

  localparam logic [7:0] INDEX_ID = 8'h00;
  localparam logic [7:0] INDEX_PORT_ENABLE_LO = 8'h01;
  localparam logic [7:0] INDEX_PORT_ENABLE_HI = 8'h02;
  localparam logic [7:0] INDEX_START_THRESHOLD = 8'h03;
  localparam logic [7:0] INDEX_DROPPED_WORDS = 8'h04;
  localparam logic [7:0] INDEX_REFUSED_CELLS = 8'h05;
  localparam logic [7:0] INDEX_ERROR_CELLS = 8'h06;

  logic [PORTS-1:0]          port_enable;
  logic                      request_valid;
  logic [25:0]               request;
  logic                      take;
  logic                      execute;
  logic                      request_held;

  logic [1:0]                opcode;
  logic [7:0]                index;
  logic [REGISTER_WIDTH-1:0] value;
  logic                      is_read;
  logic                      is_write;
  logic                      known;
  logic                      read_only;
  logic                      threshold_valid;
  logic                      error;
  logic                      write_enable_lo;
  logic                      write_enable_hi;
  logic                      write_threshold;
  logic                      clear_dropped;
  logic                      clear_refused;
  logic                      clear_errors;
  logic [REGISTER_WIDTH-1:0] enable_low;
  logic [REGISTER_WIDTH-1:0] enable_high;
  logic [REGISTER_WIDTH-1:0] current;
  logic [REGISTER_WIDTH-1:0] written;
  logic [REGISTER_WIDTH-1:0] response_data;

  logic [GROUPS-1:0][GROUP_COUNT_WIDTH-1:0] dropped_groups;
  logic [GROUPS-1:0][GROUP_COUNT_WIDTH-1:0] refused_groups;
  logic [GROUPS-1:0][GROUP_COUNT_WIDTH-1:0] error_groups;
  logic [EVENT_WIDTH-1:0]    dropped_pending;
  logic [EVENT_WIDTH-1:0]    refused_pending;
  logic [EVENT_WIDTH-1:0]    error_pending;
  logic [REGISTER_WIDTH-1:0] dropped_base;
  logic [REGISTER_WIDTH-1:0] refused_base;
  logic [REGISTER_WIDTH-1:0] error_base;
  logic [REGISTER_WIDTH-1:0] dropped_count;
  logic [REGISTER_WIDTH-1:0] refused_count;
  logic [REGISTER_WIDTH-1:0] error_count;

  // event counts per group of ports
  function automatic logic [GROUPS-1:0][GROUP_COUNT_WIDTH-1:0] count_groups(input logic [PORTS-1:0] events);
    logic [GROUPS-1:0][GROUP_COUNT_WIDTH-1:0] counts;
    for (int group = 0; group < GROUPS; group++) begin
      counts[group] = '0;
      for (int port = 0; port < GROUP_PORTS; port++) begin
        counts[group] = counts[group] + GROUP_COUNT_WIDTH'(events[group * GROUP_PORTS + port]);
      end
    end
    return counts;
  endfunction

  function automatic logic [EVENT_WIDTH-1:0] sum_groups(input logic [GROUPS-1:0][GROUP_COUNT_WIDTH-1:0] counts);
    logic [EVENT_WIDTH-1:0] total;
    total = '0;
    for (int group = 0; group < GROUPS; group++) begin
      total = total + EVENT_WIDTH'(counts[group]);
    end
    return total;
  endfunction

  function automatic logic [REGISTER_WIDTH-1:0] saturating_add(input logic [REGISTER_WIDTH-1:0] base, input logic [EVENT_WIDTH-1:0] pending);
    logic [REGISTER_WIDTH:0] sum;
    sum = {1'b0, base} + (REGISTER_WIDTH + 1)'(pending);
    return sum[REGISTER_WIDTH] ? '1 : sum[REGISTER_WIDTH-1:0];
  endfunction

  // handshakes
  assign take = cfg_in_valid & cfg_in_ready;
  assign execute = request_valid & ~cfg_out_valid;
  assign request_held = take | (request_valid & ~execute);

  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
      cfg_in_ready <= 1'b0;
    end else begin
      request_valid <= request_held;
      cfg_in_ready <= ~request_held;
    end
  end

  // request register, without the reserved bits
  always_ff @(posedge clk) begin
    if (take) begin
      request <= {cfg_in_data[31:30], cfg_in_data[23:0]};
    end
  end

  // request decode
  assign opcode = request[25:24];
  assign index = request[23:16];
  assign value = request[15:0];
  assign is_read = opcode == OPCODE_READ;
  assign is_write = opcode == OPCODE_WRITE;
  assign threshold_valid = value != 0 && value <= REGISTER_WIDTH'(STAGING_DEPTH);

  assign enable_low = port_enable[15:0];
  assign enable_high = port_enable[31:16];

  always_comb begin
    current = '0;
    known = 1'b1;
    read_only = 1'b0;
    case (index)
      INDEX_ID: begin
        current = IDENTIFICATION;
        read_only = 1'b1;
      end
      INDEX_PORT_ENABLE_LO: current = enable_low;
      INDEX_PORT_ENABLE_HI: current = enable_high;
      INDEX_START_THRESHOLD: current = REGISTER_WIDTH'(threshold);
      INDEX_DROPPED_WORDS: current = dropped_count;
      INDEX_REFUSED_CELLS: current = refused_count;
      INDEX_ERROR_CELLS: current = error_count;
      default: known = 1'b0;
    endcase
  end

  assign error = ~(is_read | is_write) | ~known | (is_write & read_only) | (is_write & index == INDEX_START_THRESHOLD & ~threshold_valid);

  // register writes
  assign write_enable_lo = is_write & index == INDEX_PORT_ENABLE_LO;
  assign write_enable_hi = is_write & index == INDEX_PORT_ENABLE_HI;
  assign write_threshold = is_write & index == INDEX_START_THRESHOLD & threshold_valid;
  assign clear_dropped = is_write & index == INDEX_DROPPED_WORDS;
  assign clear_refused = is_write & index == INDEX_REFUSED_CELLS;
  assign clear_errors = is_write & index == INDEX_ERROR_CELLS;

  // counters read back as zero after their clear
  assign written = index >= INDEX_DROPPED_WORDS ? '0 : value;
  assign response_data = error ? '0 : is_write ? written : current;

  // response register, zero while empty
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_out_valid <= 1'b0;
      cfg_out_data <= '0;
    end else if (execute) begin
      cfg_out_valid <= 1'b1;
      cfg_out_data <= {opcode, error, 5'b0, index, response_data};
    end else if (cfg_out_ready) begin
      cfg_out_valid <= 1'b0;
      cfg_out_data <= '0;
    end
  end

  // port enables and threshold
  always_comb begin
    port_enable_next = port_enable;
    if (execute & write_enable_lo) begin
      port_enable_next[15:0] = value;
    end
    if (execute & write_enable_hi) begin
      port_enable_next[31:16] = value;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      port_enable <= '1;
      threshold <= OCCUPANCY_WIDTH'(STAGING_DEPTH);
    end else begin
      port_enable <= port_enable_next;
      if (execute & write_threshold) begin
        threshold <= OCCUPANCY_WIDTH'(value);
      end
    end
  end

  // error counters
  // Events are counted per group of eight ports in their own cycle and summed
  // into a pending increment at the next edge, because the whole count and the
  // 16-bit add do not fit one cycle. The count is base plus pending, which is
  // also the next base, so an event decided in cycle n shows from edge n + 2.
  // A clear zeroes both, which drops the increment landing at the same edge.
  always_ff @(posedge clk) begin
    if (rst) begin
      dropped_groups <= '0;
      refused_groups <= '0;
      error_groups <= '0;
    end else begin
      dropped_groups <= count_groups(dropped_words);
      refused_groups <= count_groups(refused_cells);
      error_groups <= count_groups(error_cells);
    end
  end

  assign dropped_count = saturating_add(dropped_base, dropped_pending);
  assign refused_count = saturating_add(refused_base, refused_pending);
  assign error_count = saturating_add(error_base, error_pending);

  always_ff @(posedge clk) begin
    if (rst || (execute && clear_dropped)) begin
      dropped_pending <= '0;
      dropped_base <= '0;
    end else begin
      dropped_pending <= sum_groups(dropped_groups);
      dropped_base <= dropped_count;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || (execute && clear_refused)) begin
      refused_pending <= '0;
      refused_base <= '0;
    end else begin
      refused_pending <= sum_groups(refused_groups);
      refused_base <= refused_count;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || (execute && clear_errors)) begin
      error_pending <= '0;
      error_base <= '0;
    end else begin
      error_pending <= sum_groups(error_groups);
      error_base <= error_count;
    end
  end

endmodule

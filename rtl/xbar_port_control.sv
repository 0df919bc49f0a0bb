module xbar_port_control
  import xbar_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic [PHASE_WIDTH-1:0]     phase,
  input  logic [OCCUPANCY_WIDTH-1:0] threshold,
  input  logic                       word_valid,
  input  logic                       word_sop,
  input  logic [ADDR_WIDTH-1:0]      word_addr,
  input  logic                       write,
  input  logic                       enable_next,
  output logic                       start_ready,
  output logic                       continue_ready,
  output logic                       read,
  output logic [ADDR_WIDTH-1:0]      read_addr,
  output logic                       cell_end,
  output logic [PHASE_WIDTH-1:0]     cell_bank,
  output logic                       cell_error
);

  // cell state
  // count belongs to the open cell, or to the waiting cell once that is closed.
  logic                       waiting;
  logic                       cell_open;
  logic [COUNT_WIDTH-1:0]     count;
  logic [ADDR_WIDTH-1:0]      waiting_addr;
  logic [OCCUPANCY_WIDTH-1:0] unread;
  logic                       active_error;

  logic                       active;
  logic                       open_active;
  logic                       sop;
  logic                       accept_sop;
  logic                       accept_word;
  logic                       word_to_active;
  logic                       cut;
  logic                       underrun;
  logic                       open_kept;
  logic                       last_word;
  logic                       open_after;
  logic [COUNT_WIDTH-1:0]     count_after;
  logic                       threshold_reached;
  logic                       waiting_closed;
  logic [OCCUPANCY_WIDTH:0]   waiting_count;
  logic                       waiting_start;
  logic                       start_now;

  logic                       waiting_next;
  logic                       open_next;
  logic [COUNT_WIDTH-1:0]     count_next;
  logic [OCCUPANCY_WIDTH-1:0] unread_next;
  logic                       read_next;
  logic                       error_next;

  // active is derived rather than stored, because read is registered as
  // unread != 0 and an active cell with nothing unread is always the open cell.
  assign active = read | (cell_open & ~waiting);
  assign open_active = cell_open & ~waiting;

  assign sop = word_valid & word_sop;
  assign accept_sop = write & word_sop;
  assign accept_word = write & ~word_sop;
  assign word_to_active = accept_word & ~waiting;


  // cut and end of the active cell
  assign cut = sop & cell_open;
  assign underrun = open_active & ~read & ~sop;
  assign cell_end = (active & (~open_active | sop) & unread <= 1) | underrun;
  assign cell_error = active_error | (open_active & (cut | underrun));

  // continuation word
  // No room check is made, because occupancy less this cycle's read never
  // reaches D. A port without a read has either no active cell and a waiting
  // cell below T, or an open active cell and nothing staged.
  assign open_kept = cell_open & ~sop & ~underrun;
  assign last_word = accept_word & count == COUNT_WIDTH'(CELL_WORDS - 1);
  assign open_after = open_kept & ~last_word;
  assign count_after = count + COUNT_WIDTH'(accept_word);

  // start
  // A waiting cell holds at most D words. Only a start of cell can close it,
  // which always leaves it with an error, and its count fits the threshold's width.
  assign waiting_closed = ~cell_open | sop;
  assign waiting_count = {1'b0, count[OCCUPANCY_WIDTH-1:0]};
  assign threshold_reached = waiting_count >= {1'b0, threshold} || (accept_word && waiting_count + 1'b1 >= {1'b0, threshold});
  assign waiting_start = waiting & (~active | cell_end) & (waiting_closed | threshold_reached);
  assign start_now = accept_sop & threshold == 1 & ~waiting & (~active | cell_end);

  // next state
  assign waiting_next = accept_sop ? ~start_now : waiting & ~waiting_start;
  assign open_next = accept_sop | open_after;
  assign count_next = accept_sop ? COUNT_WIDTH'(1) : count_after;

  always_comb begin
    if (waiting_start) begin
      unread_next = OCCUPANCY_WIDTH'(count_after);
    end else if (start_now) begin
      unread_next = OCCUPANCY_WIDTH'(1);
    end else if (cell_end) begin
      unread_next = '0;
    end else begin
      unread_next = unread - OCCUPANCY_WIDTH'(read) + OCCUPANCY_WIDTH'(word_to_active);
    end
  end

  always_comb begin
    if (waiting_start) begin
      error_next = waiting_closed;
    end else if (start_now) begin
      error_next = 1'b0;
    end else begin
      error_next = cell_error;
    end
  end

  // same as unread_next != 0, without waiting for the unread multiplexer
  assign read_next = waiting_start | start_now | unread > 1 | word_to_active;

  // state registers
  // start_ready and continue_ready are registered from the next state, so that
  // ctl_write is one gate from registers when it leaves for the spine.
  always_ff @(posedge clk) begin
    if (rst) begin
      start_ready <= 1'b1;
      continue_ready <= 1'b0;
      waiting <= 1'b0;
      cell_open <= 1'b0;
      count <= '0;
      unread <= '0;
      read <= 1'b0;
      active_error <= 1'b0;
    end else begin
      start_ready <= enable_next & (~waiting_next | unread_next <= 1);
      continue_ready <= open_next & (waiting_next | read_next);
      waiting <= waiting_next;
      cell_open <= open_next;
      count <= count_next;
      unread <= unread_next;
      read <= read_next;
      active_error <= error_next;
    end
  end

  // addresses and first bank
  always_ff @(posedge clk) begin
    if (accept_sop) begin
      waiting_addr <= word_addr;
    end
    if (waiting_start) begin
      read_addr <= waiting_addr;
    end else if (start_now) begin
      read_addr <= word_addr;
    end
    if (waiting_start | start_now) begin
      cell_bank <= PHASE_WIDTH'(PORT + 1) + phase;
    end
  end

endmodule

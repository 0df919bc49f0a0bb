Interface
=========

This chapter defines what is seen at the ports and registers of xbar_top, cycle by cycle, in release 1.2. The changes of releases 1.4 and 1.6.1 are marked where they apply. It is the contract for the testbench and its reference model. The tile's ports are internal and are defined in the specification.

Conventions
-----------

All ports are synchronous to ``clk`` except ``rst_n``, ``scan_clk`` and the test pins. Edge *n* is the *n*-th rising edge of ``clk`` and cycle *n* is the interval that it begins. An input is sampled at an edge. An output driven in cycle *n* comes from a register that was loaded at edge *n*.

Parameters used below:

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Meaning
   * - P
     - 32
     - ports and banks
   * - D
     - 11
     - staging words per port (``STAGING_DEPTH`` in ``xbar_pkg``)
   * - A
     - 14
     - buffer address bits

Ports
-----

Buses are packed vectors. Lane-major order puts byte lane L of port or bank p at bits ``((L * 32) + p) * 8 + 7`` down to ``((L * 32) + p) * 8``. Byte lane L of a 64-bit word is its bits 8L + 7 to 8L. Per-port fields are packed by port: the address of port p is ``rx_addr[p * 14 +: 14]`` and the first bank of port p is ``done_bank[p * 5 +: 5]``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - core clock, 1.0625 GHz
   * - ``rst_n``
     - in
     - 1
     - reset, asynchronous, active low
   * - ``rx_valid``
     - in
     - 32
     - port p delivers a word in this cycle
   * - ``rx_sop``
     - in
     - 32
     - the word of port p is the first word of a cell
   * - ``rx_addr``
     - in
     - 448
     - buffer address of the cell, read with the word that has ``rx_sop`` set
   * - ``rx_data``
     - in
     - 2048
     - one 64-bit word per port, lane-major
   * - ``bank_we``
     - out
     - 32
     - bank b is written in this cycle
   * - ``bank_addr``
     - out
     - 448
     - write address of bank b, zero when ``bank_we[b]`` is low
   * - ``bank_data``
     - out
     - 2048
     - write data of bank b, lane-major, zero when ``bank_we[b]`` is low
   * - ``done_valid``
     - out
     - 32
     - a cell of port p has ended
   * - ``done_bank``
     - out
     - 160
     - the bank that received the cell's first word, zero when ``done_valid[p]`` is low
   * - ``done_error``
     - out
     - 32
     - the cell was cut or underran, zero when ``done_valid[p]`` is low
   * - ``cfg_in_valid``
     - in
     - 1
     - a configuration request is offered
   * - ``cfg_in_ready``
     - out
     - 1
     - the block takes a request at the next edge
   * - ``cfg_in_data``
     - in
     - 32
     - request word
   * - ``cfg_out_valid``
     - out
     - 1
     - a response is offered
   * - ``cfg_out_ready``
     - in
     - 1
     - the receiver takes the response at the next edge
   * - ``cfg_out_data``
     - out
     - 32
     - response word, zero when ``cfg_out_valid`` is low
   * - ``scan_clk``
     - in
     - 1
     - scan shift clock, 100 MHz, used only with ``scan_mode`` high
   * - ``scan_mode``
     - in
     - 1
     - selects ``scan_clk`` as the core clock; low in functional operation
   * - ``scan_enable``
     - in
     - 1
     - shift enable of every scan flop and clock gate; low in functional operation
   * - ``scan_in``
     - in
     - 36
     - chain inputs; chains 0 to 3 belong to the top, 4L + 4 to 4L + 7 to tile L
   * - ``scan_out``
     - out
     - 36
     - chain outputs, in the same order; carry chain data only while ``scan_enable`` is high, and are not to be sampled in functional operation

Every output comes straight from a register. Every input except the clocks, the test pins, ``cfg_in_valid`` and ``cfg_out_ready`` is registered before any decision is taken on it. ``cfg_in_valid`` is combined only with ``cfg_in_ready`` to decide whether a request is taken at the next edge, and ``cfg_out_ready`` acts only on the response register.

Write path
----------

Every port has its own cell state, which the rules below change once per cycle. A cell is a sequence of up to 32 words that begins with a word with ``rx_sop`` set. Its words are counted from 0.

The state of port p is:

.. list-table::
   :header-rows: 1

   * - State
     - Meaning
   * - open cell
     - the cell that can still take words, with its count of accepted words. There is at most one.
   * - waiting cell
     - an accepted cell that has not started, with its address, its count of accepted words and its error flag. There is at most one. It is either the open cell or closed.
   * - active cell
     - the started cell that owns the port's slot, with its address, its number of accepted words not yet read (unread), its first bank and its error flag. It is either the open cell or closed.
   * - occupancy
     - unread words of the active cell plus the words of the waiting cell, 0 to D

A word of port p is sampled at edge n (``rx_valid[p]`` high) and decided in cycle n. In cycle n the following is evaluated in this order, from the state at the start of cycle n and the word sampled at edge n. The state changes at edge n + 1.

1. **Read.** A read is issued (``ctl_read[p]`` internally) when the port has an active cell and its unread count is not zero. Each read takes the oldest unread word.
2. **Cut.** A word with ``rx_sop`` set closes the open cell, if there is one. A closed cell that had fewer than 32 words is marked cut, which sets its error flag.
3. **Active end.** The active cell ends in cycle n when it is closed (after step 2) and its unread count is at most one, so that the read of step 1 is its last or there is none left. It also ends, as an underrun, when it is still open after step 2 and its unread count is zero: it is closed and its error flag is set. The slot is free in cycle n when there is no active cell or the active cell ends.
4. **Room.** Staging always has room for the word of this cycle, because the occupancy never exceeds the largest T in force, which is at most D (see below).
5. **Continuation word** (``rx_sop`` low). It is accepted when there is an open cell after step 3. An accepted word adds one to the open cell's count, and the cell closes when the count reaches 32. Without an open cell the word is a stray word and is refused.
6. **Start of the waiting cell.** An existing waiting cell starts in cycle n when the slot is free and either it is closed (after step 2) or its count, including a word accepted in step 5, is at least the start threshold T.
7. **Start of cell** (``rx_sop`` high). The new cell is accepted when the port is enabled and there is no waiting cell or the waiting cell starts in step 6. It then becomes the open cell and the waiting cell, with a count of one, the address sampled with it and a clear error flag. It starts at once when T is one, there was no waiting cell and the slot is free. Otherwise the start of cell and every later word of that cell are refused.
8. **Start.** A cell that starts in cycle n becomes the active cell at edge n + 1. Its unread count is its accepted words, and its first read is issued in cycle n + 1. Its first bank is (p + t) mod 32, where t is the phase of cycle n + 1.
9. **Occupancy.** The occupancy at edge n + 1 is the occupancy in cycle n, minus the read of step 1, plus one for an accepted word.

An accepted word is written into staging and will be read exactly once. A refused word is dropped and counted. The number of reads of every cell equals its number of accepted words. The banks of a cell's missing words are not written.

The occupancy is bounded by T. A waiting cell grows only until its count reaches T, and then starts in the same cycle if the slot is free. While the slot is busy the active cell reads one word in every cycle, so the occupancy cannot grow, and a waiting cell that is ready when the active cell issues its last read starts in that cycle, so the reads go on without a gap. Staging therefore never overflows, and no word is refused for lack of room.

At most D - 1 idle cycles may occur inside a cell. At T = D this guarantees that no started cell underruns. A cell of fewer than 32 words waits until a start of cell cuts it, so an upstream that ends a short cell without starting another leaves it waiting.

Bank writes
-----------

The phase t is a 5-bit counter that is zero in the last cycle of reset and increases by one every cycle. A read issued for port p in cycle c, with phase t in cycle c, writes bank b = (p + t) mod 32 in cycle c + 4:

- ``bank_we[b]`` is high,
- ``bank_addr[b * 14 +: 14]`` is the address of the cell,
- byte lane L of ``bank_data`` for bank b carries byte lane L of the word.

Word j of a cell therefore goes to bank (first bank + j) mod 32. In a cycle in which no port writes bank b, ``bank_we[b]``, its address and its data are zero. With every port sending cells back to back, every bank is written in every cycle.

A cell whose start is decided in cycle n has its first word at the bank pins in cycle n + 5. This is 4 cycles after its start register is set, against a limit of 6.

Cell done
---------

A cell ends in the cycle of its last read, or in the cycle in which it ends without a read (an underrun, or a cut with no unread word). In the next cycle ``done_valid[p]`` is high for one cycle, with the cell's first bank on ``done_bank`` and ``done_error[p]`` set when the cell was cut or underran. A cell's last word reaches its bank 3 cycles after its ``done_valid``, so the queue manager must not read the cell from the buffer earlier than that.

Every accepted start of cell gets exactly one cell done, unless reset acts first (see Reset), and a refused start of cell gets none.

Configuration
-------------

Requests and responses are single 32-bit words, so the parser keeps no state between words.

.. list-table:: Request word
   :header-rows: 1

   * - Bits
     - Field
     - Values
   * - 31:30
     - opcode
     - 1 read, 2 write; 0 and 3 are invalid
   * - 29:24
     - reserved
     - ignored
   * - 23:16
     - register index
     -
   * - 15:0
     - write data
     - ignored by a read

.. list-table:: Response word
   :header-rows: 1

   * - Bits
     - Field
     - Values
   * - 31:30
     - opcode
     - the request's opcode
   * - 29
     - error
     - invalid opcode, unknown index, write to a read-only register or an out-of-range threshold
   * - 28:24
     - reserved
     - zero
   * - 23:16
     - register index
     - the request's index
   * - 15:0
     - data
     - a read returns the register's value, a write returns the register's value after the write, a write to a counter and an error return zero

.. list-table:: Registers
   :header-rows: 1

   * - Index
     - Name
     - Access
     - Reset
     - Description
   * - 0x00
     - ``ID``
     - read
     - 0x5800 + 16R + D
     - identification, revision R and staging depth, see below
   * - 0x01
     - ``PORT_ENABLE_LO``
     - read, write
     - 0xFFFF
     - bit i enables port i
   * - 0x02
     - ``PORT_ENABLE_HI``
     - read, write
     - 0xFFFF
     - bit i enables port 16 + i
   * - 0x03
     - ``START_THRESHOLD``
     - read, write
     - D
     - T, from 1 to D. A write of any other value is refused with an error and leaves T unchanged.
   * - 0x04
     - ``DROPPED_WORDS``
     - read clears, write clears
     - 0
     - refused words of all ports, saturating at 0xFFFF
   * - 0x05
     - ``REFUSED_CELLS``
     - read clears, write clears
     - 0
     - refused starts of cell of all ports, saturating at 0xFFFF
   * - 0x06
     - ``ERROR_CELLS``
     - read clears, write clears
     - 0
     - cells that ended with the error flag, saturating at 0xFFFF

Any other index returns an error.

.. list-table:: Identification register
   :header-rows: 1

   * - Bits
     - Field
     - Value
   * - 15:8
     - identification
     - 0x58
   * - 7:4
     - revision R
     - 0 in releases 1.1 to 1.3.1, 1 in release 1.4
   * - 3:0
     - staging depth
     - D

The staging depth fits bits 3:0, so bits 7:4 read zero in every release before 1.4 and can hold the revision. Releases 1.1 to 1.3.1 all read revision 0 (0x580B) and cannot be told apart at the registers. Release 1.4 reads revision 1 (0x581B). In the layout of release 1.4 the revision is set by a spare AO22 cell in the input logic of bit 4 of the response register, which adds the identification read to that bit. A later metal change can step the revision by rewiring that spare or another unused one, with no change to the base layers.

**Handshakes.** A request is taken at an edge at which ``cfg_in_valid`` and ``cfg_in_ready`` are both high. ``cfg_in_valid`` may fall, and ``cfg_in_data`` may change, in any cycle before the request is taken. It is held in a request register until the first edge before which the response register was empty for a cycle. At that edge the request is executed and its response is loaded. ``cfg_out_ready`` acts only on the response register, so a response taken at edge n lets the next request execute at edge n + 1. From edge E + 4 (see Reset) until reset acts again, ``cfg_in_ready`` is high in a cycle exactly when the request register is empty in that cycle. In release 1.4 it is also low in cycle A + 3, whose closing edge resets the request register. A request taken at edge n fills the register in cycle n, so ``cfg_in_ready`` is low in that cycle and the block takes at most one request every two cycles. While a response waits with ``cfg_out_ready`` low, the block takes one more request into the request register and no further one until that request has executed. No request or response is lost under back-pressure. A response is held, unchanged, until it is taken at an edge at which ``cfg_out_valid`` and ``cfg_out_ready`` are both high.

**When a request acts.** A write takes effect at the edge that loads its response. A read returns the value that the register held in the cycle before that edge. A new port enable applies to a start of cell decided in the cycle that begins at that edge or later. A new threshold applies from that cycle, and a waiting cell is compared with it in every cycle, so lowering T below a waiting cell's count starts it as soon as the slot is free.

**Counters.** An event decided in cycle n (a refused word, a refused start of cell, or a cell that ends with the error flag) is added to its counter at edge n + 2. All ports' events of one cycle are added together, and the count saturates at 0xFFFF. A read or a write of a counter clears it at the edge that loads its response. At that edge the counter is loaded with the increment that lands there, not with zero. A read returns the count before that edge, so it does not include that increment, and a write returns zero. Successive reads therefore add up to every event, with none lost and none counted twice, as long as the count does not saturate between them. A request with an invalid opcode clears nothing.

Up to 32 events of one counter can be decided in one cycle, one for each port, for example in ``DROPPED_WORDS`` with every port disabled and sending a word in every cycle. Reads of a counter whose responses are loaded at most 2,047 cycles apart therefore lose nothing, because 2,047 x 32 is 65,504. At 32 events a cycle, 2,048 cycles give 65,536, which saturates. A response of 0xFFFF means that at least 65,535 events occurred and that an unknown number of them, possibly none, were lost.

**Release 1.1.** Release 1.2 is a functional change of release 1.1 that affects only the counters. In release 1.1 a read did not clear a counter, and a write cleared it to zero and lost the increment that landed at its edge. The identification register has the same value in both releases, so the release is not visible at the registers, and firmware must know it from the chip's revision. From release 1.4 on, the revision field of the identification register names the release.

On release 1.2, firmware must not follow the read of a counter with a clearing write. Every read of a counter clears it, so the count returned to a debug read is missing from the statistics, and a repeated read returns only the events since the read before it. Firmware written for release 1.1 that reads a counter at edge R and clears it with a write at edge W loses, on release 1.2, the increments that land at edges R to W - 1, which are the events decided in cycles R - 2 to W - 3. This is what it lost on release 1.1 less the increment that lands at edge W. W is at least R + 2, so the events of at least two cycles are lost.

Order where requests meet
-------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - counter read and an increment at the same edge
     - the read returns the count without that increment, and the counter holds exactly that increment after the edge, so the next read includes it
   * - counter write and an increment at the same edge
     - the write returns zero, and the counter holds exactly that increment after the edge
   * - two counter reads at edges R and S
     - the second read returns the sum of the increments that land at edges R to S - 1, which are the events decided in cycles R - 2 to S - 3, saturated at 0xFFFF. S is at least R + 2.
   * - counter read while the count is saturated
     - the read returns 0xFFFF, and the counter restarts from the increment that lands at its edge. Increments that land while the count is at 0xFFFF, and the part of an increment that would pass it, are lost and appear in no read.
   * - counter read and reset
     - reset wins. The counters and the response register are zero from edge A + 4 (see Reset). A read gets its response only if the response is loaded before edge A + 4 and taken at that edge at the latest, and every count not yet returned is lost.
   * - request offered while reset comes
     - in release 1.4 no request is taken at an edge where reset acts. A request offered from A + 4 on waits and is taken at E + 5, and one taken at A + 3 is lost with no response (see Reset). In releases 1.1 to 1.3.1 a request taken at A + 4 is lost as well.
   * - counter read with its response held by ``cfg_out_ready`` low
     - the counter is cleared at the edge that loads the response, not when the response is taken, so events that land while the response waits count toward the next read. A read still held in the request register behind another response has cleared nothing yet.
   * - enable write against a start of cell
     - the start of cell sees the enable held in its decision cycle. The enable is sampled only at start of cell, so disabling a port does not stop its open cell.
   * - threshold write against a waiting cell
     - the cell starts in the first cycle in which its count is at least the new T and the slot is free
   * - start of cell in the cycle of a start decision
     - the waiting cell starts and the new cell is accepted as the next waiting cell. It cannot start in that cycle.
   * - start of cell while a cut cell waits for the slot
     - the new start of cell and its words are refused and counted, and the cut cell keeps its address and count
   * - response back-pressure
     - the response is held, the next request stays in the request register, and ``cfg_in_ready`` stays low until that request executes, at the edge after the response is taken
   * - two requests back to back
     - executed in order, one every two cycles at the most
   * - read and write of one register
     - executed in request order

Error cases
-----------

.. list-table::
   :header-rows: 1

   * - Case
     - Detected
     - Outcome
   * - cut cell
     - a start of cell arrives while a cell is open with fewer than 32 words
     - the cut cell keeps its accepted words, starts as soon as the slot is free, writes only those words and reports done with error. The banks of its missing words are not written.
   * - stray word
     - a continuation word with no open cell, including words after the 32nd
     - refused and counted in ``DROPPED_WORDS``
   * - disabled port
     - a start of cell on a port whose enable is low
     - the start of cell and its words are refused and counted. No cell done.
   * - underrun
     - an open active cell has no unread word when its next read is due
     - the cell ends without that read and reports done with error. Its later words are stray words.
   * - refused start of cell
     - disabled port, or a cut cell still waiting
     - counted in ``REFUSED_CELLS`` and ``DROPPED_WORDS``. No cell done.

Every accepted start of cell leads to one cell done, one read for each accepted word, and nothing else, unless reset acts first (see Reset), so the staging pointers of the eight tiles and the top stay in step after every error.

Reset
-----

``rst_n`` is synchronized by two flops and reaches every register of the top and the tiles through two further registers, so all of them see the same reset cycle. Let A be the first edge that samples ``rst_n`` low. Reset acts at edge A + 4. From that edge ``done_valid``, ``done_bank``, ``done_error``, ``cfg_in_ready`` and ``cfg_out_valid`` are low, all cell state, counters and configuration registers hold their reset values, and nothing is accepted on any port. The writes of reads issued before cycle A + 3 still reach the bank pins in cycles A + 4 to A + 6, so every cell reported done is written in full. From edge A + 7 ``bank_we``, ``bank_addr`` and ``bank_data`` are zero. A cell not yet reported done when reset acts is lost and gets no cell done. This is the behaviour from release 1.6.1, whereas releases 1.1 to 1.6 hold ``bank_we`` and ``bank_addr`` low from edge A + 4 and lose those writes, so that a cell reported done in cycle A + 1, A + 2 or A + 3 lacks its last 1, 2 or 3 words in the buffer.

Let E be the first edge that samples ``rst_n`` high again. Edge E + 3 is the last at which reset acts, so cycle E + 3 is the last cycle of reset, in which the phase is zero. Words sampled at edges A + 4 to E + 3 are discarded by the input registers, which hold their reset values, so they raise no event and are counted nowhere. The first word that can be accepted is the one sampled at edge E + 4. ``cfg_in_ready`` rises at edge E + 4, unless ``rst_n`` is sampled low again at edge E + 1, so the first request can be taken at edge E + 5. The counters count only events decided in cycle E + 4 or later, so the first counter read after reset, answered at edge S, returns the events decided in cycles E + 4 to S - 3. The earliest such read is answered at edge E + 6 and returns zero.

``rst_n`` must be low for at least 8 ``clk`` cycles: 2 for the synchronizer, 2 for the distribution registers, 1 to reset the control registers and 3 for zeros to reach the bank outputs through the address rotator and the tiles' data pipeline. ``clk`` must run throughout.

A request taken before reset acts gets its response only if the response is loaded before edge A + 4, and a response that is still waiting at that edge is discarded. In releases 1.1 to 1.3.1 a request taken at edge A + 4 itself, with ``cfg_in_ready`` high in cycle A + 3 and ``cfg_in_valid`` high, is lost and gets no response, because reset empties the request register at that edge.

**Release 1.4.** ``cfg_in_ready`` is low in every cycle whose closing edge resets the request register, so no request is taken at an edge where reset acts. The register that loads ``cfg_in_ready`` also takes the distribution register of the top (``top_reset``), which is high one cycle before the local reset register. The table gives the configuration input edge by edge, for a request offered with ``cfg_in_valid`` high in the cycle before the edge and the request register empty.

.. list-table:: Configuration input around reset
   :header-rows: 1

   * - Edge
     - ``cfg_in_ready`` in the cycle before
     - Release 1.4
     - Releases 1.1 to 1.3.1
   * - A + 2
     - high
     - taken, executed at A + 3, and answered if the response is taken at A + 4
     - as release 1.4
   * - A + 3
     - high
     - taken, and lost with no response, because its response would load at A + 4
     - as release 1.4
   * - A + 4
     - low in release 1.4, high before
     - not taken. The request waits and is taken at E + 5.
     - taken, and lost with no response
   * - A + 5 to E + 3
     - low
     - not taken
     - as release 1.4
   * - E + 4
     - low
     - not taken. ``cfg_in_ready`` rises at this edge, unless ``rst_n`` is sampled low again at edge E + 1.
     - not taken. ``cfg_in_ready`` rises at this edge.
   * - E + 5
     - high
     - taken, executed at E + 6
     - as release 1.4

In release 1.4 every request taken at the port is therefore held in the request register after its edge, and it gets its response unless reset acts before the response is loaded. A request first offered at any edge from A + 4 to E + 5, or kept offered across reset, is taken at E + 5 and executes at E + 6 on the reset values.

After power-up and after scan shift the outputs are unknown until a reset has acted at edge A + 4, and ``bank_we``, ``bank_addr`` and ``bank_data`` until edge A + 7.

Verification
============

The testbench ``xbar_tb`` (``tb/xbar_tb.sv``) drives ``xbar_top`` and the cycle-level reference model ``xbar_model`` (``model/xbar_model.sv``) with the same inputs and compares every output in every cycle once reset has acted. Both were written from :doc:`interface`, and the bench does not look inside the design. Besides the comparison it checks rules of its own: each accepted start of cell gets one cell done, bank data and addresses are zero when their enable is low, the counters match the words and cells sent, and the first word of each cell reaches its bank within 6 cycles of the model's start decision. The tiles are tested where they stand, through this bench.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Stimulus
     - Covers
   * - ``workload``
     - every port sends back-to-back cells of random data at T = D, and the run prints ``FIGURE bank_write_pct``
     - R1, R2, R9, power activity
   * - ``random``, seeds 1 to 3
     - random traffic with up to D - 1 idle cycles inside cells, random enables and short cells
     - R4, R9
   * - ``random`` seed 4 on ``scan_clk``
     - as above, with ``scan_mode`` high and the core clocked from ``scan_clk`` at 10 ns
     - the clock mux
   * - ``threshold``
     - every T from 1 to D, every word checked
     - R1
   * - ``errors``
     - cut cells, stray words, words after the 32nd, disabled ports, underrun at T < D, staging filled to D, each followed by clean traffic on the same port
     - R4
   * - ``cut_wait``
     - a cut cell waiting for the slot while the next start of cell arrives
     - R15
   * - ``config``
     - every register, out-of-range thresholds, invalid opcodes and indices, a lowered T while a cell waits, counter races, response back-pressure
     - R10
   * - ``reset``, seeds 1 to 3
     - reset of 8 cycles in mid-traffic and in mid-configuration, a word and a request in the first cycle after reset, reset from a random state
     - R5, R11
   * - ``reset_done``, from release 1.6.1
     - a 32-word cell on port 0 whose ``done_valid`` is due 0 to 4 cycles after A, then eight resets in traffic, each followed by a second reset whose A comes 1 to 8 edges after its E, with a cut cell on every port and a request offered between the two
     - cells reported done as reset comes, resets back to back

The twelve runs of the benches up to release 1.6 take about 12 s under Verilator. Sign-off's bench, coverage and mutant checks run them at every landing.

Results
-------

With the RTL of commit 5fce29b and the bench of commit efeebc2, sign-off's bench passed 16 of 16 items at the top and 15 of 15 at the tile, with ``bench_bank_write_pct`` at 100. Coverage reached 100% of lines (234) and branches (94). The mutant check caught 29 of 30 mutants over all modules and 20 of 20 in control logic with the default draw, and 30 of 30 and 19 of 20 with ``--seed 2``.

The same runs pass on the synthesized and the final netlists of both levels, from three random starts and from all ones (sign-off's gatesim, 24 of 24 items at each level, runs tile-6 and top-6). The bench judges no output before the first reset has acted, and sets its own state at time zero in procedural code, since the gate-level runs randomize every variable that a declaration would have initialized.

Release 1.2
-----------

Release 1.2 is a functional ECO on release 1.1 in which a read of a counter clears it as a write does, and a clear keeps the increment that lands at its edge (:doc:`interface`, section Configuration). The model and the bench of release 1.1 stay as they are. ``eco/model.patch`` and ``eco/testbench.patch`` change them, and ``make eco-source`` applies these with the RTL patch to a copy in ``build/eco``, from which the ECO's sign-off configuration (``xbar_top-eco``) makes the same twelve runs.

The model clears a counter on a read or a write of it and loads the increment of that edge, where release 1.1 cleared it to zero, on a write only. The bench adds up every counter read that it takes after a reset, and the totals at the end of a run compare these sums with the words and cells sent. A counter write discards a count that no read returned, so it leaves the totals unchecked until the next reset. The counter race of the ``config`` run expects each read to return the increments since the last read or write of the same counter.

The ``config`` run also holds the directed tests below, one for each counter case of the order table and others on reset and the request handshake. ``counter_read_interval`` and ``config_ready_rule`` are placed elsewhere, as given after the table. Each test places its events and requests at chosen edges and checks the exact values that the counter timing gives, without the model. It prints its name with ``passed`` or ``FAILED``, and a failed test lets the others run before the run fails. Unless the table says otherwise, the events are stray words on ports 24 to 31, starts of cell on ports 16 to 23, which are disabled, and cells of one word at T = 1 on ports 0 to 7, which underrun two cycles after their start of cell. These give increments of ``DROPPED_WORDS``, ``REFUSED_CELLS`` and ``ERROR_CELLS`` at known edges.

.. list-table::
   :header-rows: 1

   * - Test
     - Checks
   * - ``counter_read_increment``
     - for each counter, a read at edge X with 2 events before it and 3 landing at X returns 2, and the next read returns 3
   * - ``counter_write_increment``
     - for each counter, a write at X with 2 events before it, 2 landing at X and 3 at X + 1 returns zero, and the next read returns 5
   * - ``counter_read_back_to_back``
     - for each counter, reads at X and X + 2, as fast as the handshake allows, with events before, at both edges, between and after. They return 6 and 3, and a third read returns the 5 events from X + 2 on.
   * - ``counter_invalid_opcode``
     - for each counter, requests with opcodes 0 and 3 at its index return an error and clear nothing
   * - ``counter_read_backpressure``
     - a read of ``DROPPED_WORDS`` whose response is held for 24 cycles while 4 words and 2 starts of cell are refused in every cycle, with reads of ``REFUSED_CELLS`` and ``DROPPED_WORDS`` waiting behind it. The held read clears the counter at the edge that loads its response, each waiting read executes one edge after the response before it is taken, and it clears nothing until then.
   * - ``counter_read_saturated``
     - every port is disabled and refuses a start of cell in each of 2,050 cycles, and then four ports go on. Reads of ``DROPPED_WORDS`` and ``REFUSED_CELLS`` return 0xFFFF while events still land, and the next reads return exactly the 4 events of each edge since. ``ERROR_CELLS`` is then saturated and read in the same way, at T = 1 with a start of cell on every port in every cycle, each of which cuts the cell before it.
   * - ``counter_read_sum``
     - 3,000 cycles of random events on all three counters and random reads under random back-pressure. The reads add up to the events that the bench sent, and none returns 0xFFFF.
   * - ``counter_read_reset``
     - reset while a read waits in the request register behind a held response, and reset while the response of a read is held. Neither response is seen. The first read after reset is taken at E + 5 and returns 0 with 2 events landing at its edge, and the next two return 3 and 0.
   * - ``counter_reset_traffic``
     - reset is asserted and released with ``rx_valid`` high on every port throughout. Ports 0 to 15 send a start of cell in every cycle, except for a cell of D words on ports 8 to 15 from E + 4, ports 16 to 23 send cells of 32 words, and ports 24 to 31 send stray words. The counters are read at E + 6, E + 8 and E + 10, at E + 20 to E + 24 and at E + 60 to E + 64, in a different order in each of three rounds. The read at E + 6 returns 0, and every other read returns exactly the events decided from E + 4, or from two cycles before the previous read, to three cycles before its own edge. These are the stray words of ports 24 to 31 and of the cells that ports 16 to 23 had open, the starts of cell that ports 8 to 15 refuse from E + 5 + D to E + 2 + 2D while a cut cell waits for the slot, and the cut cells of ports 0 to 15.
   * - ``config_take_at_reset``
     - a request taken at edge A + 4, with ``cfg_in_ready`` high in cycle A + 3, is a read of ``DROPPED_WORDS`` in one round and a write of 0 to ``PORT_ENABLE_LO`` in the other. No response is seen. ``PORT_ENABLE_LO`` reads 0xFFFF at E + 6, a cell on port 0 from E + 4 is accepted, and a read of ``DROPPED_WORDS`` at E + 12 returns 48, the stray words of ports 24 to 31 decided from E + 4 to E + 9.
   * - ``counter_read_interval``
     - every port is disabled and refuses a start of cell in every cycle, so 32 words and 32 starts of cell are counted at every edge. Reads of ``DROPPED_WORDS`` and ``REFUSED_CELLS`` whose responses are loaded 2,047 cycles after the first reads return exactly 0xFFE0, and the next reads, 2,048 cycles later, return 0xFFFF. Reads after the events stop return 32 for every edge from the saturated read's edge on.
   * - ``config_ready_rule``
     - in every cycle from E + 4 until reset acts again, ``cfg_in_ready`` is high exactly when the request register is empty. The bench follows the register at the ports. It fills at an edge that takes a request, empties at the edge that loads a response (``cfg_out_valid`` high and not held from the cycle before) and is empty from A + 4.

``counter_read_interval`` runs at the end of the ``errors`` run, because it takes about 4,100 cycles and the ``config`` run, at 11,892 cycles, would then pass the bench's watchdog of 15,000. ``config_ready_rule`` is checked in every run, which costs no measurable time, and each run prints the number of cycles checked.

Every counter test fails with the configuration unit and the model of release 1.1 under the patched bench. ``config_take_at_reset`` fails there only at its last read of ``DROPPED_WORDS``, because a read of release 1.1 does not clear, and a request taken at A + 4 is lost in both releases. ``config_ready_rule`` holds in both releases. Both were run once with a wrong expectation and failed. One expected the write taken at A + 4 to have acted, and the other expected the request register to empty when its response is taken instead of when it is loaded. With the patched model and the configuration unit of release 1.1, the comparison with the model fails first, in the ``random``, ``cut_wait``, ``config`` and ``reset`` runs.

Sign-off's mutants are drawn at random and seldom land on the lines that the ECO changed, so the faults below plant mutants of exactly those lines into ``build/eco/rtl/xbar_config.sv``. Each is a patch in ``tests/cases`` that the ECO's sign-off configuration expects to fail the bench check. Each was also applied to a copy of ``build/eco`` and the twelve runs were made on it.

.. list-table::
   :header-rows: 1

   * - Patch
     - Mutation
     - Runs that fail
   * - ``eco_counter_read_keeps_count``
     - a read of ``DROPPED_WORDS`` does not clear it
     - ``random``, ``errors``, ``cut_wait``, ``config``, ``reset`` seeds 2 and 3
   * - ``eco_counter_write_keeps_count``
     - a write of ``REFUSED_CELLS`` does not clear it
     - ``config``
   * - ``eco_counter_clear_drops_increment``
     - a clear of ``ERROR_CELLS`` drops the increment at its edge, as in release 1.1
     - ``random``, ``config``, ``reset`` seed 1
   * - ``eco_counter_clear_without_execute``
     - ``REFUSED_CELLS`` is cleared whenever the request register holds a request for it, executed or not
     - ``random``, ``errors``, ``config``
   * - ``eco_counter_clear_wrong_index``
     - an access of ``REFUSED_CELLS`` clears ``ERROR_CELLS``, and an access of ``ERROR_CELLS`` does not
     - every run except ``workload``
   * - ``eco_counter_saturation_lost``
     - ``DROPPED_WORDS`` wraps at 16 bits instead of saturating on the edges without a clear
     - ``config``
   * - ``eco_counter_opcode_inverted``
     - ``REFUSED_CELLS`` is cleared by the invalid opcodes instead of a read or a write
     - ``random``, ``errors``, ``cut_wait``, ``config``, ``reset`` seeds 2 and 3
   * - ``eco_counter_clear_counts_twice``
     - a clear of ``DROPPED_WORDS`` keeps the increment that the read has already returned
     - ``random``, ``errors``, ``config``, ``reset`` seeds 2 and 3

In the last column ``random`` stands for all four ``random`` runs.

In the sign-off of release 1.2 (run eco-4), the bench check of ``xbar_top-eco`` passed 16 of 16 items, with ``bench_bank_write_pct`` at 100 and 14.3 s of simulation over the twelve runs. Coverage reached 100% of lines and branches, the mutant check caught 29 of 30 mutants over all modules and 20 of 20 in control logic, and all eight faults above failed the bench as they must. A mutant run with ``--seed 2`` outside the release caught 30 of 30 and 19 of 20. The survivors are the two that release 1.1 also left, given below, and no mutant of either draw fell on a line that the ECO changed.

The spare top's sign-off configuration (``xbar_top-spare``) plants two faults of its own in the same bench. The comparison with the model sees a change at any output that it compares in the cycle that it happens, so a fault that reaches the checks in ``finish_run`` must change the configuration unit and the model alike. The second fault does, and only ``config_ready_rule`` catches it.

.. list-table::
   :header-rows: 1

   * - Patch
     - Change
     - Caught by
     - Runs that fail
   * - ``bench_missing_bank_write``
     - port 0's bank write enable is dropped whenever the phase counter is 0
     - the comparison with the model, in the cycle of the first missing write
     - all twelve
   * - ``bench_ready_low_while_response_held``
     - ``cfg_in_ready`` stays low while a response is held and the request register is empty, in ``build/eco/rtl/xbar_config.sv`` and ``build/eco/model/xbar_model.sv``
     - ``config_ready_rule`` in ``finish_run``, after the last test of the run
     - all four ``random``, ``config`` and all three ``reset``

The ``workload``, ``threshold``, ``errors`` and ``cut_wait`` runs take every response at once, so the second fault does not show in them. In the ``config`` run every directed test still passes, and the rule fails in 223 of 11,827 cycles. With the return after the checks in ``finish_run`` taken out of a copy of the bench, the eight failing runs print ``BENCH PASS`` after ``BENCH FAIL``, while the first fault still stops every run in the cycle of its first missing write.

The bench of release 1.4 (``eco/metal/testbench.patch``, run by ``make metal-bench`` on the sources of ``make metal-source``) adds three directed tests to the ``config`` run. ``config_revision`` reads the identification register and checks revision 1. ``config_offer_at_reset`` offers a write at each edge from A + 2 to A + 5 after reset is asserted and checks the edge that takes it, its response and the register afterwards. ``config_offer_at_release`` offers a read at each edge from E + 2 to E + 5 and checks ``cfg_in_ready`` in every cycle from A + 2 to E + 5. ``config_ready_rule`` also requires ``cfg_in_ready`` low in cycle A + 3. The test ``config_take_at_reset`` of release 1.2, which expected a request taken at A + 4 to be lost, gives way to ``config_offer_at_reset``, because release 1.4 changes that rule. With the bench of release 1.4 the RTL and model of release 1.2 fail all three new tests and the ready rule. The four planted faults of ``make metal-faults`` (``metal_ready_gate_on_rst``, ``metal_ready_gate_too_early``, ``metal_revision_zero`` and ``metal_revision_wrong_bits``) each fail the bench. The sign-off configuration ``xbar_top-metal`` plants the same four faults and runs the mutants on the sources of release 1.4 (29 of 30 and 20 of 20 caught in run top-metal-2, the survivor being the refused-cell group reset listed below). The reset simulation of the final netlists takes ``--early-ready`` for release 1.4 and then also requires ``cfg_in_ready`` low at edge A + 3. On the top of release 1.3.1 that run fails, with ``cfg_in_ready`` unknown at A + 3 from both starts (``make check-reset-cases``).

Release 1.5 changes no function, and its bench, model and patches are those of release 1.4, which the lock now holds (``tb/xbar_tb.sv``, ``model/xbar_model.sv`` and the model and testbench patches in ``eco/`` and ``eco/metal/``). Its sign-off configurations ``xbar_tile-power`` and ``xbar_top-power`` run the bench on the RTL and on the new final netlists, prove the netlists against the syntheses and the RTL of release 1.4, and plant the four faults of release 1.4 in the top's sources. The power recovery changes only drives, thresholds and hold buffers, so the frozen check also keeps the logic: only sizes and buffers may differ from the start database.

In release 1.6.1 the writes of reads issued before cycle A + 3 still reach the bank pins after reset acts (:doc:`interface`, section Reset). Its model and bench are patches on those of release 1.4, which stay locked. The bench holds at most twelve runs, so ``reset_done`` takes the place of ``random`` with seed 3 in the runs of ``xbar_top-reset``. The model keeps those writes, and the bench adds the ``reset_done`` run and changes its reset checks to match. ``bank_data`` is compared with the model in cycles A + 4 to A + 6 as in every other cycle, bank data must be zero whenever its enable is low, and ``bank_we`` must be low while reset acts only from edge A + 7. Every cell reported done with ``done_error`` low must have its 32 words at its address, the last 3 cycles after its ``done_valid``, in every run. The reset simulation of the final netlists takes a rule of release 1.6.1, which requires ``bank_we`` low and ``bank_addr`` zero from edge A + 7 instead of A + 4. ``bank_data`` and every other output keep their rules.

In ``reset_done`` the cell's ``done_valid`` is due k cycles after A, for k from 0 to 4, and each of its writes and its cell done is expected in its own cycle. For k up to 3 the cell is written in full. For k = 4 its last read, in cycle A + 3, is dropped, so only words 28 to 30 reach the pins in cycles A + 4 to A + 6 and no cell done comes. The run then makes eight pairs of resets in random traffic, the second reset sampled low from edge E + 1 to E + 8 of the first. Behind the first reset every port sends a one-word cell that the next start of cell cuts, so that it is read in cycle E + 6, and a request is offered. The request must be taken at edge E + 5, so ``cfg_in_ready`` must be high in cycle E + 4, except with the second reset at E + 1, where it is taken at the second reset's E + 5.

With the RTL of release 1.4 and the model and bench of release 1.6.1, ``reset_done`` fails in case k = 1 (``cycle 292: bank 1 we 0 addr 0000, model we 1 addr 078d``, word 31 at A + 4), and ``config`` and the three ``reset`` runs fail the same way. With the repaired RTL all twelve runs pass. In sign-off runs dev_reset_function2 and dev_reset_faults2 of ``xbar_top-reset``, made without the configuration's frozen exception list because the patch stage that writes it had not run, the bench passed 16 of 16 items with 12.1 s of simulation, coverage reached 100% of lines (233) and branches (99), the mutant check caught 29 of 30 mutants and 20 of 20 in control logic, and all nine planted faults failed the bench. The survivor is the refused-cell group reset listed below.

The reset simulation of the repaired RTL passes with the rule of release 1.6.1 (``make check-reset-bank``), and ``make check-reset-bank-cases`` fails it on three faults with ``bank_we`` or ``bank_addr`` unknown at edge A + 7. The third fault takes the reset off ``stage_phase``. The bench cannot see it, because the only read that meets the cleared phase is the dropped read of cycle A + 3, and its RTL passes the reset simulation, because the multiplexers pass equal inputs under an unknown select, so that case is synthesized and simulated with the tile's synthesized netlist.

Known weaknesses
----------------

- A mutant that removes the reset of the configuration unit's refused-cell group register survives. It shows only with a reset of one cycle, shorter than the minimum of 8, because no start of cell is refused while reset acts. The bench keeps to the stated minimum.
- A mutant that holds one tile's write strobe high for one port survives. The extra write lands in the next free staging slot, which the next accepted word overwrites, and the occupancy bound keeps it from reaching a word that is still unread. No legal input shows it.
- The bench holds the scan inputs at zero and does not look at ``scan_out``. The chains are checked by the scan shift simulation in ``checks/``.
- A reset shorter than 8 cycles is not specified and not tested.
- Every run starts Verilator with ``+verilator+seed+1``, so the random power-up state of the design is the same in every run.
- In ``finish_run`` of the bench of release 1.1, the check for missing bank writes or cell dones calls ``fail`` and the run then prints ``BENCH PASS`` in the same time step. Such a run still fails sign-off, which rejects a log with ``BENCH FAIL`` in it, but its last line reads as a pass. The frozen bench is left as it is. The bench of releases 1.2 and 1.3 returns from ``finish_run`` after any failure, so a failed run no longer ends with ``BENCH PASS``, and the fault ``bench_ready_low_while_response_held`` above fails there. The check for missing bank writes or cell dones has no planted fault of its own, because every expected write, cell done and first word is checked in the cycle that it falls due, and only an expectation that falls due after the end of the run could reach it.

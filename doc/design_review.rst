Design review
=============

The plan was reviewed before design work by working concrete cases through it, and again later from the requirements and the plan alone. Each finding below gives the failing case, its severity, the fix made to the plan or the reason for none, and the test or run that covers it. Bench runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A start counted on staged words overwrites the ring at T = D. With D = T = 8 and no idle cycles, word 7 is staged at edge 9, the start is set at 10 and word 0 is read at 12, but word 8 is written into slot 0 at edge 10, so every read returns the word eight places later.
     - serious
     - The start is decided in the cycle that accepts the T-th word and set at the next edge. The write path (W0 to W2) and the read path (S0 to S2) are equal, T counts accepted words, and the occupancy is then bounded by T, so staging cannot overflow (the interface, section write path).
     - ``workload`` at T = D and ``threshold`` at every T from 1 to D, every word compared with the model
   * - R2
     - Holding a start until the last read has issued leaves an idle slot. Cell B's T-th word arrives in the cycle of cell A's 32nd read, B starts one cycle late, one bank in 33 goes unwritten (97.0%) and B's word 0 is overwritten.
     - serious
     - A slot is free when it is idle or issues its last read in the current cycle.
     - ``workload``: ``bank_write_pct`` of 100 and an assertion that back-to-back cells on a port start exactly 32 cycles apart
   * - R3
     - A spine register on the control bus breaks the staging balance. On ``ctl_read`` alone it delays every read by one cycle and the ring is overwritten as in R1. On both strobes it needs a second 256-flop alignment register per tile, which limits D to 10.
     - serious
     - The control bus crosses the spine in one cycle with no register. The spare latency cycles are kept for rotator or output stages.
     - placed timing of the control-bus paths from the top region to tile 0 and tile 7, func mode at SS, in the run records of the first and second top placements (+40.7 ps to tile 0 in the second)
   * - R4
     - Short, cut or dropped cells leave the tile pointers out of step until reset. A cell cut after 20 words that still issues 32 reads writes 12 words of the next cell into its own banks.
     - serious
     - One invariant: as many reads as accepted words over every cell. A cut cell reads only its accepted words and leaves its missing banks unwritten, a cut cell under T starts at once, stray words are dropped and counted, the enable is sampled at start of cell, and every accepted start of cell gets one cell done.
     - ``errors``: each error case followed by clean traffic on the same port, checked word by word
   * - R5
     - Two-word configuration packets lose alignment after a reset of the block alone. The master's data word is decoded as a request.
     - serious
     - Every request and response is a single word. A request taken before reset acts may get no response, as stated in the interface.
     - ``reset_config``: reset in mid-configuration and a request in the first cycle after reset ends
   * - R6
     - Shift-mode insertion exceeds 600 ps with the clock mux in the southwest corner, because ``scan_clk`` enters on the east edge and would run the row's length twice.
     - serious
     - The clock mux sits at the middle of the row, with ``clk`` and ``scan_clk`` each about 350 um away. Insertion and skew are measured in each mode from that mode's clock pin.
     - flat timing script, insertion and skew in func and shift: run top-6 gives 557.7 ps and 55.0 ps in func and 604.0 ps and 55.0 ps in shift at SS, the shift figure over the limit since the mux moved beside the trunk's root (open)
   * - R7
     - 20 um bump landings on M9 break the 2 um maximum width, and with rows at y = 25 and 75 um the upper row falls off an outline under 85 um high.
     - serious
     - Each footprint is filled with parallel M9 straps of at most 2 um, feed points lie on those straps, and the rows lie at y = H/2 - 25 and H/2 + 25.
     - the feed points generated from the final top into signoff/xbar_top.bumps.toml (30 bumps with the east column landed on the straps over the outline, 207 points); DRC of the top in sign-off passes (run top-6)
   * - R8
     - The locked cell ceilings are twice the estimates, so the size check allows three times them.
     - serious
     - None. The ceiling stays at twice the estimate because synthesis settings alone move the count by half and the estimate was not measured. The planned size is corrected after the first synthesis.
     - cell counts of the first synthesis of each level, in the run records
   * - R9
     - The ``ctl_phase`` definition and the pipeline table disagreed by one cycle, which pairs each bank's data with a neighbouring port's address.
     - minor
     - ``ctl_phase`` is the bank-pin phase of the words requested on ``ctl_read`` in the same cycle, and the address diagonal takes its phase at the same depth.
     - every bench run's comparison of ``bank_addr`` and ``bank_data``
   * - R10
     - Threshold values outside 1 to D, and a threshold lowered while a cell waits, were undefined.
     - minor
     - Such writes are refused with an error response, and a waiting cell is compared with T in every cycle.
     - ``config``: writes of 0, D + 1 and 15, and T lowered while a cell waits
   * - R11
     - Outputs keep working values until the synchronized reset arrives, and are unknown after power-up and shift.
     - minor
     - The interface gives the assertion and release latency in clock cycles and the minimum reset length.
     - ``reset_traffic`` and ``reset_config``, and the four-state reset simulation on the final netlists of run top-6 (RESET SIM PASS from unknown and random inputs)
   * - R12
     - Flop counts left out the 4-bit pointers above D = 8 and the front end's word counters.
     - minor
     - Recounted, so D is at most 11 with a 5% scan margin.
     - flops per level at the first synthesis, and chain lengths after stitching
   * - R13
     - Func-mode insertion had no margin with the kit's default clock cells, and the staging clock gates add about 60 ps to gated leaves.
     - minor
     - An insertion budget per segment, an M6 trunk with a wide rule and repeaters, low-Vt clock buffers where needed, and gated leaves balanced against ungated ones.
     - clock tree reports of both levels and the flat timing script (run top-6: estimate and extraction within 12 ps at the tiles' pins, insertion within 600 ps except 604.0 ps at SS shift, setup missed by 3.0 ps on the control bus, see the third back-end record)
   * - R14
     - The tile's limits allowed supply straps above M6, where the top's M7 straps run.
     - minor
     - The tile's top supply layer is M6.
     - the tile's routing check in sign-off (run tile-5, passed)
   * - R15
     - One pending record per port loses the address, length and cell done of a cut cell. With D = T = 8, cell A in cycles 0 to 31, cell B starting at 32 with 3 words and cell C starting at 35, B must start at once but the slot is busy until 39. C's address overwrites B's, and B's words go to C's address.
     - serious
     - ``rx_addr`` is registered ahead of the waiting cell's address, which is loaded only when a start of cell is accepted. A waiting cell keeps its own address and count until it starts. While a cut cell still waits for the slot, a new start of cell and its words are refused and counted.
     - ``cut_wait``: the case above, with B's first bank, error flag and address checked and C refused
   * - R16
     - Port budgets had no stated clock reference. Counted from the clock pin, ``bank_data`` would be launched about 54 ps too late, and budgets met against a latency chosen after clock tree synthesis would not bind the neighbours.
     - serious
     - The budgets count from the mean clock arrival at the block's registers, which is the block's clock reference. The specification states its target (450 ps at SS), chip integration aligns the neighbours' clocks to it, and the measured arrival at SS and FF is handed over with the views.
     - sign-off's port timing and clock-arrival check, and the flat timing script's mean arrival per corner (run top-6: 495.5 ps at SS, 402.6 ps at TT and 354.4 ps at FF, midway between early and late, against the target of 450 ps at SS)

Counters that clear on read
---------------------------

Release 1.2 changes the three error counters so that a read clears them (see :doc:`interface`, section Configuration). The change was reviewed from the requirements, the interface chapter and the RTL change alone, with the configuration unit simulated by itself against a model written from the interface text (six seeds of about 122,000 cycles, with saturation, resets, back-pressure and back-to-back requests). No fault was found in the RTL change. The findings concern the interface chapter and what firmware must know.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Firmware cannot tell release 1.1 from 1.2. With one refused word every 100 cycles and a read every 1,000 cycles, 1.2 returns 10, 10, 10 and 1.1 returns 10, 20, 30, and the identification register reads 0x580B in both.
     - medium
     - Closed in release 1.4. Bits 7:4 of the identification register, which read zero before, hold a revision that reads 1 (0x581B), set in metal by a spare AO22 in the input logic of the response register's bit 4. Releases 1.1 to 1.3.1 read revision 0 and cannot be told apart at the registers, as the interface chapter says. For those releases firmware must still know the release from the chip's revision and drop the clearing write after a read on 1.2.
     - ``config``: ``config_revision`` in the bench of release 1.4, and the faults ``metal_revision_zero`` and ``metal_revision_wrong_bits``, which fail it; sign-off of ``xbar_top-metal`` proves the final netlist against the patched RTL (runs top-metal-2 and top-metal-3)
   * - C2
     - No read interval was given. At 32 events a cycle, reads loaded 2,048 cycles apart return 0xFFFF against 65,536 events, so one event is lost, and 0xFFFF cannot be told from exactly 65,535.
     - medium
     - The Counters paragraph gives the peak increment of 32 a cycle, the longest loss-free interval of 2,047 cycles and the meaning of 0xFFFF.
     - ``config``: ``counter_read_interval`` (2,047 cycles give 0xFFE0, 2,048 give 0xFFFF) and ``counter_read_saturated``
   * - C3
     - The first counter read after reset had no stated value, since the configuration unit counts events of the last reset cycle.
     - low
     - Those events are always zero, because the front end and the cell state are held in reset in that cycle. The Reset section states that words sampled while reset acts raise no event and that the earliest read returns zero.
     - ``config``: ``counter_reset_traffic`` and ``counter_read_reset``
   * - C4
     - A request handshaked exactly at the edge where reset acts (A + 4) is accepted and then lost with no response.
     - low
     - Closed in release 1.4. The register that loads ``cfg_in_ready`` also takes the top's distribution register, one stage ahead of the register that acts, so ``cfg_in_ready`` is low in cycle A + 3 and no request is taken at A + 4. The change is made in metal with a spare AO22 in the input logic of that register. Releases 1.1 to 1.3.1 keep the old behaviour, which the Reset section of the interface chapter gives edge by edge.
     - ``config``: ``config_offer_at_reset``, ``config_offer_at_release`` and ``config_ready_rule`` in the bench of release 1.4, the faults ``metal_ready_gate_on_rst`` and ``metal_ready_gate_too_early``, and the reset simulation of the final netlists with ``--early-ready``, which fails on release 1.3.1 (``make check-reset-cases``); ``config_take_at_reset`` covers releases 1.2 to 1.3.1
   * - C5
     - The Handshakes paragraph said that ``cfg_in_ready`` is high whenever the request register will be empty in the next cycle. The RTL holds it low in the cycle after a take.
     - low
     - The paragraph now states that, from edge E + 4, ``cfg_in_ready`` is high in a cycle exactly when the request register is empty in that cycle.
     - ``config``: ``config_ready_rule``
   * - C6
     - The Conventions paragraph called every input except ``cfg_out_ready`` registered, but ``cfg_in_valid`` acts through the take term unregistered, and the order table reused the reset edge's name E for two reads.
     - low
     - Both corrected in the interface chapter.
     - document only

Release 1.2 records and bench
-----------------------------

Three findings came from reading the records, configuration and bench of release 1.2 before the spare cells were added.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Finding
     - Severity
     - Fix
     - Covered by
   * - D1
     - The ECO's sign-off configuration cited its size goals to a run record that does not exist.
     - low
     - The comment now cites the run record *Counters that clear on read*.
     - document only
   * - D2
     - In the bench of release 1.2, ``finish_run`` could call ``fail`` and still print ``BENCH PASS`` in the same time step. Sign-off failed such a run, but its last line read as a pass.
     - low
     - The bench of releases 1.2 and 1.3 (``eco/testbench.patch``) returns from ``finish_run`` after any failure. The bench of release 1.1 stays as it is.
     - the planted fault ``bench_ready_low_while_response_held`` of ``xbar_top-spare``, which holds ``cfg_in_ready`` low under a held response in the configuration unit and the model alike. Only the ``config_ready_rule`` check in ``finish_run`` sees it, and eight of the twelve runs fail there without ``BENCH PASS``. The planted fault ``bench_missing_bank_write`` drops one bank write in each of port 0's cells and fails every run, but the comparison with the model catches it in the cycle of the missing write, so it never reaches ``finish_run``.
   * - D3
     - The top of release 1.1 rebuilt in the release 1.2 run was compared with release 1.1 by its timing figures only.
     - medium
     - The SHA-256 digests of the final netlist and DEF of each released level (tile and top of release 1.1, the ECO's top of release 1.2, both spare levels of release 1.3) are committed in ``release/digests/``, made by ``scripts/level_digest.sh``. ``make signoff`` writes fresh digests, and sign-off's rebuilt check of both spare levels fails when one differs.
     - sign-off's rebuilt check, seen to fail on a digest with one changed character

Release 1.4 GDS and records
---------------------------

Three findings came from reading the GDS, the metal record and the README of release 1.4 before the power recovery of release 1.5.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Finding
     - Severity
     - Fix
     - Covered by
   * - E1
     - Every top GDS of releases 1.1 to 1.4 held the shapes of each kit cell that the tile also uses twice: the stream read the kit's GDS and then the tile's, and the second copy's shapes joined the cell of the same name. The copies lie on each other and change no mask, but a hand-off GDS holds each cell once.
     - medium
     - From release 1.5 the top is streamed with the kit's cells alone and the tile's cell is filled from the tile's GDS (``scripts/gds_tile.py``), and the layer comparison (``scripts/gds_layers.py``) counts every shape instead of folding duplicates.
     - ``make check-gds-cells`` on the top of release 1.5 (each kit cell holds the kit's shapes exactly as often as the kit does), and ``make check-gds-cells-cases``, where the same check fails on the top of release 1.4 streamed the old way
   * - E2
     - The metal record said that the router's checker finds 116 markers of the base that sign-off's routing check does not count, without saying what they are.
     - low
     - The record *Metal change of release 1.4*, section Markers of the base, lists them by rule, layer and place: they lie on the edges of the checker's own 3.99 um tiles, 113 of them are in the top of release 1.1 and the other three came with the counter ECO of release 1.2, and it says why sign-off's routing check, which cuts the die into larger tiles of its own, never sees them.
     - document only; the markers were read from the router checker's report of the base
   * - E3
     - Sign-off's DRC deck runs on 134 of the 666 windows of the top, and the README did not say so.
     - low
     - The README says so plainly, with which windows are checked and what stands beside the deck: sign-off's routing check, which runs the router's checker over the whole die, and the metal and power stages' own whole-die check.
     - document only

Clock trees of release 1.6
--------------------------

The plan for the clock trees of release 1.6 (specification, section Clock trees of release 1.6) was reviewed from the requirements and the plan alone, before the routed runs of the top. The reviewer worked each case with figures from the flat timing and sign-off runs of release 1.5, the tree-stage trials and the tile's first routed run, and predicted the new paths from the measured moves of their launch and capture clocks. Nine findings came out of it. The plan in the specification is the one after the fixes below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The top region's new tree, LVT at every level, moved the mean arrival at the top's registers from 450.2 to 468.1 ps at SS at the same placement estimate (run top-tree-1), so the clock reference of 446.5 ps would have become about 464 ps, outside 450 ps within 5 ps. Nothing in the flow held it: the tree is built with no latency target and the trunk and top branch stay.
     - blocking
     - The region's root and upper levels stay SLVT and only the leaves are LVT (run top-tree-2: 450.7 ps, for 2.934 mW of tree power against 2.921 mW). The top's sign-off of release 1.6 has a goal on its mean clock arrival at SS, 445 to 455 ps.
     - the goal ``clock_arrival_clk_func_SS_ns`` in the top's sign-off
   * - T2
     - With the top's registers 19 ps later, the block's worst flat setup path, the reset distribution into tile 0 at +3.1 ps, was predicted at +2.5 ps with the routed tile and -0.1 ps with the tile's trial, below the margin of +3.0 ps.
     - blocking
     - follows from T1: with the top's registers in place the path gains what the tile's capture register moves, about 17 ps
     - flat timing of release 1.6 at SS, judged at +3.0 ps
   * - T3
     - No check held the plan's margins. Flat timing judged setup and hold at 0 ps, the 450 ps reference was only a note, and the project's own checks still read release 1.5.
     - major
     - ``checks/flat_timing/run.py`` takes ``--setup-margin`` and ``--hold-margin``, and ``make check-flat-timing`` passes +3.0 and +5.0 ps. The flat report gives the midway mean at the top's registers beside the block's. The own checks read the levels of release 1.6.
     - ``make check-flat-timing``, and ``make check-flat-timing-cases``, in which release 1.5's flat timing fails a hold margin of 7 ps
   * - T4
     - Flat hold from ``rx_data`` into the tiles' input registers was predicted at 4.5 ps at FF (12.0 ps in release 1.5), because the new tile tree clocks some input registers 8.7 to 10 ps later. Each level alone sees more than 22 ps, so neither level's hold repair would touch these paths.
     - major
     - The top's last repair round takes its input hold lead from flat timing of the routed top with the new tiles, the top's reference less the block's at FF, in place of the fixed 15 ps, and always runs.
     - the top's repair round, and flat timing at FF in both modes, judged at +5.0 ps
   * - T5
     - The top's trunk, feeds and top branch are routed again, and in release 1.5 routing moved the tiles' clock pins from about 320 ps at the tree estimate to 293.6 to 307.7 ps. The plan took the pins' arrivals as fixed, and tile 0's pin is the capture side of T2.
     - major
     - The trunk is routed by the same stages with the same guides as in release 1.5, and the record compares each tile pin's arrival with release 1.5's.
     - the top's insertion report in the run record, and flat timing
   * - T6
     - The plan's flat estimates added the tiles' move to the top's latest register and left out the top's own move.
     - minor
     - The estimates now add the tiles' move to the latest tile register (494.3 and 546.6 ps) with the top's registers in place: about 511 ps in func, 563 ps in shift and 60 ps of skew.
     - flat timing
   * - T7
     - The plan named the control bus into tile 0 as the worst flat path. It has +27.2 ps, and the worst is the reset distribution.
     - minor
     - corrected in the plan
     - flat timing
   * - T8
     - The plan gave the tile's hold margin as 5 ps, where the tile repairs to 5 ps on global routes and 7 ps once extracted.
     - minor
     - The plan gives both repair margins, and the sign-off limit of +5.0 ps apart from them.
     - document only
   * - T9
     - The tree builder's dummy loads in the tile's trial were SLVT and RVT inverters, so the tree was not LVT throughout, and about 501 hold buffers on top of release 1.5's 542 left the tile about 0.1 mW under its power goal.
     - minor
     - The tile's tree stage bars the other thresholds while the tree is built, and takes out release 1.5's hold buffers so that hold is repaired against the new tree alone.
     - the tile's tree stage and its sign-off goal on power

The development runs tile-clock-4 and top-clock-2 covered the findings as follows. The top's sign-off measured its reference at 446.7 ps at SS, inside the goal of 445 to 455 ps (T1). Flat timing with the margins of +3.0 and +5.0 ps passed, with setup +13.7 ps at SS, on a configuration input now, and the reset distribution into tile 0 no longer the worst path (T2, T3, T7). Flat hold from ``rx_data`` into the tiles read 4.1 ps before the top's last repair round and +6.8 ps after it, with the lead of 9.8 ps from flat timing (T4). The tiles' clock pins arrive at 295.2 to 300.3 ps at SS against 293.6 to 307.7 ps in release 1.5 (T5). Flat insertion is 503.7 ps in func and 543.5 ps in shift, with 35.1 ps of skew (T6). The tile's dummy loads are LVT inverters and one LVT buffer, and the tile signs off at 12.137 mW against its goal of 12.3 mW (T9).

Run top-clock-10, the top that release 1.6 keeps, covers them again with these figures: the reference at 445.4 ps at SS, inside its goal by 0.4 ps (T1; keep-outs around the trunk's vias took 2.8 ps from it in runs top-clock-7 and top-clock-8, which therefore failed that goal); flat setup +8.9 ps at SS, now on the top's own path from ``word_valid[12]`` into the start control of port 12 (T2, T3, T7); flat hold +7.0 ps in func and +6.4 ps in shift with a lead of 9.2 ps (T4); the tiles' clock pins at 294.9 to 300.1 ps at SS (T5); flat insertion 503.5 ps in func and 543.2 ps in shift with 35.3 ps of skew (T6).

1.2 GHz speed grade
-------------------

The plan for the 1.2 GHz grade (specification, section 1.2 GHz speed grade) was reviewed from the requirements and the plan alone. The reviewer worked each case with static timing of release 1.6's final layout at 833 ps, with the grade's SLVT cells swapped in where the plan puts them, and read the first trial runs of the grade's tile. The first runs of the tile and top went ahead while the review was made (runs tile-1200-1 to tile-1200-3 and top-1200-1 to top-1200-3 in the record), and G8 to G11 came from them and from the tile's later trials. The plan in the specification is the one after the fixes below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The plan stood each tile's reset register in the spine under its tile. The top's clock stage hangs every top sink on the top region's tree, whose tap is at x = 665.7 um, so the register under tile 0 would be clocked over 629 um of wire, at 634 ps or later at SS in func and 671 ps in shift, over the 600 ps insertion limit and at least 199 ps from the earliest register.
     - serious
     - The reset registers stay with the bus's launch logic at the spine's east end, and each tile's reset runs along the spine through a head and one repeater under every tile, as the control bus does.
     - flat insertion and skew in both modes, the clock reference goal, and flat setup at SS
   * - G2
     - The control bus's split counted the top's 640 ps from the launch register's clock pin, whose leaf arrives 45 ps after the mean. With SLVT heads the bus reaches tile 0 674 ps after the mean, and 508 ps of the rest (clock to output and the eight spine segments, 39 to 67 ps each) was SLVT already. The tile side was left 123 ps and reached +0.005 ps.
     - serious
     - The tile's budget is 650 ps, and both levels' repair may use SLVT, so the tile's control input buffers and gates take it. Guides that held every spine segment of the bus on M6 left the detailed router 203,597 violations after its first pass (run top-1200-5) and were withdrawn. After the top's tree the bus reached tile 0 with +116.9 ps to spare, because the tiles' registers are clocked later than the top's (run top-1200-5).
     - the top's sign-off and flat setup at SS, judged at +3.0 ps
   * - G3
     - The grade's tile took the shift constraints of release 1.6, with a minimum input delay of zero on the control bus, while the flow repairs hold in func only. Release 1.6's tile without its hold buffers fails hold at FF in shift on 5 of 69 control inputs (worst -7.3 ps).
     - serious
     - The grade's tile has its own shift constraints with the 50 ps minimum on the control bus, which the same spine repeaters deliver in both modes.
     - the tile's sign-off, hold in shift at FF, and flat hold in shift
   * - G4
     - A tile's ``bank_data`` takes 55 ps to the top's pins, not 40 ps: 48.2 ps in the spine's BUFx2 output buffer and its wire and 5.7 ps of the tile's later clock. A tile that meets 465 ps exactly leaves the top's 2,048 bank paths at about -15 ps.
     - minor
     - The top's repair may use SLVT and size up the spine's output buffers, and the tile repairs its outputs with 10 ps to spare.
     - the top's sign-off, setup at SS
   * - G5
     - The tile's timing views are written from its func constraints, whose scan exceptions drop the setup checks of ``scan_in``. The top reads the same views in shift, so setup from the top's scan inputs to each tile's first scan flop is not timed at the top.
     - minor
     - none at the top; shift setup is 10 ns with a 2.0 ns budget
     - flat timing in shift, which times the chains through the tiles' netlists
   * - G6
     - The power estimate left the top region's SLVT leaves out of the top's 19.6 mW (21.2 mW with them, the block 132.5 mW), and the goals added to 135.2 mW.
     - minor
     - The estimates are corrected, and the tile's goal is 14.2 mW, with 21.4 mW left to the top.
     - the power goals of both levels
   * - G7
     - The grade's flow had no spare stage at either level.
     - minor
     - Both levels get the spare stage of release 1.3.1 on their routed databases. The spine's spare buffers are RVT, 11 ps slower than the bus's SLVT repeaters, which a fix on the bus must allow for.
     - the spare stages and sign-off of the spare levels
   * - G8
     - The top's floorplan sized the top region from the grade's own cell area, which moved the outline to 732.240 um and every top-region pin with it (run top-1200-1).
     - serious
     - The grade's setup fixes the top region and its east strip at the widths of release 1.6, and sign-off compares ports, pins, pin order and outline with release 1.6's top and tile.
     - the frozen check of both levels against release 1.6
   * - G9
     - With the reset register under its tile, the gate between it and the tile's reset pin was fenced in the top region, so the path ran 1,100 ps there and back (run top-1200-2).
     - serious
     - superseded by G1
     - the top's placement report
   * - G10
     - At 680 ps the tile's control inputs missed by 24.3 ps after the tree (run tile-1200-1). The budget counts from the late mean arrival and the capture clock is the early one, 38 ps apart, and the scan flop's setup takes 34 ps.
     - serious
     - the tile's budget is 650 ps (G2)
     - the tile's sign-off, setup at SS
   * - G11
     - With SLVT port buffers and gates, the tile's control inputs still came out at +0.4 ps after the tree (run tile-1200-5): each port buffer drove 15 fF of wire to a strobe register that the placer had put by its port's staging column.
     - serious
     - The strobe and phase registers and the gates between them and the control pins are held in a box 8 um high above the pins, 8 um wider than them to each side, which other cells may share (run tile-1200-6: +21.0 ps on the control inputs after the tree).
     - the tile's sign-off, setup at SS
   * - G12
     - After the top's tree, ``cfg_out_ready`` missed the response register by 75.5 ps (run top-1200-4). Synthesis took every input as arriving with the clock and left this one eight gates from the register, its budget of 500 ps counts from the late reference while the register captures on the early clock, about 50 ps apart, and repair took the cone to LVT only.
     - serious
     - The gates from ``cfg_out_ready`` to the response register and the register itself take SLVT (-17.6 ps on placement estimates), and the response register's leaf takes a BUFx2 that clocks it about 30 ps later, inside the 41.65 ps (5% of the period) that sign-off allows a register on a port path, since its outputs keep over 150 ps of their own budget.
     - the top's sign-off, setup at SS and port skew

Reset repair of release 1.6.1
-----------------------------

Release 1.6.1 keeps the writes of reads issued before reset acts, so that every cell reported done is written in full (:doc:`interface`, section Reset). The change was reviewed from the requirements, the Reset and Cell done sections of the interface chapter, the Reset sections of the specification and the integration notes, and the patches of the RTL, model and testbench. Each case was worked cycle by cycle and simulated on the patched copy, with extra test cases of the review's own and the four-state reset simulation on the synthesized netlist of the repaired RTL. The findings below were fixed before the layout change was made.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - In the four-state simulation of the synthesized netlist, ``bank_we`` and ``bank_addr`` were still unknown at edge A + 7 after power-up. The address diagonal's first-stage phase register had no reset, so it loaded the unknown phase of cycle A + 3, and the rotator's OR-AND multiplexer cells passed the unknown select through zero data to the pins at A + 7. RTL simulation hid it, because the conditional operator merges equal inputs.
     - serious
     - The first-stage phase register is cleared while reset is applied, like the enables. No output changes, since the only read that sees the cleared phase is the dropped read of cycle A + 3, which carries zeros.
     - the reset simulation with the rule of release 1.6.1 (bank outputs known from A + 7) on the synthesized netlist and on the final netlists (``make check-reset``)
   * - S2
     - The integration notes said that a request with no response when ``rst_n`` is released never gets one. A request first offered in cycle A + 5 and held across reset is taken at E + 5 and answered at E + 6.
     - minor
     - The sentence is limited to requests that the block has taken and not answered, and a request still offered is taken once reset has ended.
     - ``reset``, first round (a request offered across reset)
   * - S3
     - The rules "every accepted start of cell gets exactly one cell done" and "one cell done, one read for each accepted word" had no exception for reset. A cell whose cell done would come at A + 4 gets none.
     - minor
     - Both rules now hold unless reset acts first.
     - ``reset_done``, the case with the cell done due at A + 4
   * - S4
     - The new run covered cell dones 1 to 3 cycles after A only, no run made two resets back to back, one of its checks could never fire, and every run starts Verilator from the same seed.
     - minor
     - ``reset_done`` covers cell dones 0 to 4 cycles after A and resets 1 to 8 edges apart, with the dead check made a real one. The fixed seed is listed as a known weakness of the bench.
     - ``reset_done``

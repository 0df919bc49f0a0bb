Power recovery of release 1.5
=============================

Release 1.4 signs off at 128.2 mW at TT under the peak workload, all 32 ports sending back-to-back cells of random data: 109.9 mW in the eight tiles (13.74 mW each) and 18.3 mW in the top's own cells. Release 1.5 gives back power by an ECO on the final databases of the spare tile of release 1.3.1 and the top of release 1.4, with the function, ports, pins, clock tree and the place of every kept cell unchanged. The aim was 5% of the block's power, 121.8 mW at the top's sign-off.

Where the power goes
--------------------

The figures below are from the power check of release 1.4's sign-off runs, tile-spare-10 and top-metal-3, split by ``scripts/power_breakdown.py`` into cell classes and units from each run's per-instance power and the level's final netlist. The full tables, with each class's cells by drive strength and threshold, are the CSV files in ``runs/power`` (``runs/power/README.rst``). The runs' own split is 8.14 mW internal, 5.59 mW switching and 0.014 mW leakage in a tile, and 11.09, 7.14 and 0.086 mW in the top's own cells.

.. list-table:: Power of release 1.4 by cell class (runs tile-spare-10 and top-metal-3)
   :header-rows: 1

   * - Class
     - Tile cells
     - Tile (mW)
     - Top cells
     - Top (mW)
     - What can be given back without the clock tree
   * - clock tree buffers and gates
     - 662
     - 3.777
     - 461
     - 4.845
     - nothing in this release; 213 SLVT BUFx12f in the tile and 229 SLVT BUFx12f and 31 BUFx16f in the top take most of it
   * - flops
     - 4,429
     - 4.764
     - 4,459
     - 6.449
     - nothing: every flop of the tile and all but 167 of the top's are SDFHx1, the smallest scan flop; the top's 165 SDFHx2_SL are clock sinks whose swap would move the tree's arrivals, and the other two are the reset synchronizer
   * - hold and delay cells
     - 542
     - 0.129
     - 2,837
     - 0.489
     - the delay that a path's hold slack does not need, by a smaller HB cell or none
   * - repair buffers
     - 86
     - 0.005
     - 156
     - 0.027
     - smaller drives where the slack allows
   * - port buffers
     - 591
     - 0.694
     - 5,407
     - 3.857
     - the tile's BUFx4 port buffers down to BUFx2 where slack and slew allow; the top's are BUFx2 already
   * - spine repeaters
     - 
     - 
     - 1,453
     - 0.236
     - higher thresholds where the control bus's slack allows
   * - other logic
     - 11,046
     - 4.370
     - 16,132
     - 2.412
     - higher thresholds and smaller drives of what setup repair left over on paths with slack to spare
   * - total
     - 
     - 13.740
     - 
     - 18.316
     - 

By unit, a tile's 13.74 mW is lane input 1.61 mW, staging with its clock gates 2.07 mW, the rotator's three stages 2.54, 1.27 and 1.83 mW, tile control 0.94 mW and its clock tree 3.45 mW. In the top, port control (inside start control) takes 2.83 mW, the address diagonal 5.94 mW, the front end 0.80 mW, cell done 0.33 mW, configuration 0.27 mW, reset and control distribution 0.26 mW, scan 0.02 mW and the clock tree 4.85 mW. The 6,157 cells between the top's pins and the tiles, the ``rx_data`` and ``bank_data`` port buffers and 2,016 HB4 hold cells in front of the tiles' lane pins, take 3.03 mW and meet no register of the top.

In a tile, the clock tree and the flops' clock pins take 62% of the power, and the logic that can change takes 36%, most of it at the smallest drive of its function already. Of the top's own power, the clock tree, the flops and the BUFx2 port buffers take 83%.

The clock tree
--------------

Release 1.5 leaves the clock tree as it is. A later clock-tree job could build it with regular-threshold buffers. With every SLVT clock buffer swapped to its RVT twin on the netlist alone and the power summed at the same activity (``scripts/power_plan.tcl``, on the databases of runs tile-spare-10 and top-metal-3), a tile would take 13.10 mW instead of 13.74 mW and the top's own cells 17.47 mW instead of 18.32 mW: 6.0 mW over the block, 4.7%. That figure leaves out the insertion delay, which the slower buffers raise and which the tree would have to win back with its structure, and the top's balance to the tiles, which such a job must redo.

Plan
----

A cell may get a smaller drive of the same function, a higher threshold, or, for a hold buffer, be taken out, and it keeps its origin and orientation. Registers, clock gates, every cell on a clock net, spares, tie cells and taps are left alone. ``flow/lib/power_decide.tcl`` tries the changes on the timing graph of each level alone, with its extracted parasitics, largest cells first, up to three smaller or higher-threshold masters each, and keeps one where the pins around it keep their limits: at the cell's outputs and at the drivers of its input nets, setup at SS of at least 25 ps or the base figure if that is lower, hold at FF of at least 7 ps in the tile and 8 ps at the top or the base figure, slew under 256 ps, and in flat timing 25 ps of setup and 8 ps of hold, estimated from the base's flat slack at the pin (``scripts/flat_pin_slacks.sh``) plus the change at the level. Flat timing gives each pin the real clock arrivals of all registers, which replaces the 15 ps lead that the top's input-hold repair assumed. Every change of mode func is tried again in mode shift, and the level's worst setup and hold slack may not fall.

A hold buffer taken out drops its nets' extracted parasitics from the timing graph, so taking-out is judged without an edit: by the hold slack of every endpoint in the buffer's fan-out, less the buffer's delay at FF and 2 ps for the load that the driver takes over, with each endpoint's budget shared by every buffer taken out in front of it. A first version that took buffers out on the graph accepted changes on stale figures: its nets lost their parasitics, and the worst setup and hold of the tile read -700.2 ps and 3.9 ps at the end of the pass, which the pass's own last check caught.

``scripts/power_plan.tcl`` sums every cell's power at TT before and after the plan, with the activity, port loads and parasitics of the base's sign-off run, as sign-off adds it up, and counts the plan's cells, the nets whose pins move and the freed sites. The goals of both configurations were set from these figures before the first recovery run.

Attempts
--------

The first attempt at the tile took the plan of 3,896 changes: 2,844 cells to a higher threshold alone and 1,052 to a smaller drive, 505 of them the BUFx4 port buffers to BUFx2, with 1,875 nets to route again. The plan gave 13.446 mW a tile, 2.1% less, of which the smaller drives gave 0.22 mW. The changed nets were routed on M2 to M6 in a session that held every other net as special wiring, as in releases 1.3.1 and 1.4 (``flow/lib/power_route.tcl``).

.. code-block:: text

   round 1: nets held as special wiring 15820, nets to route 1875
   [INFO DRT-0199]   Number of violations = 8440.   (then 833, 538, ... 6 after 12 iterations)
   round 1: the router left 6 changed nets with violations
   cells back to their old masters 18
   round 2: markers 818, of the change 658
   round 3: nets held as special wiring 17272, nets to route 423, keep-outs 658
   [INFO DRT-0199]   Number of violations = 231.   (after 12 iterations)
   round 3: the router left 102 changed nets with violations
   cells back to their old masters 122
   round 4: nets to route 241, 272 violations in its fifth iteration, stopped

The six shorts of round 1 were new pins of resized cells under held M2 wires, and the stage gave those 18 cells their old masters back. The whole-die check of round 2 then found 658 markers of the new wires, 519 of them corner spacing on M2 and M3 and 223 end-of-line keep-outs, nearly all against held wires: the router checks neither rule against special wiring, and with 1,875 nets in the rotator's crowded M2 and M3 that became the rule. The metal change of release 1.4 met two such markers with nine nets. A keep-out around each marker then crowded the pins that the rerouted nets had to reach, round 3 ended with 231 violations and round 4 was no better, so the stage was stopped. The tile's ``flow/xbar_tile/power.tcl`` records the reason.

The second attempt keeps every pin where it is. A cell may only move to a higher threshold, whose cell has the same size and pins, so no wire, fill cell or net changes, and a hold buffer may be taken out (none of the tile's can). The top took that rule from the start: its first plan, with smaller drives and smaller delay cells, would have routed about 5,000 nets of the top again for 0.05 mW of its 0.12 mW.

Changes made
------------

.. list-table:: Changes of release 1.5 (stage reports ``reports/5_power.eco.txt``)
   :header-rows: 1

   * - Level
     - Threshold only
     - Smaller drive
     - Taken out
     - Fill added
     - Nets routed again
     - Run
   * - tile
     - 3,319 (LVT to RVT)
     - 0
     - 0 of 542 hold buffers
     - 0
     - 0
     - tile-power-2
   * - top
     - 2,423: 2,103 LVT to RVT and 320 SLVT to RVT or LVT, among them 147 launch gates and 69 repeaters of the control bus and 32 repeaters of the scan spine
     - 0
     - 61 of 2,837 hold cells (HB4xp67)
     - 235
     - 61, with every other net held, clean in 2 rounds
     - top-power-3

No hold buffer of the tile can go: each stands in front of a flop's D or SI pin whose hold slack at FF, 6.7 to 21.2 ps, would fall under the tile's 7 ps without the buffer's own delay of 12 to 19 ps and the 2 ps margin. At the top, 143 of the HB4 cells in front of the tiles' lane pins and the front end's registers could go in mode func, and 61 of them also in mode shift. The rest have less spare hold than their own delay, which only a smaller delay cell would give back. The top's input-hold repair had given these paths a lead of 15 ps, and flat timing of release 1.4 puts the block's reference 11.2 ps before the top's at FF, so the rule of the plan, 8 ps in flat timing and at the top alone, takes back what the lead had added where a whole cell can go.

The tile's rerouted check found its base's 192 markers and none of the change, and the top's round 1 found two corner-spacing markers of one rerouted net, which round 2 cleared, next to the 116 markers of the base described in the record *Metal change of release 1.4*.

Sign-off
--------

.. list-table:: Sign-off before and after
   :header-rows: 1

   * - Figure
     - Tile, release 1.4 (tile-spare-10)
     - Tile, release 1.5 (tile-power-2)
     - Top, release 1.4 (top-metal-3)
     - Top, release 1.5 (top-power-3)
   * - verdict
     - PASS
     - PASS
     - PASS
     - OPEN on the power goal (top-power-4)
   * - power at the workload
     - 13.740 mW
     - 13.644 mW
     - 128.236 mW
     - 127.420 mW
   * - internal, switching, leakage
     - 8.139, 5.587, 0.0139 mW
     - 8.064, 5.569, 0.0113 mW
     - 11.092, 7.138, 0.0857 mW of the top's own
     - 11.062, 7.131, 0.0729 mW of the top's own
   * - clock, sequential, combinational
     - 3.777, 4.764, 5.198 mW
     - 3.777, 4.762, 5.105 mW
     - 4.845, 6.449, 7.022 mW
     - 4.845, 6.449, 6.973 mW
   * - setup at SS, func
     - +14.183 ps
     - +14.184 ps
     - +9.150 ps
     - +10.169 ps
   * - hold at FF, func and shift
     - +5.435 ps
     - +5.435 ps
     - +7.919 ps
     - +7.919 ps
   * - clock reference at SS, skew
     - 157.7 ps, 25.1 ps
     - 157.7 ps, 25.1 ps
     - 446.5 ps, 26.4 ps
     - 446.5 ps, 26.4 ps
   * - IR drop, VDD and VSS
     - 0.727%, 0.681%
     - 0.725%, 0.680%
     - 1.337%, 1.335%
     - 1.333%, 1.326%
   * - frozen
     - 
     - ports, pins, pin order, outline, clock tree, placement and logic 0 changes; 0 added, 0 removed, 3,319 resized, 0 moved, 0 nets
     - 
     - ports, pins, pin order, outline, clock tree, placement and logic 0 changes; 0 added, 61 removed, 2,423 resized, 0 moved, 122 nets
   * - equivalence, RTL check
     - pass
     - pass, 4,429 registers
     - pass
     - pass, 4,459 registers and 2,786 outputs against the RTL of release 1.4
   * - mutants, faults
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - 29 of 30, 20 of 20, 4 of 4 faults
     - 29 of 30, 20 of 20, 4 of 4 faults
   * - DRC, LVS, routing, electrical
     - pass
     - pass
     - pass
     - pass

The worst paths are those of release 1.4 at both levels and in flat timing:

.. list-table:: Worst paths before and after (sign-off reports ``timing/<mode>/<corner>``, runs tile-spare-10, tile-power-2, top-metal-3, top-power-4; flat timing from ``make check-flat-timing``)
   :header-rows: 1

   * - Check
     - Path
     - Release 1.4
     - Release 1.5
   * - tile setup, func, SS
     - ``ctl_write[6]`` into ``u_tile_control.write_strobe[6]``
     - +14.2 ps
     - +14.2 ps
   * - tile hold, func and shift, FF
     - ``u_lane_input.aligned_data[56]`` into ``u_staging.g_port[4].g_word[6].stored[4]``
     - +5.4 ps
     - +5.4 ps
   * - top setup, func, SS
     - ``u_config.threshold[0]`` into ``u_start_control.g_port[19].u_port_control.continue_ready``
     - +9.150 ps
     - +10.169 ps
   * - top hold, func and shift, FF
     - ``u_address_diagonal.u_rotator.lanes_out[100]`` into the SI pin of ``middle_lanes[7]``
     - +7.919 ps
     - +7.919 ps
   * - flat setup, func, SS
     - ``g_tile_reset[0].distribution`` into ``u_tile0/u_tile_control.reset``
     - +3.1 ps
     - +3.1 ps
   * - flat hold, func and shift, FF
     - ``u_tile4/u_staging.g_port[27].g_word[9].stored[2]`` into ``u_tile4/u_tile_control.write_strobe[22]``
     - +6.3 ps
     - +6.3 ps

No cell on the top's worst setup path changed. Its 1.0 ps of arrival came from the loads: cells in the fan-out of the path's drivers moved from LVT to RVT, whose input pins have a little less capacitance, so the load of ``_23934_`` fell from 2.418 to 2.398 fF, that of ``_23943_`` from 12.185 to 12.131 fF and so on along the path, and the data arrive at 1.3488 ns instead of 1.3498 ns with the same clock arrivals. The clock tree is unchanged, and the clock reference, insertion and skew are those of release 1.4. The SLVT share of the top fell from 4.7% to 3.7%.

The top's first sign-off (run top-power-3) missed two goals. Power is the aim, below. Nets routed again read 122 against a goal of 61: the plan had counted the 61 nets that the buffers' loads join, and sign-off also counts the 61 output nets that go with the buffers. ``scripts/power_plan.tcl`` now counts both, the goal is 122, and sign-off ran again on the same database (run top-power-4), with the same figures. It gives SIGNOFF OPEN: every check passes but the power goal, which ``signoff/pending`` lists with its figure and cause.

.. list-table:: Power by class, release 1.4 and 1.5 (runs tile-spare-10, top-metal-3, tile-power-2, top-power-3)
   :header-rows: 1

   * - Class
     - Tile 1.4 (mW)
     - Tile 1.5 (mW)
     - Top 1.4 (mW)
     - Top 1.5 (mW)
   * - clock tree
     - 3.777
     - 3.777
     - 4.845
     - 4.845
   * - flops
     - 4.764
     - 4.762
     - 6.449
     - 6.449
   * - hold and delay cells
     - 0.129
     - 0.129
     - 0.489
     - 0.479
   * - repair buffers
     - 0.005
     - 0.005
     - 0.027
     - 0.027
   * - port buffers
     - 0.694
     - 0.694
     - 3.857
     - 3.856
   * - spine repeaters
     - 
     - 
     - 0.236
     - 0.222
   * - other logic
     - 4.370
     - 4.277
     - 2.412
     - 2.388
   * - level
     - 13.740
     - 13.644
     - 18.316
     - 18.266

The tiles give 8 x 0.096 = 0.77 mW and the top's own cells 0.05 mW, 0.82 mW in all, 0.64% of the block.

Flat timing and IR
------------------

Flat timing of the new top with its eight new tiles (``make check-flat-timing``) gives setup +3.1 ps at SS and hold +6.3 ps at FF, insertion 499.0 ps and skew 48.7 ps at SS in func and 551.3 ps in shift, the figures of release 1.4. The IR of each placement (``make check-ir-placements``) is worst at tile 5 on VSS, 2.006% at the workload's power and 2.507% at 1.25 times, against 2.017% and 2.521% in release 1.4. The reset simulation with the rule of release 1.4, the scan shift through all 36 chains and the SLVT share (3.7% and 1.2%) pass.

.. figure:: ../doc/images/xbar_top_power.png

   The top of release 1.5 (``make pictures``): cells with a higher threshold in red and the hold cells taken out in blue.

.. figure:: ../doc/images/xbar_tile_power.png

   The tile of release 1.5: the 3,319 cells with a higher threshold, most of them in the rotator's middle stage.

The aim
-------

Release 1.5 reaches 127.42 mW against the aim of 121.8 mW. What limits it: the clock tree and the flops' clock pins, 8.54 mW of a tile's 13.64 mW and 11.29 mW of the top's own 18.27 mW, which this release may not change; the top's BUFx2 port buffers (3.86 mW), which are the smallest buffers of the kit and drive the block's pins; and the tile's smaller drives, 0.22 mW a tile by the plan, whose 1,875 nets did not route clean with every other net held. The miss stays in ``signoff/pending`` with the best figure. The two attempts above are the ones made; a third would need a way to route the tile's resized cells against held wiring with corner spacing and end-of-line rules, or the clock tree, which a later job could give about 6.0 mW.

A probe of a possible third attempt (run tile-power-3) took the threshold swaps of the second and the 541 port buffers of the first plan's smaller drives, 0.097 mW a tile by the plan, with their 1,082 nets. Round 1 left 3 shorts and gave 3 cells back, the check of round 2 found 322 markers of the change, round 3 routed 210 nets around the keep-outs down to 12 router violations and gave 7 more cells back, and in round 4 the router could not reach 7 nets of those given-back cells among the new wires and keep-outs, where the stage stops (``no resized cell stands on the failed nets``). A cell given back would need its old wires back too, which the first version of the stage did and which then shorted against new wires laid where the old ones had been.

Release run
-----------

From a clean clone of commit 08e136a into an empty build folder, ``make -j2 signoff SIGNOFF_JOBS=14`` ended with status 0 in 9,984 s, with nothing else running. It rebuilt releases 1.1 to 1.4, made the power recovery of both levels with the same changes as the development build (3,319 resized cells in the tile; 2,423 resized, 61 taken out, 235 fill cells and 61 nets routed in the top), passed the layer check of the metal change and the kit-cell check of the new top (GDS CELLS PASS, 134 kit cells as in the kit), and every one of the eight levels, both of release 1.5 among them, equals the digest committed with the release (sign-off's rebuilt check, and ``cmp`` of ``build/digests`` with ``release/digests``). Then ``signoff run --release`` ran on both levels of release 1.5 side by side, with ``make handoff`` beside them.

.. list-table:: Release run of release 1.5
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``signoff run signoff/xbar_tile_power.toml --record`` (tile-power-4)
     - SIGNOFF PASS, 29 checks: 13.644 mW, setup +14.184 ps, hold +5.435 ps, IR 0.725%; frozen 0 changes in each of the seven kept items, 3,319 resized, 0 added, removed or moved, 0 nets
     - within make signoff
   * - ``signoff run signoff/xbar_top_power.toml --record`` (top-power-5)
     - SIGNOFF OPEN, 31 passed, open: goals (power_mw 127.42 against 121.8, listed in ``signoff/pending``); setup +10.169 ps, hold +7.919 ps, IR 1.333%, leakage 72.9 uW; frozen 0 changes in each of the seven kept items, the 61 removed cells excepted and every excepted name matching a change, 0 added in sign-off's count (the stage report counts the 235 fill cells), 61 removed, 2,423 resized, 0 moved, 122 nets; faults 4 of 4, mutants 29 of 30 and 20 of 20
     - within make signoff
   * - own checks
     - RESET SIM PASS (``--early-ready``, ``cfg_in_ready`` checked from A + 3), SCAN SHIFT PASS (36 chains), SLVT SHARE PASS (3.7% and 1.2%), FLAT TIMING PASS (+3.1 ps at SS, +6.3 ps at FF, insertion 499.0 ps, skew 48.7 ps, shift 551.3 ps), IR PLACEMENTS PASS (worst 2.006%, 2.507% at 1.25 times)
     - within make signoff
   * - ``signoff run signoff/xbar_tile_power.toml --release``
     - SIGNOFF PASS, 30 checks
     - 622 s at 5 cores
   * - ``signoff run signoff/xbar_top_power.toml --release``
     - SIGNOFF FAIL (exit 1), 32 passed, failed: goals. The release bars fail an open item, and the power goal is the only one: power_mw 127.42 against 121.8. Every other check passes, the record within 2% of the committed figures (19 of 19), levels 1 of 1, faults 4 of 4
     - 1,651 s at 7 cores
   * - ``make handoff``
     - HANDOFF CHECK PASS for the tile (592 pins) and the top (5,457 pins) of release 1.5
     - 400 s

Every figure of runs tile-power-4 and top-power-5 equals that of runs tile-power-2 and top-power-4 of the development build to the last digit given, and their figures in ``runs/signoff.csv`` did not change. ``make pictures`` on the release build redrew the top's pictures from its final database, which is now that of release 1.5.

``.ci/run`` on a clean clone of commit c245502, which holds this section's figures, with an empty HOME ended with status 0 in 715 s.

Not done
--------

The top's smaller delay cells and smaller drives, about 0.05 mW by the first plan, were not made, because they would route about 5,000 nets again. The tile's smaller drives wait for a way to route new pins against held wiring under the corner-spacing and end-of-line rules.

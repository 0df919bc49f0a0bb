Runs
====

One row per run that reached a stage, newest last. Slack is at SS in mode func with 5% derates and 30 ps of setup uncertainty; before the clock tree it is with ideal clocks. Area is standard-cell area without fill cells, and each top row says whether it counts the eight tiles. A dash means the stage did not produce the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - tile-1
     - bbafcd4 (RTL at D = 8)
     - tile
     - placement
     - 0.0 (worst +103.2)
     - 0.0
     - -
     - -
     - -
     - 2,108.8
     - :doc:`first_synthesis`
   * - tile-2
     - 5fce29b
     - tile
     - placement
     - 0.0 (worst +75.1)
     - 0.0
     - -
     - -
     - -
     - 2,704.5
     - :doc:`first_synthesis`
   * - top-1
     - 52d033b (RTL before the registered start flag)
     - top
     - placement
     - -248.2
     - -8,352.8
     - -
     - -
     - -
     - 44,861.4 with the tiles
     - :doc:`top_placement_1`
   * - top-2
     - 2bc2bf4
     - top
     - placement
     - 0.0 (worst +40.7)
     - 0.0
     - -
     - -
     - -
     - 44,440.7 with the tiles
     - :doc:`top_placement_2`
   * - tile-3
     - back-end commit of this pass
     - tile
     - detailed route
     - 0.0 (worst +20.4)
     - 0.0
     - +5.1 at FF
     - 0
     - not read
     - see the cell report of the run
     - :doc:`back_end_1`
   * - top-3
     - back-end commit of this pass
     - top
     - global route
     - -0.3
     - -0.3
     - +5.0 at FF
     - 0
     - -
     - 44,929
     - :doc:`back_end_1`
   * - tile-4
     - cdff69f
     - tile
     - sign-off
     - 0.0 (worst +19.4)
     - 0.0
     - +3.6 at FF
     - 0
     - 0
     - 2,892.9
     - :doc:`back_end_2`
   * - tile-5
     - e391701
     - tile
     - sign-off, SIGNOFF PASS
     - 0.0 (worst +14.2)
     - 0.0
     - +5.4 at FF
     - 0
     - 0
     - 2,892.4
     - :doc:`back_end_2`
   * - top-4
     - a30b23a
     - top
     - detailed route, stopped
     - 0.0 (worst +13.0 at global route)
     - 0.0
     - -2.2 at FF
     - 0
     - 477 after five iterations
     - -
     - :doc:`back_end_2`
   * - top-5
     - f5da6a5, scan port delays of 0 ps
     - top
     - sign-off, SIGNOFF FAIL
     - -84.4
     - -1,717.3
     - -13.0 at FF
     - 0
     - 0 (router), 8 shorts in sign-off
     - 47,337.0 with the tiles (43,147.5), of which 4,189.6 are the top's own cells and taps (4,140.9 in sign-off, without taps)
     - :doc:`back_end_2`
   * - tile-6
     - tile of e391701, sign-off of the third pass
     - tile
     - sign-off, SIGNOFF PASS, fed at the top's M7 cuts
     - 0.0 (worst +14.2)
     - 0.0
     - +5.4 at FF
     - 0
     - 0
     - 2,892.4
     - :doc:`back_end_3`
   * - top-6
     - commit of the third pass
     - top
     - ECO and sign-off, SIGNOFF FAIL
     - -3.0
     - -3.0
     - +5.9 at FF
     - 0
     - 0 (router), 0 shorts in sign-off
     - 4,127.4 of the top's own cells in sign-off, without the tiles and taps
     - :doc:`back_end_3`
   * - top-7
     - commit of the fourth pass
     - top
     - ECO and sign-off, SIGNOFF FAIL on two stale pending rows, electrical open
     - +0.4
     - 0.0
     - +4.8 at FF
     - 0
     - 0 (router), DRC passes in sign-off
     - 4,164.1 of the top's own cells in sign-off, without the tiles and taps
     - :doc:`back_end_4`
   * - top-8
     - not committed (flow of the fifth pass before the second hold pass)
     - top
     - ECO and sign-off, SIGNOFF FAIL (slack, routing)
     - +12.3
     - 0.0
     - -5.7 at FF in shift
     - 0
     - 3 M6 spacing faults in sign-off
     - 4,172.0 of the top's own cells in sign-off, without the tiles and taps
     - :doc:`back_end_5`
   * - top-9
     - commit of the fifth pass
     - top
     - ECO and sign-off, SIGNOFF OPEN (routing, in pending)
     - +4.8
     - 0.0
     - +5.1 at FF in shift
     - 0
     - 4 M6 spacing faults in sign-off
     - 4,173.2 of the top's own cells in sign-off, without the tiles and taps
     - :doc:`back_end_5`
   * - top-10
     - not committed (trial of the trunk's M6 row north of the rails)
     - top
     - ECO, stopped on 52 shorts
     - -
     - -
     - -
     - 0
     - 52 shorts after the ECO's detailed route
     - -
     - :doc:`back_end_5`
   * - top-11
     - not committed (trial of the trunk's row north of the rails)
     - top
     - detailed route, extracted (trunk compared)
     - -45.7
     - -69.4
     - +5.2 at FF
     - 0
     - 0 (router)
     - -
     - :doc:`back_end_6`
   * - top-12
     - 242894b, ECO of e24e050 to 1d8ced5
     - top
     - ECO and sign-off (first ECO), SIGNOFF OPEN on routing; later ECOs judged on routing and flat timing
     - +13.0 (first ECO, sign-off)
     - 0.0
     - +4.8 at FF in shift
     - 0
     - 4 M6 spacing faults (first ECO), none (third ECO)
     - 4,143.7 of the top's own cells in sign-off, without the tiles and taps
     - :doc:`back_end_6`
   * - tile-7
     - 1d8ced5 (release 1.0, clean checkout)
     - tile
     - GDS and sign-off, SIGNOFF PASS
     - +14.2
     - 0.0
     - +5.4
     - 0
     - 0 (sign-off DRC)
     - 2,892.4
     - :doc:`back_end_6`
   * - top-13
     - 1d8ced5 (release 1.0, clean checkout)
     - top
     - ECO and sign-off, SIGNOFF PASS; flat timing fails on one hold path (-0.3 ps)
     - +14.8
     - 0.0
     - +8.1 at FF
     - 0
     - 0 (sign-off DRC and routing)
     - 4,166.9 of the top's own cells in sign-off, without the tiles and taps
     - :doc:`back_end_6`
   * - top-14
     - 1ae6335 (views), ECO of 1d8ced5
     - top
     - ECO and flat timing (FLAT TIMING PASS), no sign-off
     - +9.5 (ECO, extracted)
     - 0.0
     - +7.9 at FF
     - 0
     - 0 (router)
     - -
     - :doc:`back_end_7`
   * - top-15
     - 3c9f9d0
     - top
     - ECO, flat timing (FLAT TIMING PASS) and sign-off in a build without the tile's own run (levels and record fail there)
     - +9.2 (sign-off)
     - 0.0
     - +7.9 at FF
     - 0
     - 0 (sign-off DRC and routing)
     - 4,182.6 of the top's own cells in sign-off, without the tiles and taps
     - :doc:`back_end_7`
   * - tile-8
     - 3c9f9d0 (release 1.1, clean checkout)
     - tile
     - GDS and sign-off, SIGNOFF PASS
     - +14.2
     - 0.0
     - +5.4
     - 0
     - 0 (sign-off DRC)
     - 2,892.4
     - :doc:`back_end_7`
   * - top-16
     - 3c9f9d0 (release 1.1, clean checkout)
     - top
     - ECO and sign-off, SIGNOFF PASS; every own check passes
     - +9.2
     - 0.0
     - +7.9 at FF
     - 0
     - 0 (sign-off DRC and routing)
     - 4,182.6 of the top's own cells in sign-off, without the tiles and taps
     - :doc:`back_end_7`
   * - eco-1
     - work before 2071270, joins not proved
     - top, ECO of release 1.2
     - patch stage, routed and extracted
     - -45.2 (patch stage, extracted)
     - -45.2
     - +7.9 at FF
     - 0
     - 0 (router)
     - -
     - :doc:`counter_eco`
   * - eco-2
     - work before 2071270, joins proved
     - top, ECO of release 1.2
     - stopped in the dead-gate sweep (malloc_consolidate)
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`counter_eco`
   * - eco-3
     - 2071270
     - top, ECO of release 1.2
     - ECO, final, GDS and sign-off; every check passed but record, which had no row yet; every own check passes
     - +9.2 (sign-off)
     - 0.0
     - +7.9 at FF
     - 0
     - 0 (sign-off DRC and routing)
     - 4,190.3 of the top's own cells in sign-off, without the tiles and taps
     - :doc:`counter_eco`
   * - tile-9
     - 5ef3895 (release 1.2, clean checkout)
     - tile
     - GDS and sign-off, SIGNOFF PASS
     - +14.2
     - 0.0
     - +5.4
     - 0
     - 0 (sign-off DRC)
     - 2,892.4
     - :doc:`counter_eco`
   * - top-17
     - 5ef3895 (release 1.2, clean checkout)
     - top
     - release 1.1's top rebuilt to its final database and GDS as the ECO's start; not signed off on its own
     - +9.2 (its final extraction)
     - 0.0
     - +7.9 at FF
     - 0
     - 0 (router)
     - -
     - :doc:`counter_eco`
   * - eco-4
     - 5ef3895 (release 1.2, clean checkout)
     - top, ECO of release 1.2
     - ECO, final, GDS and sign-off, SIGNOFF PASS; every own check passes
     - +9.2
     - 0.0
     - +7.9 at FF
     - 0
     - 0 (sign-off DRC and routing)
     - 4,190.3 of the top's own cells in sign-off, without the tiles and taps
     - :doc:`counter_eco`
   * - tile-spare-1
     - 52c75d4 (first spare stage, on the build of release 1.2)
     - tile, spares
     - spares, final, GDS and sign-off, SIGNOFF FAIL: frozen (spare flops and clock gates not yet excepted) and goals (131 nets rerouted against 26)
     - +16.0
     - 0.0
     - +4.9
     - 0
     - 0 (sign-off DRC)
     - -
     - :doc:`spare_cells`
   * - top-spare-1
     - 52c75d4 (first spare stage)
     - top, spares
     - spares; detailed routing stopped twice on DRT-1231 at scan-enable pins beside clusters east13 and east07, run stopped
     - -
     - -
     - -
     - 0
     - -
     - -
     - :doc:`spare_cells`
   * - tile-spare-2
     - 52c75d4 (on the build of release 1.2)
     - tile, spares
     - spares with one free site on each side, final, GDS and sign-off, SIGNOFF OPEN on goals (121 nets rerouted against 26)
     - +14.1
     - 0.0
     - +5.4
     - 0
     - 0 (sign-off DRC)
     - 2,923.5
     - :doc:`spare_cells`
   * - top-spare-2
     - 52c75d4 (on the build of release 1.2)
     - top, spares
     - spares with the scan-enable nets beside the clusters routed anew, repair (no change), final, GDS and sign-off, SIGNOFF OPEN on goals (425 nets rerouted against 46) and levels; every own check passes
     - +9.3
     - 0.0
     - +7.9 at FF
     - 0
     - 0 (sign-off DRC and routing)
     - 4,245.3 of the top's own cells in sign-off, without the tiles and taps
     - :doc:`spare_cells`
   * - tile-10
     - 5b26093 (release 1.3, clean checkout)
     - tile
     - release 1.1's tile rebuilt to its final database, views and GDS as the spare stage's start; netlist and DEF equal to release 1.1's digests (sign-off's rebuilt check); not signed off on its own
     - -
     - -
     - -
     - 0
     - 0 (router)
     - -
     - :doc:`spare_cells`
   * - top-18
     - 5b26093 (release 1.3, clean checkout)
     - top
     - release 1.1's top rebuilt to its final database and GDS as the ECO's start; netlist and DEF equal to release 1.1's digests; not signed off on its own
     - -
     - -
     - -
     - 0
     - 0 (router)
     - -
     - :doc:`spare_cells`
   * - eco-5
     - 5b26093 (release 1.3, clean checkout)
     - top, ECO of release 1.2
     - the ECO of release 1.2 on run top-18, to its final database and GDS as the spare stage's start; netlist and DEF equal to release 1.2's digests; not signed off on its own
     - -
     - -
     - -
     - 0
     - 0 (router)
     - -
     - :doc:`spare_cells`
   * - tile-spare-3
     - 5b26093 (release 1.3, clean checkout)
     - tile, spares
     - spares on run tile-10, final, views, GDS and sign-off, SIGNOFF OPEN on goals (121 nets rerouted against 26)
     - +14.1
     - 0.0
     - +5.4
     - 0
     - 0 (sign-off DRC)
     - 2,923.5
     - :doc:`spare_cells`
   * - top-spare-3
     - 5b26093 (release 1.3, clean checkout)
     - top, spares
     - spares on run eco-5 with the views of tile-spare-3, repair (no change), final, GDS and sign-off, SIGNOFF OPEN on goals (425 nets rerouted against 46) and levels; every own check passes
     - +9.3
     - 0.0
     - +7.9 at FF
     - 0
     - 0 (sign-off DRC and routing)
     - 4,245.3 of the top's own cells in sign-off, without the tiles and taps
     - :doc:`spare_cells`
   * - tile-spare-4
     - 79cbfe1 and the new spare stage (attempt 1)
     - tile, spares
     - groups with their own tie cell at sites with three free M2 tracks, tie nets routed with the base held as special wiring (62, 37, 32, 0 markers), final, views and GDS; not signed off
     - +14.2 (flow, SS)
     - 0.0
     - +5.4
     - 0
     - 0 (router)
     - -
     - :doc:`spare_sites`
   * - top-spare-4
     - 79cbfe1 and the new spare stage (attempt 1)
     - top, spares
     - spare stage; the tie-net router stopped after 64 passes at 10 markers, run stopped
     - -
     - -
     - -
     - 0
     - 10 (router)
     - -
     - :doc:`spare_sites`
   * - tile-spare-5
     - 79cbfe1 and the new spare stage (attempt 2)
     - tile, spares
     - spare stage with two free tracks and one crossing every tied pin; tie-net router at 3 markers after 14 passes, run stopped
     - -
     - -
     - -
     - 0
     - 3 (router)
     - -
     - :doc:`spare_sites`
   * - top-spare-5
     - 79cbfe1 and the new spare stage (attempt 2)
     - top, spares
     - as tile-spare-5; tie-net router at 20 markers after 11 passes, run stopped
     - -
     - -
     - -
     - 0
     - 20 (router)
     - -
     - :doc:`spare_sites`
   * - tile-spare-6
     - 79cbfe1 and the new spare stage (attempt 3, no check round)
     - tile, spares
     - spare stage with the flops' M2 shapes clear of base wires, final, views, GDS and sign-off, SIGNOFF FAIL on routing (4 M2 corner-spacing markers)
     - +14.2
     - 0.0
     - +5.4
     - 0
     - 4 (sign-off routing)
     - -
     - :doc:`spare_sites`
   * - top-spare-6
     - 79cbfe1 and the new spare stage (attempt 3, no check round)
     - top, spares
     - as tile-spare-6 on tile-spare-6, repair (no change), final, GDS and sign-off, SIGNOFF FAIL on routing (28 markers), DRC (10, M2.S.6) and goals (the obsolete pending row)
     - +9.2
     - 0.0
     - +7.9 at FF
     - 0
     - 28 (sign-off routing)
     - -
     - :doc:`spare_sites`
   * - tile-spare-7
     - 3a3ac22 (release 1.3.1), development build
     - tile, spares
     - spare stage with a check round (2 rounds), final, views, GDS and sign-off; every check passes, goals failing only on the pending row that the run made obsolete, which was then removed
     - +14.2
     - 0.0
     - +5.4
     - 0
     - 0 (sign-off DRC and routing)
     - 2,926.9
     - :doc:`spare_sites`
   * - top-spare-7
     - 3a3ac22 (release 1.3.1), development build
     - top, spares
     - spare stage with a check round (2 rounds) on tile-spare-7, repair (no change), final, GDS and sign-off; every check passes but levels, which read the development tile run
     - +9.2
     - 0.0
     - +7.9 at FF
     - 0
     - 0 (sign-off DRC and routing)
     - 4,251.3 of the top's own cells in sign-off, without the tiles and taps
     - :doc:`spare_sites`
   * - tile-11
     - 3a3ac22 (release 1.3.1, clean checkout)
     - tile
     - release 1.1's tile rebuilt to its final database, views and GDS as the spare stage's start; netlist and DEF equal to release 1.1's digests; not signed off on its own
     - -
     - -
     - -
     - 0
     - 0 (router)
     - -
     - :doc:`spare_sites`
   * - top-19
     - 3a3ac22 (release 1.3.1, clean checkout)
     - top
     - release 1.1's top rebuilt to its final database and GDS as the ECO's start; netlist and DEF equal to release 1.1's digests; not signed off on its own
     - -
     - -
     - -
     - 0
     - 0 (router)
     - -
     - :doc:`spare_sites`
   * - eco-6
     - 3a3ac22 (release 1.3.1, clean checkout)
     - top, ECO of release 1.2
     - the ECO of release 1.2 on run top-19, to its final database and GDS as the spare stage's start; netlist and DEF equal to release 1.2's digests; not signed off on its own
     - -
     - -
     - -
     - 0
     - 0 (router)
     - -
     - :doc:`spare_sites`
   * - tile-spare-8
     - 3a3ac22 (release 1.3.1, clean checkout)
     - tile, spares
     - spares on run tile-11 (2 check rounds), final, views, GDS and sign-off, SIGNOFF PASS; netlist and DEF equal to the committed digests
     - +14.2
     - 0.0
     - +5.4
     - 0
     - 0 (sign-off DRC and routing)
     - 2,926.9
     - :doc:`spare_sites`
   * - top-spare-8
     - 3a3ac22 (release 1.3.1, clean checkout)
     - top, spares
     - spares on run eco-6 with the views of tile-spare-8 (2 check rounds), repair (no change), final, GDS and sign-off, SIGNOFF PASS; every own check passes
     - +9.2
     - 0.0
     - +7.9 at FF
     - 0
     - 0 (sign-off DRC and routing)
     - 4,251.3 of the top's own cells in sign-off, without the tiles and taps
     - :doc:`spare_sites`
   * - top-metal-1
     - working tree after 79efd97
     - top, metal change
     - patch at both D pins on run top-spare-8's stage with the views of tile-spare-8, routed clean in 2 rounds; stage only, stopped on timing
     - -33.3
     - -41.2
     - +7.9 at FF
     - 0
     - 0 (router's check of the change)
     - 4,251.3 of the top's own cells, without the tiles and taps
     - :doc:`metal_change`
   * - tile-spare-9
     - working tree after 79efd97
     - tile, spares
     - sign-off of the development build's spare tile again, for the levels check of top-metal-2, SIGNOFF PASS
     - +14.2
     - 0.0
     - +5.4
     - 0
     - 0 (sign-off DRC and routing)
     - 2,926.9
     - :doc:`metal_change`
   * - top-metal-2
     - working tree after 79efd97
     - top, metal change
     - patch at the pins chosen by slack, routed clean in 2 rounds, final, GDS and sign-off; every check passes but record, which had no row yet; every own check passes
     - +9.2
     - 0.0
     - +7.9 at FF
     - 0
     - 0 (sign-off DRC and routing)
     - 4,251.3 of the top's own cells in sign-off, without the tiles and taps
     - :doc:`metal_change`
   * - tile-spare-10
     - d051825 (release 1.4, clean checkout)
     - tile, spares
     - release 1.3.1's spare tile rebuilt from the chain, final, views, GDS and sign-off, SIGNOFF PASS; --release SIGNOFF PASS; netlist and DEF equal to the committed digests
     - +14.2
     - 0.0
     - +5.4
     - 0
     - 0 (sign-off DRC and routing)
     - 2,926.9
     - :doc:`metal_change`
   * - top-metal-3
     - d051825 (release 1.4, clean checkout)
     - top, metal change
     - metal change on the rebuilt spare top (2 rounds), final, GDS, layer check and sign-off, SIGNOFF PASS; --release SIGNOFF PASS; every own check passes; netlist and DEF equal to the committed digest
     - +9.2
     - 0.0
     - +7.9 at FF
     - 0
     - 0 (sign-off DRC and routing)
     - 4,251.3 of the top's own cells in sign-off, without the tiles and taps
     - :doc:`metal_change`
   * - tile-power-1
     - working tree after 3d94548
     - tile, power recovery
     - first attempt: 3,896 changes, 1,052 of them smaller drives, 1,875 nets to route with every other net held; round 1 left 6 shorts (18 cells given back), the whole-die check of round 2 found 658 corner-spacing and end-of-line markers against held wires, round 3 ended with 231 router violations; stopped in round 4
     - -
     - -
     - -
     - 0
     - 272 (router, round 4, stopped)
     - 2,926.9 at the start
     - :doc:`power_recovery`
   * - tile-power-2
     - working tree after 3d94548
     - tile, power recovery
     - 3,319 cells to a higher threshold with the same pins, no net routed again, final, views, GDS and sign-off, SIGNOFF PASS at 13.644 mW
     - +14.2
     - 0.0
     - +5.4
     - 0
     - 0 (sign-off DRC and routing)
     - 2,926.9
     - :doc:`power_recovery`
   * - top-power-1
     - working tree after 3d94548
     - top, power recovery
     - first plan on the views of tile-spare-10: 5,314 changes, 5,469 nets to route again, 0.117 mW of the top's own by the plan; not routed
     - -
     - -
     - -
     - -
     - -
     - 4,251.3 at the start, without the tiles and taps
     - :doc:`power_recovery`
   * - top-power-2
     - working tree after 3d94548
     - top, power recovery
     - the rule of the same pins on the views of tile-spare-10: 2,423 threshold swaps and 61 hold cells taken out, 61 nets routed clean in 2 rounds; stage only
     - +10.2 (stage)
     - 0.0
     - +7.9 at FF
     - 0
     - 0 (router's check of the change)
     - -
     - :doc:`power_recovery`
   * - top-power-3
     - working tree after 3d94548
     - top, power recovery
     - the same changes with the views of tile-power-2, final, GDS and sign-off: every check passes but goals, power 127.42 mW against the aim of 121.8 mW and 122 nets routed again against a goal of 61 that had counted only the joined nets; every own check passes
     - +10.2
     - 0.0
     - +7.9 at FF
     - 0
     - 0 (sign-off DRC and routing)
     - 4,245.2 of the top's own cells in sign-off, without the tiles and taps
     - :doc:`power_recovery`
   * - top-power-4
     - working tree after 3d94548
     - top, power recovery
     - sign-off of top-power-3's database again with the goal of nets routed again counted from the corrected plan (122), SIGNOFF OPEN: every check passes but the power goal, 127.42 mW against 121.8 mW, listed in signoff/pending; figures equal to top-power-3's
     - +10.2
     - 0.0
     - +7.9 at FF
     - 0
     - 0 (sign-off DRC and routing)
     - 4,245.2 of the top's own cells in sign-off, without the tiles and taps
     - :doc:`power_recovery`
   * - tile-power-3
     - working tree after 3269c38
     - tile, power recovery
     - probe: the threshold swaps of tile-power-2 and the 541 port buffers to BUFx2, 1,082 nets; round 1 gave 3 cells back, round 2's check found 322 markers of the change, round 3 ended with 12 router violations and gave 7 cells back, round 4 could not route 7 nets of given-back cells and the stage stopped
     - -
     - -
     - -
     - 0
     - 7 nets (router, round 4)
     - 2,926.9 at the start
     - :doc:`power_recovery`
   * - tile-power-4
     - 08e136a (release 1.5, clean checkout)
     - tile, power recovery
     - release 1.3.1's spare tile rebuilt from the chain, power recovery (3,319 threshold swaps), final, views, GDS and sign-off, SIGNOFF PASS; --release SIGNOFF PASS; netlist and DEF equal to the committed digests; figures equal to tile-power-2's
     - +14.2
     - 0.0
     - +5.4
     - 0
     - 0 (sign-off DRC and routing)
     - 2,926.9
     - :doc:`power_recovery`
   * - top-power-5
     - 08e136a (release 1.5, clean checkout)
     - top, power recovery
     - release 1.4's top rebuilt from the chain, power recovery (2,423 threshold swaps, 61 hold cells taken out, 61 nets routed clean in 2 rounds), final, GDS, kit-cell check and sign-off, SIGNOFF OPEN on the power goal (127.42 mW against 121.8 mW, listed in signoff/pending); --release SIGNOFF FAIL on that goal alone (32 passed); every own check passes; netlist and DEF equal to the committed digest; figures equal to top-power-4's
     - +10.2
     - 0.0
     - +7.9 at FF
     - 0
     - 0 (sign-off DRC and routing)
     - 4,245.2 of the top's own cells in sign-off, without the tiles and taps
     - :doc:`power_recovery`
   * - tile-tree-1
     - working tree before 961ed19
     - tile, clock tree
     - tree stage on release 1.5's tile, RVT leaves of 30 flops or 12 gates: insertion 197.2 to 227.5 ps at SS, tree 1.830 mW at the placement estimate
     - +1.0
     - 0.0
     - -9.5 at FF (before repair)
     - -
     - -
     - -
     - :doc:`clock_trees`
   * - tile-tree-2
     - working tree before 961ed19
     - tile, clock tree
     - tree stage, LVT leaves of 30 flops or 12 gates: insertion 173.0 to 191.6 ps, tree 1.910 mW, tile 12.059 mW at the estimate; the tree of the plan
     - +14.7
     - 0.0
     - -4.2 at FF (before repair)
     - -
     - -
     - -
     - :doc:`clock_trees`
   * - tile-tree-3
     - working tree before 961ed19
     - tile, clock tree
     - tree stage, LVT leaves of 20 flops or 8 gates: insertion 172.3 to 193.3 ps, tree 2.275 mW
     - +19.0
     - 0.0
     - -4.0 at FF (before repair)
     - -
     - -
     - -
     - :doc:`clock_trees`
   * - top-tree-1
     - working tree before 961ed19
     - top, clock tree
     - tree stage on release 1.5's top, LVT at every level: reference 468.1 ps at SS against 450.2 ps (finding T1), tree 2.921 mW
     - +22.6
     - 0.0
     - +5.6 at FF
     - -
     - -
     - -
     - :doc:`clock_trees`
   * - top-tree-2
     - working tree before 24245dc
     - top, clock tree
     - tree stage, SLVT root and branches, LVT leaves: reference 450.7 ps, tree 2.934 mW; the tree of the plan
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`clock_trees`
   * - tile-clock-1
     - working tree before 961ed19
     - tile, clock tree
     - tree of tile-tree-2 with release 1.5's hold buffers kept, routed to GDS: 12.13 mW, +9.2 / +5.4 ps in sign-off, which failed only on frozen names, digest and record
     - +9.2
     - 0.0
     - +5.4
     - 0
     - 0 (sign-off DRC and routing)
     - 2,921.2
     - :doc:`clock_trees`
   * - tile-clock-2
     - working tree before 24245dc
     - tile, clock tree
     - release 1.5's hold buffers taken out, 636 added on the global routes; stopped in detailed routing for tile-clock-3
     - -
     - -
     - -
     - 0
     - -
     - -
     - :doc:`clock_trees`
   * - tile-clock-3
     - working tree before 24245dc
     - tile, clock tree
     - LVT dummy loads: final hold +4.5 ps at FF on rx_data[149], under the margin
     - +10.1 (flow)
     - 0.0
     - +4.5 (flow)
     - 0
     - 0 (router)
     - -
     - :doc:`clock_trees`
   * - tile-clock-4
     - working tree before 7e1e7b3
     - tile, clock tree
     - routed hold pass at 9 ps, new cells named tree_*: SIGNOFF PASS, 12.137 mW, static drop 0.616%
     - +6.3
     - 0.0
     - +7.0
     - 0
     - 0 (sign-off DRC and routing)
     - 2,930.1
     - :doc:`clock_trees`
   * - top-clock-1
     - working tree before 7e1e7b3
     - top, clock tree
     - against tile-clock-3's views: reference 447.8 ps after detailed routing; the last repair round first read an empty lead, then its router aborted with a double free
     - -20.2 (extracted, before the round)
     - -68.9
     - +5.3 at FF
     - 0
     - 0 (router)
     - -
     - :doc:`clock_trees`
   * - top-clock-2
     - working tree before 0f5ef5b
     - top, clock tree
     - against tile-clock-4's views, input hold lead 9.8 ps, wide nets kept with their wires: 113.98 mW, reference 446.7 ps; SIGNOFF FAIL on frozen placement and the goal on moved cells (17 resized cells moved), every other check passes
     - +15.1
     - 0.0
     - +8.1 at FF
     - 0
     - 0 (sign-off DRC and routing)
     - 4,221.9 of the top's own cells in sign-off
     - :doc:`clock_trees`
   * - top-clock-3
     - working tree before 214b6f4
     - top, clock tree
     - as top-clock-2, with resized cells kept in place where they fit: the global-route and last-repair databases came out equal to top-clock-2's, so the 17 moved cells stand
     - +15.1 (flow)
     - 0.0
     - +8.1 at FF (flow)
     - 0
     - 0 (router)
     - -
     - :doc:`clock_trees`
   * - top-clock-4
     - working tree before 408dddc
     - top, clock tree
     - routing stage reading its list of cells to lock as text: 2 cells moved (two upsized cells that do not fit), every launch register in place; frozen check run at once, full sign-off after it (see the record)
     - +13.4 (flow)
     - 0.0
     - +8.4 at FF (flow)
     - 0
     - 0 (router)
     - -
     - :doc:`clock_trees`
   * - top-clock-5
     - working tree before 163596e
     - top, clock tree
     - repair sizes a cell up only where it fits (``output5399`` and ``_27675_`` took their masters back), wide nets held apart as special wiring without pins in the last round: 0 cells moved; sign-off fails the routing check on one M5 corner spacing beside a via of the clock branch
     - +8.9
     - 0.0
     - +8.1 at FF
     - 0
     - 1 (sign-off routing)
     - -
     - :doc:`clock_trees`
   * - top-clock-6
     - working tree before 314c000
     - top, clock tree
     - as top-clock-5, with a second routing pass in the last round with every net in its own wires: that pass read 6,065 violations, and the run was stopped
     - -
     - -
     - -
     - 0
     - stopped
     - -
     - :doc:`clock_trees`
   * - top-clock-7
     - 314c000
     - top, clock tree
     - as top-clock-5, with the held nets' vias kept out of the routing on M4 to M7 with 0.04 um around them: routing, DRC, frozen placement (0 moved) and timing pass, and the goal on the clock reference fails, 443.2 ps at SS against at least 445 ps; sign-off stopped in its fault check
     - +8.9 (flat)
     - 0.0
     - +6.0 at FF shift (flat)
     - 0
     - 0 (sign-off DRC and routing)
     - -
     - :doc:`clock_trees`
   * - top-clock-8
     - working tree after 314c000
     - top, clock tree
     - as top-clock-7, with keep-outs on M4 and M5 alone: the last round gave the same routing figures and the same clock reference, 443.0 ps at SS in the flow, and the run was stopped after it
     - +8.9 (flow)
     - 0.0
     - +8.1 at FF (flow)
     - 0
     - 0 (router)
     - -
     - :doc:`clock_trees`
   * - top-clock-9
     - working tree after 314c000
     - top, clock tree
     - keep-outs on M4 and M5 only where a guide of a rerouted net meets them: none did, so the round would repeat top-clock-5, and the run was stopped in it
     - -
     - -
     - -
     - 0
     - stopped
     - -
     - :doc:`clock_trees`
   * - top-clock-10
     - f4d76a1
     - top, clock tree
     - keep-outs on M4 and M5 only around held vias whose room holds no wire of a net that keeps its route (825 of 915): SIGNOFF PASS with 32 checks, 113.98 mW, clock reference 445.4 ps at SS, 0 cells moved
     - +8.9
     - 0.0
     - +8.1 at FF
     - 0
     - 0 (sign-off DRC and routing)
     - 4,221.3 of the top's own cells in sign-off
     - :doc:`clock_trees`
   * - tile-clock-5
     - f3ec96b (release 1.6, clean checkout)
     - tile, clock tree
     - releases 1.1 to 1.5 rebuilt from the chain, the tile's tree built again, routed, hold repaired, final, views, GDS and sign-off, SIGNOFF PASS (29 checks); --release SIGNOFF PASS (30 checks); netlist and DEF equal to the committed digests; figures equal to tile-clock-4's
     - +6.3
     - 0.0
     - +7.0
     - 0
     - 0 (sign-off DRC and routing)
     - 2,930.1
     - :doc:`clock_trees`
   * - top-clock-11
     - f3ec96b (release 1.6, clean checkout)
     - top, clock tree
     - the top region's tree built again on release 1.5's top with the tiles of tile-clock-5, routed, last repair round with the lead of 9.2 ps from flat timing, final, GDS, kit-cell check and sign-off, SIGNOFF PASS (32 checks); --release SIGNOFF PASS (33 checks); every own check passes; netlist and DEF equal to the committed digest; figures equal to top-clock-10's
     - +8.9
     - 0.0
     - +8.1 at FF
     - 0
     - 0 (sign-off DRC and routing)
     - 4,221.3 of the top's own cells in sign-off
     - :doc:`clock_trees`
   * - grade-probe-1
     - 211de71
     - tile, top and flat
     - static timing of release 1.6's final layouts at 833 ps with release 1.6's constraints, SS, func; no layout built
     - -101.7 tile, -99.1 top, -99.1 flat
     - -6,200.2 tile, -41,222.2 top
     - -
     - -
     - -
     - -
     - :doc:`grade_1200`
   * - tile-1200-1
     - trial settings, uncommitted
     - tile, 1.2 GHz
     - synthesis at 833 ps, placement, tree of release 1.6 in the clock stage with the control bus at 680 ps; stopped in detailed routing
     - -24.3 after the tree
     - -535.1
     - +16.1
     - -
     - -
     - -
     - :doc:`grade_1200`
   * - tile-1200-2
     - trial settings, uncommitted
     - tile, 1.2 GHz
     - control bus at 650 ps; stopped in detailed routing
     - -8.0 after the tree
     - -8.0
     - +16.1
     - -
     - -
     - -
     - :doc:`grade_1200`
   * - tile-1200-3
     - trial settings, uncommitted
     - tile, 1.2 GHz
     - setup repaired with 10 ps to spare; global route, repair on the global routes; stopped in detailed routing
     - +10.1 on the global routes
     - 0.0
     - +5.0 at FF
     - -
     - -
     - -
     - :doc:`grade_1200`
   * - tile-1200-4
     - trial settings, uncommitted
     - tile, 1.2 GHz
     - repair may take SLVT; stopped in detailed routing
     - +3.8 after the tree
     - 0.0
     - +3.1 at FF
     - -
     - -
     - -
     - :doc:`grade_1200`
   * - tile-1200-5
     - trial settings, uncommitted
     - tile, 1.2 GHz
     - control pins' port buffers and gates on SLVT; stopped in detailed routing
     - +0.4 after the tree
     - 0.0
     - +3.1 at FF
     - -
     - -
     - -
     - :doc:`grade_1200`
   * - tile-1200-6
     - ef2bd10 with hold repaired to 7 ps, uncommitted
     - tile, 1.2 GHz
     - strobe and phase registers in a box beside the control pins; routed, hold repaired on the extracted routes to 7 ps, final
     - +10.6
     - 0.0
     - +2.6 at FF
     - 0
     - 0 (detailed routing)
     - -
     - :doc:`grade_1200`
   * - tile-1200-7
     - ef2bd10
     - tile, 1.2 GHz
     - as tile-1200-6 with hold on the extracted routes repaired to 11 ps; final, spares, views
     - +13.4
     - 0.0
     - +7.9 at FF
     - 0
     - 0 (detailed routing)
     - 2,937.1
     - :doc:`grade_1200`
   * - top-1200-1
     - trial settings, uncommitted
     - top, 1.2 GHz
     - synthesis at 833 ps and floorplan; stopped: outline 732.240 um wide
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`grade_1200`
   * - top-1200-2
     - trial settings, uncommitted
     - top, 1.2 GHz
     - fixed widths, tile reset registers in the spine; placement
     - -347.3 with ideal clocks
     - -715.4
     - -
     - -
     - -
     - -
     - :doc:`grade_1200`
   * - top-1200-3
     - trial settings, uncommitted
     - top, 1.2 GHz
     - the reset inverter beside its register; placement
     - -17.9 with ideal clocks
     - -68.5
     - -
     - -
     - -
     - -
     - :doc:`grade_1200`
   * - top-1200-4
     - 5e448e7 with trial settings, uncommitted
     - top, 1.2 GHz
     - resets on spine chains, SLVT in repair; placement, tree with the spare-less tile's views, global routing; stopped in detailed routing
     - -75.5 after the tree
     - -1,153.7
     - -20.3 at FF
     - -
     - -
     - -
     - :doc:`grade_1200`
   * - top-1200-5
     - 98b4c89
     - top, 1.2 GHz
     - late path of cfg_out_ready; tree, global routing with the bus's M6 guides; stopped in detailed routing at 203,597 violations
     - +0.9 after the tree, -5.5 on the global routes
     - -7.5
     - -18.4 at FF
     - -
     - 203,597 after the first pass
     - -
     - :doc:`grade_1200`
   * - top-1200-6
     - ec6daea
     - top, 1.2 GHz
     - as top-1200-5 without the M6 guides; routed, repair round on the extracted routes, which crashed in its last report
     - -3.6 after the repair round
     - -7.0
     - -15.7 at FF
     - -
     - 0 (detailed routing)
     - -
     - :doc:`grade_1200`
   * - reset-trial-1
     - uncommitted scripts, before ec03d4a
     - top, trial on release 1.1's final top
     - patch stage: 1,497 cells added for 928 registers, 1,669 removed, stopped with signal 11 in the incremental global router
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`reset_repair`
   * - reset-trial-2
     - uncommitted scripts, before ec03d4a
     - top, trial on release 1.1's final top
     - patch stage, detailed routing from 13,543 to 2,598 violations, then DRT-1231 restarts on scan enable pins; stopped by hand
     - -
     - -
     - -
     - 0
     - -
     - -
     - :doc:`reset_repair`
   * - reset-trial-3
     - uncommitted scripts, before ec03d4a
     - top, trial on release 1.1's final top
     - patch stage with the phase reset (1,514 cells for 933 registers), stopped with ODB-0373 on a join to a dont_touch spine net
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`reset_repair`
   * - reset-trial-4
     - uncommitted scripts, before ec03d4a
     - top, trial on release 1.1's final top
     - patch stage with a site of padding and free joins, DRT-1231 again on two scan enable pins; stopped by hand
     - -
     - -
     - -
     - 0
     - -
     - -
     - :doc:`reset_repair`
   * - reset-trial-5
     - uncommitted scripts, before ec03d4a
     - top, trial on release 1.1's final top
     - patch stage with 163 scan enable nets routed again, detailed routing from 14,781 to 4 violations on M2, held there for 19 iterations; stopped by hand
     - -
     - -
     - -
     - 0
     - 4 (router)
     - -
     - :doc:`reset_repair`
   * - top-reset-1
     - ec03d4a
     - top, on release 1.6's final top
     - patch stage (1,514 cells added, 1,669 removed, 3,703 nets routed again), DRT-1231 on the scan input of a rotator flop in the third iteration, and after the restart 1,627 violations that no iteration changed; stopped by hand
     - -
     - -
     - -
     - 0
     - 1,627 (router)
     - -
     - :doc:`reset_repair`
   * - top-reset-2
     - uncommitted, ec03d4a with the scan inputs beside new cells routed again
     - top, on release 1.6's final top
     - patch stage with 179 scan enable and 1,954 scan input nets routed again (5,657 nets), DRT-1231 again on the same scan input pin in the third iteration; stopped by hand in the restart
     - -
     - -
     - -
     - 0
     - 3,500 (router, restart)
     - -
     - :doc:`reset_repair`
   * - top-reset-3
     - a43a38f
     - top, on release 1.6's final top
     - patch stage (5,731 nets routed again), DRT-1231 on the same scan input pin in the third iteration, the restart held at 1,252 violations, three rip-up passes back to 1,252; stage failed with 767 nets left without wires by the pass loop
     - -
     - -
     - -
     - 0
     - 1,252 (router)
     - -
     - :doc:`reset_repair`
   * - top-reset-4
     - uncommitted, 1380a3a with a stop of the process on DRT-1231
     - top, on release 1.6's final top
     - patch stage as top-reset-3 (5,731 nets routed again), DRT-1231 on the same scan input pin in the third iteration; the guard did not see it, since the router's Tcl error carries only the message ID, so the old restart in the same process began; stopped by hand
     - -
     - -
     - -
     - 0
     - 1,319 (router, when stopped)
     - -
     - :doc:`reset_repair`
   * - top-reset-5
     - uncommitted, 1380a3a with the stop on DRT-1231 and the pin's net routed again from the start
     - top, on release 1.6's final top
     - patch stage ended (5,732 nets routed again, 0 violations after 10 iterations, 0 antenna violations); one phase buffer took 264 new loads, so the stage's timing missed by far
     - -822.1
     - -232,920.4
     - +29.1 at SS, +8.5 at FF
     - 0
     - 0 (router)
     - 47,388.6 with the tiles
     - :doc:`reset_repair`
   * - top-reset-6
     - uncommitted, top-reset-5 with repair_design on the patched nets
     - top, on release 1.6's final top
     - patch stage, stopped in repair_design with RSZ-3006: a buffer could not take a load of a base cell held as dont_touch
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`reset_repair`
   * - top-reset-7
     - uncommitted, top-reset-6 with the base's cells open to repair and their masters given back
     - top, on release 1.6's final top
     - patch stage: repair_design added 76 buffers on 34 nets and sized 4 cells of the base, whose masters were given back; legalization then stopped with DPL-0036 on 39 buffers outside their placement region
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`reset_repair`
   * - top-reset-8
     - uncommitted, top-reset-7 with the repair's buffers joined to their regions
     - top, on release 1.6's final top
     - patch stage: 76 buffers on 34 nets, 6,200 nets routed again; detailed routing went from 15,543 to 3 violations in 26 iterations and was at 2 in the 43rd, whose stubborn-tile pass took over 5 minutes; stopped by hand
     - -
     - -
     - -
     - 0
     - 2 (router, when stopped)
     - -
     - :doc:`reset_repair`
   * - top-reset-9
     - 980a0e5
     - top, on release 1.6's final top
     - patch stage: attempt 1 stopped with DRT-1231 on ``read_lanes[452]/SI`` in the third iteration; attempt 2, with both listed pins' nets routed again, routed clean after 17 iterations, no antenna violation (1,590 cells added, 1,669 removed, none of the base moved or resized, 3,809 nets routed again); then two repair rounds (-10.9 ps, then +13.3 ps at SS), two threshold swaps, final stage and GDS; sign-off runs 1 to 4 in the record, run 5 SIGNOFF PASS
     - +13.3 at the final stage (-110.3 after the patch)
     - 0.0 (-14,601.6 after the patch)
     - +30.1 at SS, +8.0 at FF
     - 0
     - 0 (router), sign-off drc passed
     - 47,401.4 with the tiles
     - :doc:`reset_repair`
   * - tile-clock-6
     - 06124c6 (release 1.6.1, clean checkout)
     - tile, clock tree
     - releases 1.1 to 1.6 rebuilt from the chain, sign-off SIGNOFF PASS (29 checks); --release SIGNOFF PASS (30 checks); netlist and DEF equal to the committed digests; figures equal to tile-clock-4's
     - +6.3
     - 0.0
     - +7.0
     - 0
     - 0 (sign-off DRC and routing)
     - 2,930.1
     - :doc:`reset_repair`
   * - top-reset-10
     - 06124c6 (release 1.6.1, clean checkout)
     - top, on release 1.6's final top
     - reset ECO rebuilt from the chain: patch stage routed clean in one attempt, two repair rounds, two swaps, final, GDS, kit-cell check and sign-off, SIGNOFF PASS (32 checks); --release SIGNOFF PASS (33 checks); every own check passes; netlist and DEF equal to the committed digest; figures equal to top-reset-9's
     - +13.3
     - 0.0
     - +8.0 at FF
     - 0
     - 0 (sign-off DRC and routing)
     - 4,206.1 of the top's own cells in sign-off
     - :doc:`reset_repair`
   * - metal-rules-1
     - 243f22d (chain of release 1.6.1 rebuilt up to release 1.6's tile and release 1.5's top)
     - tiles of releases 1.1, 1.3.1, 1.5 and 1.6, tops of releases 1.1 to 1.5
     - ``checks/metal_rules.py`` on each rebuilt GDS over the whole die: every top 12 M4.AUX.3 bends at tile 5's east edge and no M2 or M3 gap marker, every tile none; each level's netlist and DEF equal to its committed digest; the tops of releases 1.6 and 1.6.1 not measured
     - -
     - -
     - -
     - -
     - 12 bends on each top (own check)
     - -
     - :doc:`rail_straps`
   * - rails-probe-1
     - 243f22d
     - top, release 1.1's final top
     - ``flow/xbar_top/rail_straps.tcl`` on the final database (96 straps redrawn, 6 extended over a pad), GDS, own check and sign-off's drc with ``--seed 23`` and power and ir, before and after
     - -
     - -
     - -
     - -
     - before: 12 M4.AUX.3 in sign-off's drc (seed 23) and in the own check; after: 0 and 0
     - -
     - :doc:`rail_straps`
   * - metal-rules-2
     - 1941e45 (chain of release 1.6.2 rebuilt from the flow of 243f22d)
     - tiles of releases 1.1, 1.3.1, 1.5 and 1.6, tops of releases 1.1 to 1.6.2 and rails-probe-1's top
     - ``checks/metal_rules.py`` with M1's S.1 and S.3 added, over each whole die: tops of releases 1.1 to 1.6 12 M4.AUX.3 bends each at tile 5's east edge, release 1.6.2's top and rails-probe-1's top none, every tile none, no M1, M2 or M3 gap marker on any level; the top of release 1.6.1 not measured
     - -
     - -
     - -
     - -
     - 12 bends on each top of releases 1.1 to 1.6, none on release 1.6.2's (own check)
     - -
     - :doc:`rail_straps`
   * - tile-clock-7
     - a1f337b (release 1.6.2, development build)
     - tile, clock tree
     - release 1.6's tile rebuilt from the chain, sign-off with ``--record`` SIGNOFF PASS (29 checks); netlist and DEF equal to the committed digests; figures equal to tile-clock-6's
     - +6.3
     - 0.0
     - +7.0
     - 0
     - 0 (sign-off DRC and routing)
     - 2,930.1
     - :doc:`rail_straps`
   * - top-reset-11
     - a1f337b (release 1.6.2, development build)
     - top, on release 1.6's final top
     - reset ECO of release 1.6.1 rebuilt from the chain (patch stage clean in one attempt, two repair rounds, two swaps), rail straps stage (96 redrawn, 6 extended), final, GDS, kit-cell check and sign-off with ``--record``, SIGNOFF PASS (32 checks); static drop 1.205% VDD, 1.181% VSS; every own check passes; new DEF digest committed
     - +13.3
     - 0.0
     - +8.0 at FF
     - 0
     - 0 (sign-off DRC and routing), own metal rules 0
     - 4,206.1 of the top's own cells in sign-off
     - :doc:`rail_straps`
   * - top-reset-drc23-1
     - a1f337b
     - top, release 1.6.2
     - sign-off's ``--only drc --seed 23``, whose windows hold tile 5's east edge: PASS in 2,255 s, 175,487 markers in 17 stock rules
     - -
     - -
     - -
     - -
     - 0 (sign-off DRC, seed 23)
     - -
     - :doc:`rail_straps`
   * - straps-probe-2
     - a1f337b
     - top, release 1.6.1's layout before the rail straps stage (``build/xbar_top_reset/5_swaps.odb``)
     - sign-off's ``--only power,ir`` with tile-clock-7's tile run, to compare with top-reset-11: 1.141% VDD, 1.181% VSS
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`rail_straps`
   * - m1-sort-1
     - 0aded26 (release run, levels of release 1.1)
     - tile and top of release 1.1, netlists and DEFs equal to the committed digests
     - ``scripts/m1_gap_sort.py`` (``make m1-gap-sort``) on M1's S.2, S.4 and S.5 over each whole die, each marker sorted by the cells on its two sides: tile 6,526 and top 60,920 markers, all touching a kit cell's M1 (119 and 1,143 inside one kit cell, the rest against the router's via pads on pins), none between the level's own wires
     - -
     - -
     - -
     - -
     - 0 M1 gap markers away from kit cells
     - -
     - :doc:`rail_straps`
   * - m1-sort-2
     - c098de9 (release run of 0aded26, delivered levels)
     - tile of release 1.6 and top of release 1.6.2, netlists and DEFs equal to the committed digests
     - ``scripts/m1_gap_sort.py`` on M1's S.2, S.4 and S.5: tile 7,331 and top 68,047 markers, all touching a kit cell's M1 (107 and 969 inside one kit cell, the rest against the router's via pads on pins), none between the level's own wires
     - -
     - -
     - -
     - -
     - 0 M1 gap markers away from kit cells
     - -
     - :doc:`rail_straps`
   * - release-1062-1
     - 0aded26 (clean clone, empty build folder)
     - tiles and tops of releases 1.1 to 1.6.2
     - ``make -j2 signoff SIGNOFF_JOBS=14``, rc 0 in 5 h 18 min: all 11 levels equal to the committed digests, GDS CELLS PASS (132), SIGNOFF PASS for ``xbar_tile-clock`` (29 checks) and ``xbar_top-reset`` (32 checks), every own check passes; static drop 1.205% VDD
     - +13.3
     - 0.0
     - +8.0 at FF
     - 0
     - 0 (sign-off DRC and routing), own metal rules 0
     - 4,206.1 of the top's own cells in sign-off
     - :doc:`rail_straps`

Spare sites clear of the base's wiring
======================================

Release 1.3 left one goal open at each spare level: no net of the base should be routed again, and the tile routed 121 nets against its 26 tie nets, the top 425 against 46. Release 1.3.1 keeps the function, the spare mix and the clusters' points of release 1.3, and changes how the spares are sited and tied. Its stage is ``flow/lib/spare_cells.tcl`` with ``flow/lib/spare_sites.tcl`` and ``flow/lib/spare_route.tcl``.

Cause
-----

``scripts/spare_moves.py`` compares every base net's wiring between a level's base DEF and its spare DEF, shape for shape, and names for each moved net the nearest new cell and what now lies on the track that the net used. On runs tile-spare-3 and top-spare-3 it gives:

.. list-table:: Base nets routed again in release 1.3
   :header-rows: 1

   * - Finding
     - Tile
     - Top
   * - base nets with changed wires
     - 95
     - 379
   * - scan-enable net routed anew by the stage itself
     - 0
     - 194
   * - an M2 pin or obstruction of a new cell now on the old track
     - 73
     - 105
   * - a tie wire now on the old track
     - 6
     - 24
   * - a new M1 pin under the old track
     - 6
     - 10
   * - old track taken by another moved net
     - 2
     - 23
   * - within 1 um of a new cell, none of the above
     - 8
     - 21
   * - farther away
     - 0
     - 2

In the tile 88 of the 95 nets have a changed segment that touches a new cell's pin, and the other 7 lie within 0.5 um. The nearest new cell is an SDFHx1 flop for 69 tile nets and 126 top nets, and an ICGx2 clock gate for 14 and 24. Both cells have M2 pins (scan enable) and M2 obstructions over most of their width, and release 1.3 chose their sites from free sites alone. Where a base wire ran over such a site on M2, the new cell's own M2 shapes shorted to it, and the router moved the base wire. The tie wires added the rest: one tie net for the 22 logic inputs of a cluster and one for its 11 sequential inputs, each spanning the cluster's several rows (about 10 um), which crossed routed tracks.

The first detailed-routing pass, reproduced with a report for that pass, classifies the same way. The 4 of the top's 198 rerouted scan-enable nets that came back on identical wires were not counted, so the record of release 1.3 overstated the other moved nets by 4 (185, not 181).

.. list-table:: Violations of the first detailed-routing pass in release 1.3
   :header-rows: 1

   * - Class
     - Tile
     - Top
   * - base wire or via over an M2 obstruction of a spare flop or clock gate
     - 57
     - 115
   * - base wire or via over a spare's M2 pin on a tie net
     - 56
     - 92
   * - routed tie wire across a base wire or via
     - 38
     - 140
   * - tie via on a base wire
     - 2
     - 8
   * - tie net with itself or a spare's M2 shape
     - 10
     - 12
   * - recheck markers
     - 48
     - 50
   * - involving the scan-enable nets that the stage routed anew
     - 0
     - 1,561
   * - total
     - 211
     - 1,978

No violation was on M1, so no spare pin under a base M2 wire was itself shorted. Most tile violations lie next to clusters ``core09``, ``core06`` and ``core07``, and most of the top's next to ``east00``, ``east07`` and ``east10``. Typical lines of that report:

.. code-block:: text

   Short  srcs: net:_06572_ inst:spare_flop_a_core09          (50.506,50.598)-(50.675,50.616) M2
   Short  srcs: net:_02674_ net:spare_low_sequential_core09   (50.774,50.634)-(50.926,50.652) M2

.. image:: ../doc/images/xbar_tile_spare_moves.png
   :width: 500

Cluster ``core06`` of run tile-spare-3 (``scripts/spare_moves_picture.py``): base cells grey, new cells red, moved base wires at their old place in blue and their new place in green, tie wires orange.

.. image:: ../doc/images/xbar_top_spare_moves.png
   :width: 500

Cluster ``east00`` of run top-spare-3, the top's cluster with the most moved wires. The long orange wire is one of the cluster's two tie nets.

DRT-1231 at the top's scan-enable pins
--------------------------------------

With the rerouting of the scan-enable nets taken out of the old stage, the top stopped in the second pass on DRT-1231, as in run top-spare-1:

.. code-block:: text

   [INFO DRT-0195] Start 2nd optimization iteration.
       Completing 20% with 277 violations.
   [ERROR DRT-1231] Pin u_start_control.g_port\[17\].u_port_control.waiting_addr\[13\]$_DFFE_PP_/SE does not have access point
   attempt 1: wires of scan_enable_top_0_247_net5784 destroyed for ...
   [ERROR DRT-1231] Pin u_start_control.g_port\[8\].u_port_control.read_addr\[3\]$_DFFE_PP_/SE does not have access point

No spare covers those pins. The first flop (cluster ``east13``) has its nearest spare 2.74 um away, and at the second (cluster ``east07``) the nearest spare's pins lie about 0.8 um from the stored access point. Both scan-enable nets end an M2 wire with no extension on the flop's own SE pin, exactly on a gcell boundary, and the pin's access point lies about 1 um east, in the next gcell. In repair passes the router splits the die into workers of 7 x 7 gcells, and in the second pass a worker boundary falls on that gcell line. The worker on the west takes the pin up through the wire's end but finds no access point inside its box, and stops. Repair passes run only workers with violations, which is why the message came only next to clusters and moved to the next such pin each pass. Of the 4,457 SE pins of the base top, 925 have such an end on their own pin, and only 4 of those lie on a gcell boundary at the same worker phase, two beside ``east13`` and two beside ``east07``. Rerouting just those 4 nets instead of the 198 routed the old stage clean with no DRT-1231 and cut the moved base nets from 379 to 176. The new stage routes no base net, so the router never takes these pins up.

Fix
---

The cause asks for three things: sites where the new cells' own shapes and their tie wires find free room in the routed base, tie nets that stay inside a few sites, and a router that cannot move a base wire at all. Release 1.3.1 does all three.

Each cluster's thirteen spares now stand in eight groups, each one row of a spare, its own TIELOx1 cell and a second spare, with one free site between cells and on either side (the flops and the clock gate one to a group). A group's tie net holds only that group's inputs. The cluster points and the spare mix are those of release 1.3. The stage reads the routed base and builds a map of taken sites and of the stretches of each M1 and M2 track that a base wire or via blocks. A group goes to the nearest place to its cluster's point where its sites are free, no M1 wire of the base lies over it, at least three of the row's six M2 tracks are free over it, one of them a track on which a via can land on every pin to be tied, and the M2 pins and obstructions of the flops and clock gates keep their spacing to every base wire. Sites on either side of a region's edge count as taken, so that no group straddles the configuration strip's edge (the first top run stopped on DPL-0008 for 8 cells there).

The tie nets are routed in a session of their own (``flow/lib/spare_route.tcl``) that reads the placed DEF, turns every other net's wire into special wiring shape for shape, and routes the tie nets alone on M2 and M3. Their wires are copied into the stage's database from the DEF that this session writes, and the copy is written out again and compared with it. The router checks no corner spacing or end-of-line keep-out against special wiring, so each round's result is checked in another session (``flow/lib/spare_check.tcl``) with the router's checker on the DEF with the copied wires, where every net is a regular net again. A group named by a marker of that check moves to its next place and every tie net is routed again, in at most four rounds. The stage stops if a cell of the base moved or changed master, if a base net gained or lost a pin, or if any base net's wire differs in length or opcodes from the base.

Attempts
--------

Three attempts were made, each on the development build of release 1.3 (commit 79cbfe1 and the changes that became commit 3a3ac22).

.. list-table:: Attempts
   :header-rows: 1

   * - Attempt
     - Sites
     - Tile
     - Top
   * - 1 (tile-spare-4, top-spare-4)
     - free sites with at least three free M2 tracks over the group, the flops first two to a group
     - tie nets routed clean in 4 passes (62, 37, 32, 0), no base net changed; not signed off
     - the router stopped after 64 passes at 10 markers, M2 shorts and spacing at four groups where the only track reaching a spare's pins was taken
   * - 2 (tile-spare-5, top-spare-5)
     - two free tracks, one of them crossing every pin to be tied
     - stopped at 3 markers after 14 passes
     - stopped at 20 markers after 11 passes
   * - 3 (tile-spare-6, top-spare-6, tile-spare-7, top-spare-7)
     - three free tracks, one crossing every pin, the M2 shapes of flops and clock gates clear of base wires, and from runs tile-spare-7 and top-spare-7 a check of each round that moves the groups it names
     - tile-spare-6: routed clean in 4 passes, sign-off routing check 4 M2 corner-spacing markers between tie wires and base wires; tile-spare-7: round 1 names 3 groups, round 2 clean, SIGNOFF PASS but for the pending row that it made obsolete
     - top-spare-6: routed clean in 6 passes, sign-off routing check 28 markers and DRC 10 (M2.S.6, corner to corner); top-spare-7: round 1 names 13 groups, round 2 clean

In attempt 1 two flops shared a group, and the group found free room only up to 16.3 um from cluster ``core06``'s point, so the flops went one to a group (8.0 um). The first check of attempt 3 ran in the stage's own session, and the checker then gave the first round's markers again in every later round, because it keeps the design that it read first. The check now runs in a session of its own.

The markers of attempt 3's first round, by kind:

.. list-table:: Markers of the first check round, attempt 3
   :header-rows: 1

   * - Marker
     - Tile
     - Top
   * - M2 corner spacing, tie wire and base wire
     - 4
     - 10
   * - M2 end-of-line keep-out or spacing, spare flop or clock gate and base wire
     - 0
     - 15
   * - M2 end-of-line keep-out, tie wire and base wire
     - 0
     - 3

Router lines of attempt 3:

.. code-block:: text

   tile:  spares 169, tie cells 104, clusters 13
          nets held as special wiring 17591, tie nets 104
          round 1  [INFO DRT-0199]   Number of violations = 58, 39, 35, 0
                   round 1: spare groups with violations 3 flop_b_core03 inv_core04 flop_a_core07
          round 2  [INFO DRT-0199]   Number of violations = 90, 39, 35, 0
                   round 2: spare groups with violations 0
          tie nets routed 104 in 2 rounds
   top:   spares 299, tie cells 184, clusters 23
          nets held as special wiring 35421, tie nets 184
          round 1  [INFO DRT-0199]   Number of violations = 51, 28, 5, 4, 4, 0
                   round 1: spare groups with violations 13 clock_gate_spine4 flop_b_east00 flop_a_east01 ...
          round 2  [INFO DRT-0199]   Number of violations = 38, 15, 5, 4, 4, 0
                   round 2: spare groups with violations 0
          tie nets routed 184 in 2 rounds
   top repair:  no change: setup 9.2 ps, hold 7.9 ps, repair on

Each tie-route session took about 2 minutes of routing in the tile and 1.5 minutes in the top, after pin access. ``scripts/spare_moves.py`` finds no base net with a changed wire at either level (0 in the tile with 104 tie nets, 0 in the top with 184).

.. image:: ../doc/images/xbar_tile_spare_sites.png
   :width: 500

Cluster ``core06`` of the tile after the change: each group in one row with its tie wire (orange) on its own track, and no base wire moved.

.. image:: ../doc/images/xbar_top_spare_sites.png
   :width: 400

Cluster ``east00`` of the top after the change.

Most groups lie within 5 um of their cluster's point (88 of 104 in the tile, 126 of 184 in the top). The farthest are flops, whose M2 obstructions need a stretch of row with no M2 wire over it: 14.8 um in the tile (``flop_a_core07``, moved once by the check) and 27.4 um in the top (``flop_b_east02`` in the configuration strip).

Size of the change
------------------

The goals of ``signoff/xbar_tile_spare.toml`` and ``signoff/xbar_top_spare.toml`` were set from the new plan before the first run: the spares and tie cells added (13 and 23 clusters of 13 spares and 8 tie cells), none removed, moved or resized, and no more routed nets than the plan's new tie nets, so that no base net is routed again. The frozen table is that of release 1.3.

.. list-table:: Frozen check, runs tile-spare-8 and top-spare-8
   :header-rows: 1

   * - Figure
     - Tile
     - Goal
     - Top
     - Goal
   * - cells_added
     - 273
     - at most 273
     - 483
     - at most 483
   * - cells_removed, cells_moved, cells_resized
     - 0, 0, 0
     - 0
     - 0, 0, 0
     - 0
   * - nets_rerouted
     - 104
     - at most 104
     - 184
     - at most 184

Ports, pins, pin order, outline, clock tree, placement and logic show 0 changes at both levels, with 39 clock-tree and 26 logic changes of the tile and 69 and 46 of the top allowed by the exceptions for the spare flops and clock gates, as in release 1.3. Equivalence and the RTL check proved both netlists with no entry for the spares.

Before and after
----------------

.. list-table:: Sign-off of release 1.3 (runs tile-spare-3 and top-spare-3) and release 1.3.1 (runs tile-spare-8 and top-spare-8)
   :header-rows: 1

   * - Figure
     - Tile, 1.3
     - Tile, 1.3.1
     - Top, 1.3
     - Top, 1.3.1
   * - setup at SS, func
     - +14.1 ps
     - +14.2 ps
     - +9.3 ps
     - +9.2 ps
   * - hold at FF, func
     - +5.4 ps
     - +5.4 ps
     - +7.9 ps
     - +7.9 ps
   * - static IR drop, VDD and VSS
     - 0.727%, 0.682%
     - 0.727%, 0.681%
     - 1.337%, 1.335%
     - 1.337%, 1.335%
   * - power at the workload, TT
     - 13.74 mW
     - 13.74 mW
     - 128.2 mW
     - 128.2 mW
   * - leakage at TT
     - 13.86 uW
     - 13.86 uW
     - 85.68 uW
     - 85.68 uW
   * - standard-cell area
     - 2,923.5 um2
     - 2,926.9 um2
     - 4,245.3 um2
     - 4,251.3 um2
   * - wire length
     - 123,370 um
     - 123,335 um
     - 353,230 um
     - 353,062 um
   * - clock reference, SS func
     - 157.7 ps
     - 157.7 ps
     - 446.5 ps
     - 446.5 ps

The top's setup is 0.1 ps below release 1.3's and equal to release 1.2's (+9.2 ps in run eco-4). The cause of the 0.1 ps was not traced. The tile's hold and the top's hold equal release 1.2's (runs tile-9 and eco-4). No base net was routed anew, so no slew or sink timing of a base net changed by the spare stage, and the repair stage of the top found nothing to do.

Release 1.3.1
-------------

Release 1.3.1 is commit 3a3ac22. A clean checkout of it, with an empty build folder, ran ``make -j2 signoff SIGNOFF_JOBS=14``. That rebuilt the tile of release 1.1 (run tile-11), the top of release 1.1 (run top-19) and the ECO's top of release 1.2 (run eco-6), added the spares (runs tile-spare-8 and top-spare-8), signed off both spare levels with ``--record`` and ran the project's own checks on them. ``signoff run --release`` then ran on each spare level in the same build, each with its own output folder, and ``make handoff`` wrote the hand-off views.

.. list-table:: Release run of commit 3a3ac22
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``make -j2 signoff SIGNOFF_JOBS=14``
     - rc 0: tile-spare-8 SIGNOFF PASS (29 checks), top-spare-8 SIGNOFF PASS (32 checks), every own check passes
     - 7,927 s
   * - sign-off's rebuilt check
     - the netlist and DEF of tile-11, top-19, eco-6, tile-spare-8 and top-spare-8 equal their digests in ``release/digests/``
     - in the make run
   * - own checks on top-spare-8 with tile-spare-8
     - RESET SIM, SCAN SHIFT (36 chains of 1,107 or 1,108 flops, 26 spare flops of the tile and 46 of the top on no chain), SLVT SHARE (top 4.7%, tile 1.2%), FLAT TIMING (setup +3.1 ps at SS, hold +6.3 ps at FF, insertion 499.0 ps and skew 48.7 ps at SS func, 551.3 ps at SS shift), IR PLACEMENTS (worst 2.017%, 2.521% at 1.25 times, tile 5 on VSS) all PASS
     - in the make run
   * - ``signoff run signoff/xbar_tile_spare.toml --release``
     - SIGNOFF PASS: 30 checks, record 18 of 18
     - 467 s
   * - ``signoff run signoff/xbar_top_spare.toml --release``
     - SIGNOFF PASS: 33 checks, levels 1 of 1, faults 2 of 2, record 19 of 19
     - 1,530 s
   * - ``make handoff``
     - HANDOFF CHECK PASS: 592 pins of the spare tile and 5,457 of the spare top agree in LEF, netlist, Liberty at SS, TT and FF, and pin order
     - 334 s

The spare stages of the release run chose the same sites, needed the same two rounds and named the same groups in their first check round as the development runs tile-spare-7 and top-spare-7, and their netlists and DEFs equal the digests committed from those runs. The top's repair stage found nothing to do (no change: setup 9.2 ps, hold 7.9 ps). Both planted faults of ``xbar_top-spare`` failed the bench as they must: ``bench_missing_bank_write`` and ``bench_ready_low_while_response_held``, which only the ready rule in ``finish_run`` sees (:doc:`../doc/verification`).

.. image:: ../doc/images/xbar_tile_spares.png
   :width: 300

The spare tile of run tile-spare-8 with its 273 new cells in red (``scripts/eco_picture.py``). ``make pictures`` draws it from the tile of the delivered release, now release 1.6, where the spares stand as in run tile-spare-8.

.. image:: ../doc/images/xbar_top_spares.png
   :width: 600

The spare top of run top-spare-8 with its 483 new cells, the 15 clusters of the top region at the east end and one in the spine under each tile. ``make pictures`` draws it from the final top of the delivered release, now release 1.6.1, where the spares stand as in run top-spare-8.

The digests of both spare levels in ``release/digests/`` replace those of release 1.3 (commit 5b26093), and the spare-cell maps ``doc/spares/xbar_tile.csv`` and ``doc/spares/xbar_top.csv`` were written again by ``make spare-maps``, equal in the development build and the release run.

Not checked
-----------

The site rule and the check round serve these two databases. A group that no place within 32 um of its point can hold stops the stage, and a group still named by the check after four rounds stops it too. Neither happened here, but no run has shown how many rounds a denser level would need. The check in each round uses the router's own checker. On the sites of runs tile-spare-6 and top-spare-6 its first round found the same number of markers of the same kinds as sign-off's routing check of those runs (4 in the tile, 28 in the top), and the top's 10 corner-spacing markers match the 10 findings of the DRC rule M2.S.6. No fix has yet been made with a spare, so the claim that a change needs the metal and via layers alone still rests on free spare inputs and a tie cell in every group.

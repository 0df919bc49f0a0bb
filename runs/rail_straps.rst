Rail straps of release 1.6.2
============================

The top's GDS of release 1.6.1 breaks the kit's rule M4.AUX.3 (M4 may not bend) at the east edge of tile 5, and the same shapes are in every top since release 1.1. Sign-off did not see them, because its DRC deck runs on a fifth of the top's 10 um windows and none of its runs drew a window there. Release 1.6.2 draws the M4 rail straps of the floorplan again, at a width that the kit allows, in a last stage on the routed top of release 1.6.1 (``flow/xbar_top/rail_straps.tcl``). A new own check, ``checks/metal_rules.py``, measures the bend rule and the M1 to M3 gaps at short edges, which the deck does not report, over each whole die.

Cause
-----

Under and above each tile the floorplan lays an M4 strap, 0.048 um wide, over each of the six rails that the cut-back M5 straps no longer reach (``flow/xbar_top/pin_clearance.tcl``, 96 straps). A strap runs from the tile's west edge to its east edge and is joined to its rail by the grid's via stacks. At x = 492.912 um, the east edge of tile 5, an M5 strap of the grid stands right on the tile edge, and the M4 pad of its M4 to M5 via (0.104 x 0.024 um) reaches 6 nm past the strap's end. The merged shape then has a 0.024 um step at the strap's end:

.. code-block:: text

   VSS strap   419.472 9.156 492.912 9.204   M4, 0.048 um
   VIA45 pad   492.814 9.168 492.918 9.192   M4, at x = 492.866 um

The 0.048 um width itself is an even multiple of the M4 minimum width, which the kit's rule M4.W.3 forbids. The flow's deck does not see that either, because it applies M4.W.3 only to shapes shorter than 0.481 um.

The whole-die check gives the same 12 markers, two at each of the six straps of tile 5's east edge, on every rebuilt top of releases 1.1 to 1.6 (runs metal-rules-1 and metal-rules-2, table below):

.. code-block:: text

   M4.AUX.3 bend: 12
     (492.912, 9.192)
     (492.912, 9.168)
     ...
     (492.912, 85.848)

Sign-off's deck
---------------

On the top, sign-off's DRC check runs the deck on 134 of 666 windows, and ``--seed`` draws others. Every signed-off run of the top passed its DRC check, so none of their windows held these places. With ``--only drc --seed 23`` the windows cover tile 5's east edge, and on release 1.1's rebuilt top the check fails on all 12 markers (run rails-probe-1, 2,522 s):

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 2522 s
           fail rule/M4.AUX.3: 12 of 'M4 may not bend' at (492.91, 84.77) in xbar_top, (492.91, 84.79) in xbar_top, (492.91, 85.31) in xbar_top and 9 more; stock blocks have none
           note: the deck ran on 134 of the die's 666 windows; --seed draws others

The deck's gap rules of M1 to M3 (S.2 to S.5, tip-to-side and tip-to-tip gaps of 25 to 31 nm) keep a marker only when it touches no edge of another length class. The marker of a gap at a wire end touches the wire's sides, so the deck does not report it. On a drawn case with two M1 wire ends 30 nm wide and 25 nm apart, two M2 wire ends 20 nm apart and an M3 wire end 22 nm from the side of a wide shape (``tests/cases/metal_rules/gaps.txt``) the deck gives no marker, and on the bend case (``bend.txt``) it gives the two M4.AUX.3 markers. The own check measures both groups over the whole die, and ``signoff/pending`` lists the two limits of the deck as a fault of the tool.

Fix
---

The stage ``5_eco`` of the reset ECO's build folder (``flow/xbar_top/rail_straps.tcl``) follows the threshold swaps (now ``5_swaps``) and draws each of the 96 straps again at 0.024 um, centred on its rail as before. That is the height of the M4 pads of the via stacks on the rail, so each pad lies inside its strap. Where a pad crosses a strap's end, the strap is drawn out to the pad's far end (6 straps, all at tile 5's east edge). A pad of another height on a strap stops the stage. No cell, signal wire or via changes.

The narrower strap spaces its neighbours further apart, and the rail keeps its stacks every 1.08 um. The strap's resistance doubles. On release 1.1's top with the straps drawn again (run rails-probe-1), sign-off's power and IR checks give a worst static drop of 1.2473% on VDD and 1.1344% on VSS, against 1.2469% and 1.1343% before, both at clock buffers of the top region. In the spine and the band west of the top region the worst drop on VDD rose from 7.146 to 7.153 mV, and no pin's drop rose by more than 1.5 mV.

Measured
--------

The own check on the levels rebuilt from the flow of commit 243f22d, which no later commit changes, each of whose netlist and DEF equals its committed digest, and on release 1.1's top with the stage applied to its final database (run rails-probe-1). Run metal-rules-1 measured M2 and M3 and the bends on the tops of releases 1.1 to 1.5 and four tiles. Run metal-rules-2, with M1 added to the check (commit 1941e45), measured every level again, with the tops of releases 1.6 and 1.6.2, and gave the counts below. Release 1.6.1's top is not built any more, since its build folder now ends with the new stage, so it was not measured.

.. list-table:: Whole-die metal rules (run metal-rules-2)
   :header-rows: 1

   * - Level
     - M4 to M7 bends
     - M1 gap markers (S.1, S.3)
     - M2 and M3 gap markers
     - Time
   * - tile, release 1.1 (``build/xbar_tile``)
     - 0
     - 0
     - 0
     - 22 s
   * - tile, release 1.3.1 (``build/xbar_tile_spare``)
     - 0
     - 0
     - 0
     - 22 s
   * - tile, release 1.5 (``build/xbar_tile_power``)
     - 0
     - 0
     - 0
     - 22 s
   * - tile, release 1.6 (``build/xbar_tile_clock``), delivered
     - 0
     - 0
     - 0
     - 28 s
   * - top, release 1.1 (``build/xbar_top``)
     - 12
     - 0
     - 0
     - 5.5 min
   * - top, release 1.2 (``build/xbar_top_eco``)
     - 12
     - 0
     - 0
     - 5.2 min
   * - top, release 1.3.1 (``build/xbar_top_spare``)
     - 12
     - 0
     - 0
     - 5.9 min
   * - top, release 1.4 (``build/xbar_top_metal``)
     - 12
     - 0
     - 0
     - 5.4 min
   * - top, release 1.5 (``build/xbar_top_power``)
     - 12
     - 0
     - 0
     - 5.7 min
   * - top, release 1.6 (``build/xbar_top_clock``)
     - 12
     - 0
     - 0
     - 4.9 min
   * - top, release 1.1 with the straps drawn again (``build/probe_rails11``)
     - 0
     - 0
     - 0
     - 4.8 min
   * - top, release 1.6.2 (``build/xbar_top_reset``), delivered
     - 0
     - 0
     - 0
     - 5.3 min

Sign-off on release 1.1's top, before and after the stage (run rails-probe-1, ``--only drc --seed 23`` and ``--only power,ir``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - drc, rule M4.AUX.3
     - FAIL, 12 markers
     - PASS
   * - drc, markers in rules that stock blocks break too (not judged)
     - 175,461 in 19 rules
     - 171,759 in 18 rules
   * - of these, V3.M4.AUX.2 (a V3 narrower than its M4)
     - 3,702
     - 0
   * - static drop, VDD
     - 1.2469%
     - 1.2473%
   * - static drop, VSS
     - 1.1343%
     - 1.1344%

The V3 cuts of the strap's via stacks are 0.024 um wide, so in a 0.048 um strap they broke V3.M4.AUX.2, which sign-off counts with the grid's via arrays and does not judge. In the narrower strap they are as wide as the metal. The power of both runs is that of the top's own cells (18.31 mW), because this build folder held no sign-off run of the tile, so the two drops are estimates that serve only to compare the straps.

On M1 the check measures S.1 and S.3, and no level has a marker. The kit's cells and the router's vias on their pins break M1's other gap rules (S.2, S.4 and S.5), which sign-off counts as stock and does not judge, so the check leaves them out. ``scripts/m1_gap_sort.py`` measures these three rules as the check would and sorts each marker by the cells that hold the M1 on its two sides (kit cells, the router's via cells, or the level's own wiring). Run m1-sort-1 (``make m1-gap-sort GAP_SORT_TILE=build/xbar_tile GAP_SORT_TOP=build/xbar_top``) measured the GDS of release 1.1's tile and top from a release run of commit 0aded26, whose netlists and DEFs equal their committed digests. Every marker touches the M1 of a kit cell, and none lies between the level's own wires alone:

.. list-table:: M1 S.2, S.4 and S.5 markers (runs m1-sort-1 and m1-sort-2)
   :header-rows: 1

   * - Sides of the gap
     - Tile, release 1.1
     - Top, release 1.1, tiles included
     - Tile, release 1.6, delivered
     - Top, release 1.6.2, delivered, tiles included
   * - a kit cell's M1 and a via pad of the router on a pin
     - 6,407
     - 59,777
     - 7,224
     - 67,078
   * - two shapes inside one kit cell
     - 119
     - 1,143
     - 107
     - 969
   * - other
     - 0
     - 0
     - 0
     - 0
   * - total
     - 6,526
     - 60,920
     - 7,331
     - 68,047

Run m1-sort-2 ran the same script on the delivered levels of that release run, whose netlists and DEFs equal their committed digests (``scripts/m1_gap_sort.py`` on ``build/xbar_tile_clock`` and ``build/xbar_top_reset``). The markers inside one kit cell come from the layouts of 8 to 14 masters on each level, most of them ``AND4x1``, ``OA211x2`` and ``ICGx2`` (18 to 25 nm gaps).

Sign-off of release 1.6.2
-------------------------

The chain was rebuilt from committed files in the build folder of run metal-rules-1, and every level before the new top equals its committed digest. Release 1.6.2's top has release 1.6.1's netlist and a new DEF, whose digest is committed with it. Release 1.6's tile was signed off again in the same folder (run tile-clock-7), and then the new top (run top-reset-11), with ``--record``:

.. code-block:: text

   SIGNOFF PASS xbar_tile-clock: 29 passed; not applicable: macros, antenna, levels, faults, record
   PASS  drc          3 of 3 items passed, 2479 s
           note: the deck ran on 134 of the die's 666 windows; --seed draws others
   PASS  ir           2 of 2 items passed, 1041 s
   SIGNOFF PASS xbar_top-reset: 32 passed; not applicable: antenna, record

``--only drc --seed 23`` on the new top, whose windows hold tile 5's east edge, passed in 2,255 s (run top-reset-drc23-1). The two runs count 175,125 and 175,487 markers in 17 rules that stock blocks break too, which sign-off does not judge.

.. list-table:: Release 1.6.1 (run top-reset-10) and release 1.6.2 (run top-reset-11)
   :header-rows: 1

   * - Figure
     - Release 1.6.1
     - Release 1.6.2
   * - setup slack, SS
     - +13.3 ps
     - +13.3 ps
   * - hold slack, FF
     - +8.0 ps
     - +8.0 ps
   * - clock reference, SS
     - 445.6 ps
     - 445.6 ps
   * - power at the workload, TT
     - 114.104 mW
     - 114.102 mW
   * - static drop, VDD
     - 1.141%, 7.99 mV at a clock buffer of the top region
     - 1.205%, 8.43 mV at ``spine_ctl_phase_1_tile5`` (465.264, 9.99)
   * - static drop, VSS
     - 1.181%
     - 1.181%, 8.27 mV in ``u_tile5``
   * - nets whose wires differ from release 1.6's top
     - 6,598
     - 6,600
   * - whole-die metal rules (own check)
     - not measured
     - PASS, 0 markers

The worst point on VDD moved to a spine repeater over tile 5, whose rail has a narrowed strap. To measure the change alone, sign-off's power and IR checks ran on release 1.6.1's layout as it stood before the new stage, in the same build folder and with the same tile run (run straps-probe-2, ``build/probe_straps1061``). They gave 1.141% on VDD and 1.181% on VSS, as in release 1.6.1's release run. Against that run, the repeater's drop rose from 6.91 to 8.43 mV, no pin's drop on VDD rose by more than 1.52 mV or on VSS by more than 1.18 mV, and the worst VSS drop stayed at 8.27 mV in tile 5.

The own checks on the new top with release 1.6's tiles (``make own-checks``) all passed: RESET SIM PASS with ``--early-ready --bank-drain``, SCAN SHIFT PASS on 36 chains, SLVT SHARE PASS (3.0% top, 0.0% tile), FLAT TIMING PASS (setup +13.3 ps at SS, hold +7.7 ps at FF, insertion 503.5 ps, skew 35.3 ps), IR PLACEMENTS PASS (worst 1.797% on tile 5's VSS, 2.247% at 1.25 times) and METAL RULES PASS on both levels. The build's GDS cell check gave GDS CELLS PASS (132 kit cells), and ``make handoff-1062`` wrote the views of release 1.6's tile and the new top and gave HANDOFF CHECK PASS (592 and 5,457 signal pins).

Release run
-----------

Run release-1062-1 ran ``make -j2 signoff SIGNOFF_JOBS=14`` on a clean clone of commit 0aded26 with an empty build folder and ended with rc 0 in 5 h 18 min. All 11 levels equal their committed digests, and the GDS cell check passed (132 kit cells). Sign-off gave the figures of the development build:

.. code-block:: text

   SIGNOFF PASS xbar_tile-clock: 29 passed; not applicable: macros, antenna, levels, faults, record
   PASS  drc          3 of 3 items passed, 728 s
           note: the deck ran on 134 of the die's 666 windows; --seed draws others
   SIGNOFF PASS xbar_top-reset: 32 passed; not applicable: antenna, record

The top's setup slack is +13.3 ps at SS, hold +8.0 ps at FF, power 114.1 mW and the static drop 1.205% (8.43 mV). The tile's slacks are +6.3 and +7.0 ps at 12.137 mW. Every own check passed: RESET SIM PASS, SCAN SHIFT PASS, SLVT SHARE PASS (3.0% and 0.0%), FLAT TIMING PASS (setup +13.3 ps, hold +7.7 ps, insertion 503.5 ps, skew 35.3 ps), IR PLACEMENTS PASS (1.797%) and METAL RULES PASS on both levels.

What is open
------------

- ``signoff run --release`` was not run on the levels of release 1.6.2, because the ``tool:`` row ``xbar_*:drc`` of ``signoff/pending`` is open for its levels, and the release bars allow no open row.
- The tops of releases 1.1 to 1.6.1 and the 1.2 GHz grade's top keep the 0.048 um straps. The check was run on the rebuilt tops of releases 1.1 to 1.6 (12 bends each), not on those of release 1.6.1 or the grade.
- The narrower straps raise the worst static drop on VDD from 1.141% to 1.205%, against the limit of 1.6%.
- The check leaves out M1's stock gap rules (S.2, S.4 and S.5), which ``make m1-gap-sort`` measures but does not judge, corner gaps (S.6) and every other rule of the deck outside sign-off's windows, which still cover 134 of the top's 666.

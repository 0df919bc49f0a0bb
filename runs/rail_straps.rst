Rail straps of release 1.6.2
============================

The top's GDS of release 1.6.1 breaks the kit's rule M4.AUX.3 (M4 may not bend) at the east edge of tile 5, and the same shapes are in every top since release 1.1. Sign-off did not see them, because its DRC deck runs on a fifth of the top's 10 um windows and none of its runs drew a window there. Release 1.6.2 draws the M4 rail straps of the floorplan again, at a width that the kit allows, in a last stage on the routed top of release 1.6.1 (``flow/xbar_top/rail_straps.tcl``). A new own check, ``checks/metal_rules.py``, measures the bend rule and the M2 and M3 gaps at short edges, which the deck does not report, over each whole die.

Cause
-----

Under and above each tile the floorplan lays an M4 strap, 0.048 um wide, over each of the six rails that the cut-back M5 straps no longer reach (``flow/xbar_top/pin_clearance.tcl``, 96 straps). A strap runs from the tile's west edge to its east edge and is joined to its rail by the grid's via stacks. At x = 492.912 um, the east edge of tile 5, an M5 strap of the grid stands right on the tile edge, and the M4 pad of its M4 to M5 via (0.104 x 0.024 um) reaches 6 nm past the strap's end. The merged shape then has a 0.024 um step at the strap's end:

.. code-block:: text

   VSS strap   419.472 9.156 492.912 9.204   M4, 0.048 um
   VIA45 pad   492.814 9.168 492.918 9.192   M4, at x = 492.866 um

The 0.048 um width itself is an even multiple of the M4 minimum width, which the kit's rule M4.W.3 forbids. The flow's deck does not see that either, because it applies M4.W.3 only to shapes shorter than 0.481 um.

The whole-die check gives the same 12 markers, two at each of the six straps of tile 5's east edge, on every rebuilt top that it measured (run metal-rules-1, table below):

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

The deck's gap rules of M1 to M3 (S.2 to S.5, tip-to-side and tip-to-tip gaps of 25 to 31 nm) keep a marker only when it touches no edge of another length class. The marker of a gap at a wire end touches the wire's sides, so the deck does not report it. On a drawn case with two M2 wire ends 20 nm apart and an M3 wire end 22 nm from the side of a wide shape (``tests/cases/metal_rules/gaps.txt``) the deck gives no marker, and on the bend case (``bend.txt``) it gives the two M4.AUX.3 markers. The own check measures both groups over the whole die, and ``signoff/pending`` lists the two limits of the deck as a fault of the tool.

Fix
---

The stage ``5_eco`` of the reset ECO's build folder (``flow/xbar_top/rail_straps.tcl``) follows the threshold swaps (now ``5_swaps``) and draws each of the 96 straps again at 0.024 um, centred on its rail as before. That is the height of the M4 pads of the via stacks on the rail, so each pad lies inside its strap. Where a pad crosses a strap's end, the strap is drawn out to the pad's far end (6 straps, all at tile 5's east edge). A pad of another height on a strap stops the stage. No cell, signal wire or via changes.

The narrower strap spaces its neighbours further apart, and the rail keeps its stacks every 1.08 um. The strap's resistance doubles. On release 1.1's top with the straps drawn again (run rails-probe-1), sign-off's power and IR checks give a worst static drop of 1.2473% on VDD and 1.1344% on VSS, against 1.2469% and 1.1343% before, both at clock buffers of the top region. In the spine and the band west of the top region the worst drop on VDD rose from 7.146 to 7.153 mV, and no pin's drop rose by more than 1.5 mV.

Measured
--------

The own check on the levels rebuilt from commit 243f22d (run metal-rules-1), each of whose netlist and DEF equals its committed digest, and on release 1.1's top with the stage applied to its final database (run rails-probe-1):

.. list-table:: Whole-die metal rules
   :header-rows: 1

   * - Level
     - M4 to M7 bends
     - M2 and M3 gap markers
     - Time
   * - tile, release 1.1 (``build/xbar_tile``)
     - 0
     - 0
     - 11 s
   * - tile, release 1.3.1 (``build/xbar_tile_spare``)
     - 0
     - 0
     - 11 s
   * - tile, release 1.5 (``build/xbar_tile_power``)
     - 0
     - 0
     - 11 s
   * - tile, release 1.6 (``build/xbar_tile_clock``), delivered
     - 0
     - 0
     - 11 s
   * - top, release 1.1 (``build/xbar_top``)
     - 12
     - 0
     - 3 min
   * - top, release 1.2 (``build/xbar_top_eco``)
     - 12
     - 0
     - 3 min
   * - top, release 1.3.1 (``build/xbar_top_spare``)
     - 12
     - 0
     - 3 min
   * - top, release 1.4 (``build/xbar_top_metal``)
     - 12
     - 0
     - 3 min
   * - top, release 1.5 (``build/xbar_top_power``)
     - 12
     - 0
     - 3 min
   * - top, release 1.1 with the straps drawn again
     - 0
     - 0
     - 3 min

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

M1 is not in the check. On release 1.1's tile the same gap rules give 6,526 markers on M1, 6,407 of them touching the rails or the router's via pads on the cells' pins, the class that sign-off counts as stock for the kit's cells (M1.S.2, M1.S.4-5).

What is open
------------

- Release 1.6.2's top, the reset ECO's build folder with the new stage, has not been built, so it has no whole-die check, sign-off run, digest or hand-off views yet. ``release/digests/xbar_top_reset.sha256`` is release 1.6.1's, and sign-off's rebuilt check fails on the new top until ``make commit-digests`` records it.
- The tops of releases 1.1 to 1.6.1 and the 1.2 GHz grade's top keep the 0.048 um straps and their bends. The check was run on the rebuilt tops of releases 1.1 to 1.5 (12 bends each), not on those of releases 1.6 and 1.6.1, whose build had not finished, nor on the grade's.
- The check leaves out M1, corner gaps (S.6) and every other rule of the deck outside sign-off's windows.

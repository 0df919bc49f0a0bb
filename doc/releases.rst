Releases
========

Waiheke-XBAR has had ten releases, from 1.0 to 1.6.2. Release 1.3 was not signed off and was replaced by release 1.3.1. The RTL of release 1.1 is frozen, and the outline is fixed at 732.672 x 87.480 um (64,094 um2). Every later release is a change made on the final databases of an earlier one, and none of them moves a cell of its base. ``make signoff`` rebuilds the chain from release 1.1 up to release 1.6.2, so every release stays buildable from a clean checkout of its commit.

Release 1.6.2 is the current release and is signed off at both levels, in a release run from a clean checkout of commit 0aded26 (run release-1062-1). It is release 1.6.1 with the top's M4 rail straps drawn again, because the GDS of every top since release 1.1 breaks the kit's rule that M4 may not bend at the east edge of tile 5, where sign-off's DRC windows did not reach (12 places on each rebuilt top of releases 1.1 to 1.6). Release 1.6.1 keeps the bank writes of cells already reported done when reset acts in traffic. Its RTL, model and bench are patches in ``eco/reset``, and it changes release 1.6's top by a functional ECO and keeps release 1.6's tile.

The table lists the releases newest first, and the sections below follow the same order.

.. list-table:: Releases
   :header-rows: 1

   * - Release
     - Commit
     - Change
     - Release run
     - Sign-off
     - Run record
   * - 1.6.2
     - a1f337b
     - the top's 96 M4 rail straps drawn again at 0.024 um, out over the via pads at their ends, in a last stage on release 1.6.1's routed top
     - release-1062-1 from 0aded26, rc 0 in 5 h 18 min
     - SIGNOFF PASS at both levels (tile-clock-7 and top-reset-11, and again in release-1062-1), ``--release`` not run
     - *Rail straps of release 1.6.2*
   * - 1.6.1
     - 06124c6
     - reads issued before reset acts still write their banks: the rotator's clear tied low and the first stage's addresses and phase cleared with its enables, made as a patch of 1,514 cells on release 1.6's routed top
     - tile-clock-6, top-reset-10
     - SIGNOFF PASS at both levels, with and without ``--release``
     - *Reset repair of release 1.6.1*
   * - 1.6
     - f3ec96b
     - the clock trees of both levels built again for power, LVT leaves of up to 30 flops in the tile and LVT leaves under SLVT branches in the top region, every net routed again
     - tile-clock-5, top-clock-11
     - SIGNOFF PASS at both levels, with and without ``--release``
     - *Clock trees of release 1.6*
   * - 1.5
     - 08e136a
     - 3,319 cells of the tile and 2,423 of the top moved to a higher threshold, and 61 hold buffers of the top taken out
     - tile-power-4, top-power-5
     - tile SIGNOFF PASS, top SIGNOFF OPEN on the power goal
     - *Power recovery of release 1.5*
   * - 1.4
     - d051825
     - identification revision 1 and ``cfg_in_ready`` low before reset acts, made in metal on two spares of the top
     - tile-spare-10, top-metal-3
     - SIGNOFF PASS at both levels
     - *Metal change of release 1.4*
   * - 1.3.1
     - 3a3ac22
     - spare cells at both levels, sited clear of the base's wiring
     - tile-spare-8, top-spare-8
     - SIGNOFF PASS at both levels
     - *Spare sites clear of the base's wiring*
   * - 1.3
     - 5b26093
     - the same spare cells, sited in free sites alone
     - tile-spare-3, top-spare-3
     - SIGNOFF OPEN at both levels, replaced by release 1.3.1
     - *Spare cells*
   * - 1.2
     - 5ef3895
     - error counters that clear on read, by an ECO on the routed top
     - tile-9, eco-4
     - SIGNOFF PASS at both levels
     - *Counters that clear on read*
   * - 1.1
     - 3c9f9d0
     - tile views with the 5% derates in their input checks, and the detailed-routing stage's clock trunk kept through the repair ECO
     - tile-8, top-16
     - SIGNOFF PASS at both levels
     - *Seventh back-end pass*
   * - 1.0
     - 1d8ced5
     - first release of both levels
     - tile-7, top-13
     - SIGNOFF PASS at both levels, with flat hold and the clock reference open
     - *Sixth back-end pass*

Release 1.6.2
-------------

Release 1.6.2 changes no function and no cell. The floorplan of every top since release 1.1 lays a 0.048 um M4 strap over each of the 96 rails beside the tiles that the cut-back M5 straps no longer reach. That width is an even multiple of the M4 width, which the kit forbids, and at the east edge of tile 5 the M4 pad of a grid via reaches 6 nm past six strap ends, so that the merged metal bends there (rule M4.AUX.3, 12 markers). A last stage on release 1.6.1's routed top (``flow/xbar_top/rail_straps.tcl``, stage ``5_eco`` of ``build/xbar_top_reset``) draws every strap again at 0.024 um, the height of the pads, and out to the end of any pad that crosses its end. The threshold swaps of release 1.6.1 become stage ``5_swaps``. The sign-off configuration stays ``signoff/xbar_top_reset.toml``. The own check ``make check-metal-rules`` measures the bend rule on M4 to M7 and the M1 to M3 gaps at wire ends that sign-off judges over each whole die, where sign-off's deck reads a fifth of the top's windows and does not report such gaps.

On release 1.1's rebuilt top, which has the same straps, the stage removes all 12 bends, and sign-off's DRC at seed 23, whose windows hold that place, fails before it and passes after it (run rails-probe-1). Release 1.6.2's top, built from the chain in a development folder, has release 1.6.1's netlist and a new DEF, whose digest is committed. Sign-off gave SIGNOFF PASS for release 1.6's tile (run tile-clock-7) and for the new top (run top-reset-11), and ``--only drc --seed 23`` passed on the new top (run top-reset-drc23-1). The whole-die metal rules pass on both levels, every other own check passes as on release 1.6.1, and the hand-off views pass their pin check. Timing, power and the clock reference equal release 1.6.1's, and the worst static drop on VDD rose from 1.141% to 1.205%, within the limit of 1.6%. A release run from a clean checkout of commit 0aded26 (``make -j2 signoff SIGNOFF_JOBS=14``, run release-1062-1) ended with rc 0 in 5 h 18 min, with every level equal to its committed digest, SIGNOFF PASS at both levels with the same figures and every own check passing. ``signoff run --release`` was not run, because the ``tool:`` row ``xbar_*:drc`` of ``signoff/pending`` is open for its levels, and the release bars allow no open row. The runs are in the record *Rail straps of release 1.6.2*.

Release 1.6.1
-------------

Release 1.6.1 mends the loss of bank writes when reset acts in traffic: in releases 1.1 to 1.6 a cell whose ``done_valid`` came 1 to 3 cycles after ``rst_n`` was first sampled low was reported good with its last 1 to 3 words missing from the buffer (:doc:`interface`, section Reset). The RTL, model and bench of release 1.4 stay locked, and ``eco/reset`` patches copies of them. The layout is a functional ECO on release 1.6's final top, with release 1.6's tile unchanged: ``scripts/eco_patch.py`` proves each join of 1,514 new cells for 933 registers against the routed netlist, the patch stage (``flow/xbar_top/reset_eco.tcl`` around release 1.2's) removes the 1,669 cells of the old cones, buffers the patched nets and routes the changed nets again, two repair rounds of release 1.6 close timing, and a last stage swaps two inverters to a faster threshold of the same footprint. No cell of the base moves. Sign-off's frozen check counts 1,619 cells added, 1,669 removed and none moved, within its goals. Every run, from the DRT-1231 stops of the first runs to the slews that sign-off found, is in the run record *Reset repair of release 1.6.1*.

From a clean checkout of commit 06124c6, ``make signoff`` rebuilt releases 1.1 to 1.6 and made the reset ECO on release 1.6's top. It gave **SIGNOFF PASS** for release 1.6's tile, ``xbar_tile-clock`` (run tile-clock-6, 12.137 mW a tile), and for the top of release 1.6.1, ``xbar_top-reset`` (run top-reset-10, 114.10 mW for the block), and every own check passed on the new top with its tiles, the reset simulation with the rules of releases 1.4 and 1.6.1. ``signoff run --release`` gives **SIGNOFF PASS** for both. ``make handoff`` wrote the views of release 1.6's tile and release 1.6.1's top and passed its pin check. Every rebuilt level equals its committed digest in ``release/digests/``, and the release run's figures equal those of the development runs (tile-clock-4, top-reset-9). The stage scripts of release 1.6.1 are those of commit 29598bc, and 06124c6 adds the sign-off goal of 7,000 nets routed again and puts the reset ECO into ``make signoff``.

.. figure:: images/xbar_top.png

   The routed top of release 1.6.1 (run top-reset-9), 732.672 x 87.480 um. The eight tiles are drawn as abstracts (their M6 supply pins), with the M7 straps, the spine along the south edge and the top region at the east end. M8 and M9 are hidden.

.. figure:: images/xbar_tile.png
   :width: 400

   The routed tile of releases 1.6 and 1.6.1 (run tile-clock-4), 73.44 um square, drawn by ``scripts/layout_picture.py`` from its DEF. It shows M3 to M6 and the straps, with cells, implants and rails hidden.

Release 1.6
-----------

Release 1.6 is built by commit f3ec96b; the commits after it up to the release record change documents, records and pictures alone, and the run name that ``make clock-tables`` writes. It builds the clock trees of both levels again for power on the final databases of release 1.5, and changes no function, register, port, pin or outline; no register, clock gate, logic cell or spare moves. The tile's tree has LVT buffers with leaves of up to 30 flops or 12 clock gates, where release 1.5 had SLVT leaves of about nine sinks, and its hold is repaired again on the new tree. The top region's tree has SLVT branches and LVT leaves below the top branch's tap, and the trunk and feeds are kept. Every net of both levels is routed again, so every mask changes. Sign-off's frozen check, with goals set from the plan, counts 1,269 cells added, 852 removed, none moved or resized and 15,107 nets routed again in the tile, and 305 added, 428 removed, none moved, 23 resized and 26,787 nets routed again at the top. The plan is in :doc:`specification`, section Clock trees of release 1.6, its review in :doc:`design_review` (findings T1 to T9), and the breakdown, the trees tried and every run in the run record *Clock trees of release 1.6*.

The top's repair sizes a cell up only where the larger cell fits in its place, and its last repair round holds the trunk's wide nets apart as special wiring without pins while it routes the nets that it changed, with keep-outs around their vias on M4 and M5 where no other wire lies, so that the router keeps the wide rule and the corner spacing against them.

.. figure:: images/xbar_top_clock_east_1.6.png
   :width: 45%

   The east end of the top of release 1.6 (run top-clock-10), x = 660 to 733 um: the clock cells and nets of the top region's tree over the outline.

The block's power at the peak workload goes from 127.42 mW to 113.98 mW (10.5%), under the aim of 121.8 mW that releases 1.5 and 1.6 set, and the tile's from 13.644 to 12.137 mW. The clock group of the tile goes from 3.777 to 2.204 mW and that of the top's own cells from 4.845 to 3.465 mW. The clock reference at the top's registers is 445.4 ps at SS, within the specification's 450 ps by 5 ps. Flat timing gives setup +8.9 ps and hold +6.4 ps, above the margins of +3.0 ps and +5.0 ps, insertion 503.5 ps in func and 543.2 ps in shift and skew 35.3 ps, against 499.0 ps, 551.3 ps and 48.7 ps in release 1.5.

The mean clock arrival over every register of the block, the tiles' included, lies 9.2 ps before the mean over the top's own registers at FF (304.0 ps in flat timing against 313.2 ps in sign-off, both midway between early and late), where release 1.5 had 11.2 ps. The top's last repair round takes that lead from flat timing for input hold, where earlier releases took a fixed 15 ps, and the *Integration notes* give chip integration both figures.

From a clean checkout of commit f3ec96b, ``make signoff`` rebuilt releases 1.1 to 1.5 and built the clock trees of both levels. It gave **SIGNOFF PASS** for the tile, ``xbar_tile-clock`` (run tile-clock-5, 12.137 mW a tile), and for the top, ``xbar_top-clock`` (run top-clock-11, 113.98 mW), and every own check passed on the new top with its tiles. ``signoff run --release`` gives **SIGNOFF PASS** for both. ``make handoff`` wrote the views from the tile and the top of release 1.6 and passed its pin check. Every rebuilt level equals its committed digest in ``release/digests/``, and the release run's figures equal those of the development runs (tile-clock-4, top-clock-10). The levels below release 1.6 were built first at commit d729a93, whose scripts for them are the same, and the run times are in the run record, section Release run.

Release 1.5
-----------

Release 1.5 is commit 08e136a. It gives back power at both levels by an ECO on the released databases and changes no function, register, port, pin, outline or clock tree. In the tile of release 1.3.1, 3,319 cells move to a higher threshold (LVT to RVT where the slack allows). In the top of release 1.4, 2,423 cells do, among them 320 SLVT cells of the control bus's launch gates, spine repeaters and port buffers, and 61 hold buffers are taken out whose delay the hold slack no longer needs. Every changed cell keeps its place and pins, and no cell moved. The tile has no cell added or removed and no net routed again. At the top, 235 fill cells are added and only the 61 nets of the buffers taken out are routed again, with every other net held. Sign-off's frozen check counts 122 nets there, because it also counts the buffers' 61 output nets, which are gone.

``flow/lib/power_decide.tcl`` chooses the changes on each level's timing in both modes. It holds each change against the level's slack and against the pins' slack in flat timing of the whole block, which gives each pin its real clock arrivals in place of the top's fixed 15 ps input lead. ``flow/lib/power_eco.tcl`` makes the changes. The breakdown of where the power goes, the attempts and their figures are in the run record *Power recovery of release 1.5*.

.. figure:: images/xbar_top_power.png

   The top of release 1.5, drawn by ``make pictures`` from the database of runs top-power-3 and top-power-4. The changed cells are red and the hold buffers taken out are blue.

The aim was 5% of the block's power, 121.8 mW. Release 1.5 reaches 127.4 mW, 0.64% less than release 1.4, and misses the aim, which stays in ``signoff/pending``. The clock tree and the flops' clock pins take 62% of a tile's power, and the top's flops, clock tree and BUFx2 port buffers take 83% of the top's own, but the release may not change the clock tree. Smaller drives in the tile would have given 0.22 mW a tile more. Their 1,875 nets could not be routed clean with every other net held, because the router checks no corner spacing against held wiring, and the rounds of keep-outs did not converge. A later clock-tree job with regular-threshold buffers would give about 6.0 mW by the plan's sums (4.7%).

Release 1.5 also corrects the top's GDS. Every top GDS of releases 1.1 to 1.4 held the shapes of each kit cell that the tile also uses twice, because the stream read the tile's GDS after the kit's. The top is now streamed with the kit's cells alone, and the tile's cell is filled from the tile's own GDS. ``make check-gds-cells`` shows that each kit cell is held once, and it fails on the top of release 1.4 streamed the old way (``make check-gds-cells-cases``).

From a clean checkout of commit 08e136a, ``make signoff`` rebuilt releases 1.1 to 1.4 and made the power recovery of both levels. It gave **SIGNOFF PASS** for the tile, ``xbar_tile-power`` (run tile-power-4, 13.644 mW a tile), and **SIGNOFF OPEN** for the top, ``xbar_top-power`` (run top-power-5). Every check of the top passes but the power goal, which ``signoff/pending`` lists, and every own check passed on the new top with its tiles. ``signoff run --release`` gives **SIGNOFF PASS** for the tile and **SIGNOFF FAIL** for the top, whose release bars fail that open goal alone. ``make handoff`` wrote the views from the tile and the top of release 1.5 and passed its pin check. Every rebuilt level, both new ones among them, equals its committed digest in ``release/digests/``. The release run's figures equal those of the development runs (tile-power-2, top-power-4) to the last digit given, and the README's table names the release run.

Release 1.4
-----------

Release 1.4 is commit d051825. It is a metal-only change of the top of release 1.3.1 on two of its spares, and the tile is that of release 1.3.1. Releases 1.1 to 1.3.1 all read revision 0 and cannot be told apart at the registers, and in them a configuration request taken at the edge where reset acts is lost with no response. Release 1.4 closes these, findings C1 and C4 of the *Design review*. ``cfg_in_ready`` is low in the cycle before reset acts, so that no configuration request is taken at the edge where reset empties the request register. The identification register reads 0x581B, with revision 1 in bits 7:4 (*Interface*, sections Configuration and Reset). The RTL, model and bench patches are in ``eco/metal/``, stacked on those of release 1.2. The bench of release 1.4 passes ``config_revision``, ``config_offer_at_reset`` and ``config_offer_at_release``, and each of four planted faults of the changed lines fails it (``make metal-bench``, ``make metal-faults``).

``scripts/metal_patch.py`` finds the gate-level patch on the final netlist of release 1.3.1. The two registers whose next state changed are found by proof, and each gets one AO22 spare at the input pin of its logic that leaves the most setup slack. Every form is proved by Yosys before it is taken, and the spares are the nearest unused ones in the map. The search tries one AO22 spare for each changed register and stops where none fits. ``flow/xbar_top/metal.tcl`` rewires them and routes the nine nets whose pins changed in the metal layers alone, with every other net held. No cell was added, removed, moved or resized, no base layer changed, and the masks that changed are M1 to M5 and V1 to V4 (``make check-gds-layers``). Sign-off's frozen check held the change to goals set from the patch, with no cell added, removed, moved or resized and at most nine nets routed again. The ``cfg_in_ready`` output path does not pass the spare and keeps 236.8 ps of setup slack at SS against its 500 ps budget, and every limit holds with the same figures as in release 1.3.1. The run record is *Metal change of release 1.4*.

.. figure:: images/xbar_top_metal.png
   :width: 300

   The east strip of the top with the two spares of the change in red and the nine rerouted nets in blue. ``make pictures`` draws it from the delivered top, here that of release 1.6.1, which keeps the change as it was made.

From a clean checkout of commit d051825, ``make signoff`` rebuilt releases 1.1 to 1.3.1 and made the metal change. It gave **SIGNOFF PASS** for the spare tile (run tile-spare-10) and for the top of release 1.4, ``xbar_top-metal`` (run top-metal-3), and every own check passed. ``signoff run --release`` passed both, and ``make handoff`` wrote the views from the spare tile and the top of release 1.4. Every rebuilt level, the new top among them, equals its committed digest in ``release/digests/``. ``signoff/pending`` was empty. The README's table gives the figures of release 1.4 from this release run (run top-metal-3).

Release 1.3.1
-------------

Release 1.3.1 is commit 3a3ac22. It adds spare cells to both levels of release 1.2, about 1% of each level's placed cells, and changes no function. The tile holds 169 spares and 104 tie cells in 13 clusters. The top holds 299 spares and 184 tie cells in 23 clusters, 15 in the top region at the east end and one in the spine under each tile (*Waiheke-XBAR specification*, section Spare cells). Each cluster's spares stand in eight groups, each a row of spare, tie cell and spare with a tie net of its own that ties their inputs low, sited where the routed base leaves room for their shapes and their tie wire. The tie nets are routed in a session that holds every other net as special wiring, so no cell and no wire of release 1.2 moved. The spares are off the clock tree and the scan chains. Sign-off's frozen check, with goals set from the plan, counts 273 cells added in the tile and 483 in the top, none removed, moved or resized, and only the 104 and 184 tie nets routed.

The spare-cell maps are ``doc/spares/xbar_tile.csv`` and ``doc/spares/xbar_top.csv``, and ``scripts/nearest_spare.py`` finds the nearest unused spare of a function for a metal-only fix (*Integration notes*, section Release 1.3.1). The run record is *Spare sites clear of the base's wiring*.

From a clean checkout of commit 3a3ac22, ``make signoff`` rebuilt releases 1.1 and 1.2 and added the spares. It gave **SIGNOFF PASS** for the spare tile (run tile-spare-8) and the spare top (run top-spare-8), and every own check passed. ``signoff run --release`` passed both, and ``make handoff`` wrote the views from the spare databases. The rebuilt levels of releases 1.1 and 1.2 and both spare levels equal their committed digests in ``release/digests/``. ``signoff/pending`` was empty.

Release 1.3 (commit 5b26093) had the same spares, sited in free sites alone with two tie cells a cluster. It was not signed off, because the router moved the wires of 95 neighbouring nets in the tile and 379 in the top (run record *Spare cells*).

Release 1.2
-----------

Release 1.2 is commit 5ef3895. It is an ECO on the routed top of release 1.1, in which the three error counters clear on read. A clear keeps the increment that lands at its edge, so successive reads count every event once (*Interface*, section Configuration). The RTL, model and bench changes are patches in ``eco/``. ``flow/xbar_top/functional_eco.tcl`` makes the change on release 1.1's final database with 170 new cells and 96 removed, no cell of the base moved, and 472 nets routed again, within goals that sign-off's frozen check set from the first patch. The gate-level patch is proved register by register before layout, and sign-off proves the final netlist against the patched RTL. Twelve directed tests cover the counter reads, and the bench catches each of eight planted faults of the changed lines. The tile is not touched. The run record is *Counters that clear on read*.

From a clean checkout of commit 5ef3895, ``make signoff`` rebuilt release 1.1 and applied the ECO. It gave **SIGNOFF PASS** for ``xbar_tile`` (run tile-9) and for the ECO's top, ``xbar_top-eco`` (run eco-4), and every one of the project's own checks passed on the ECO's top with the tiles. ``signoff run --release`` passed both, and ``make handoff`` wrote the views from the ECO's database. ``signoff/pending`` was empty. Every figure of release 1.2 comes from this release run.

Release 1.1
-----------

Release 1.1 is commit 3c9f9d0, signed off at both levels (runs tile-8 and top-16, run record *Seventh back-end pass*). It is the base of release 1.2 and stays buildable. Its RTL, bench and flow scripts are unchanged, ``make`` rebuilds its tile and top, and the ECO of release 1.2 starts from that final database. Run top-17 read the timing of run top-16 on its own extraction.

Release 1.1 differs from release 1.0 (commit 1d8ced5) in two places. The tile's timing views carry the 5% derates in their input checks, and the repair ECO keeps the clock trunk of the detailed-routing stage. The views of release 1.0 held the tile's input checks at nominal delay, so the top saw 6.4 ps more hold at a tile's pin than flat timing did, and flat hold was -0.3 ps. With the derates in the views it is +6.3 ps. The ECO now holds the trunk while it routes the nets that it changes, so its router sees the trunk at its real widths, and the mean clock arrival at the top's registers goes from 471.5 ps to 446.4 ps at SS. Since release 1.0 the trunk has stood in one row south of the spine's M6 rails, and the M6 spacing faults of runs top-7 to top-12 stay gone.

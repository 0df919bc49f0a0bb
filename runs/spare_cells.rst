Spare cells
===========

Release 1.3 puts spare cells into the released final databases of both levels, the tile of run tile-9 and the ECO's top of run eco-4, so that a later fix can be made in the metal and via layers alone. The function does not change. The set, its placement and its ties are described in :doc:`../doc/specification`, section Spare cells, and the way a fix uses them in :doc:`../doc/integration`, section Release 1.3.

The set
-------

Each cluster holds the same thirteen spares: INVx2 and INVx8, BUFx2 and BUFx12f, NAND2x1, NOR2x1, AOI22x1, OAI22x1, XOR2x2, an AO22x1 as a 2:1 mux with the cluster's inverter on the select, two SDFHx1 flops and one ICGx2 clock gate, all of the regular threshold flavour. The two-input gates and the AOI22 and OAI22 serve the decodes and qualifiers where most fixes land (the configuration decode and the start control's qualifiers in the top, the staging's write enables in the tile). A flop adds a stage to a reset, cell-done or start path, the clock gate serves a new gated group of the staging, the XOR2 the rotator's phase terms, and the BUFx12f matches the control repeaters of the spine. The count was set at about 1% of each level's placed cells before the first run:

.. list-table:: Spares by cell and by area
   :header-rows: 1

   * - Level
     - Clusters
     - Spares
     - Tie cells
     - Placed cells of the base
   * - tile
     - 13 on a 5 x 5 checkerboard over the core (``core00`` to ``core12``)
     - 169, 13 of each function but 26 SDFHx1
     - 26
     - 17,356
   * - top
     - 15 on a 3 x 5 grid over the top region (``east00`` to ``east14``), the east column in the strip of the configuration and cell-done logic, and one in the spine under each tile at its control pins (``spine0`` to ``spine7``)
     - 299, 23 of each function but 46 SDFHx1
     - 46
     - 30,906, without the tiles

The maps, ``doc/spares/xbar_tile.csv`` and ``doc/spares/xbar_top.csv``, list every spare with its cell, function, cluster, place and status, and are written by ``make spare-maps`` from the final DEFs.

The stage
---------

``flow/lib/spare_cells.tcl`` reads a level's released final database and SPEF, removes the fill and starts the incremental global router. It creates each cluster's spares and its two TIELO cells, ties every spare input to one of them (the ten logic spares' 22 inputs to one, the flops' and clock gate's 11 inputs to the other), and legalizes the new cells next to the cluster's point with every cell of the base locked and one free site on each side of each new cell. It stops if a cell of the base moved or changed master, or if a net of the base gained or lost a pin. The tie nets are routed, fill is put back, and the stage extracts and writes ``5_spare``. The spares and tie cells carry dont_touch. The top's repair ECO (``flow/xbar_top/eco.tcl``) and final stage then run unchanged. The tile's repair stage routes every wire again, so the tile goes straight to its final stage, and its spare stage stops on any miss of the flow's own timing instead. The top's stage reads the spare tile's timing views, and its GDS is streamed with the spare tile's GDS.

Three findings of the first runs shaped the stage:

- The first top runs stopped on DRT-1231 (run top-spare-1 twice), at the scan-enable pins of flops in the port control next to clusters ``east13`` and ``east07``, each time after the router had taken up that scan-enable net again. A pin-access run after placing the spares found an access point on every pin of the base, equal to the one stored in the base database except on 9 pins of the clock trunk, so the pins themselves were reachable. The top's stage now routes anew, from their guides, the 198 scan-enable nets with a flop within 5 um of a cluster. Scan enable is held constant in both modes, so the new wires cost no timing, and the run routed clean with no DRT-1231.
- The new cells keep one free site on both sides, so that the pins of the spares and of their neighbours keep their access. Without it the tile's router moved 131 nets against 121 with it. The top stopped on DRT-1231 at the same pins with and without it.
- Held only by their wide nets, as in the counter ECO, the detailed router moves the wires of neighbouring nets around the new pins. Holding every other net of the tile as special wiring left 18 violations after 9 passes, most of them shorts on M2 where held wires run over spare pins, and the router then stopped with signal 11 while writing access points into the database (``odb::dbITerm::setAccessPoint``). The stage keeps the counter ECO's way, and the goal on routed nets stays open.

Router lines:

.. code-block:: text

   tile:  spares 169, tie cells 26, clusters 13
          max displacement 3.5 u (new cells only)
          nets routed 26, wide nets held as special wiring 5
          [INFO DRT-0199]   Number of violations = 211, 144, 136, 22, 0
          detailed route violations 0, nets without wires 0
   top:   spares 299, tie cells 46, clusters 23
          max displacement 7.7 u (new cells only)
          nets routed 46, nets of the base routed anew 198, wide nets held as special wiring 23
          [INFO DRT-0199]   Number of violations = 1978, 418, 322, 42, 5, 5, 0
          detailed route violations 0, nets without wires 0
   top repair:  no change: setup 9.3 ps, hold 7.9 ps, repair on

Size of the change
------------------

Runs tile-spare-2 and top-spare-2 were made on the build of release 1.2 from commit 52c75d4, whose flow and configurations are those of the release. Each level has its own sign-off configuration, ``signoff/xbar_tile_spare.toml`` (``xbar_tile-spare``) and ``signoff/xbar_top_spare.toml`` (``xbar_top-spare``), which include the level's locked limits and implementation settings and add a frozen table that starts from the released final database. It keeps ports, pins, pin order, outline, clock tree, placement and logic. Sign-off's rule for logic and clock tree does not admit a new register or clock gate, even unconnected, so the spare flops and clock gates are listed as exceptions with that reason. The goals were set from the plan before the first run: the spares and tie cells added, none removed or moved, and only the tie nets routed.

.. list-table:: Frozen check, runs tile-spare-2 and top-spare-2
   :header-rows: 1

   * - Figure
     - Tile
     - Goal
     - Top
     - Goal
   * - cells_added
     - 195
     - at most 195
     - 345
     - at most 345
   * - cells_removed
     - 0
     - 0
     - 0
     - 0
   * - cells_moved
     - 0
     - 0
     - 0
     - 0
   * - nets_rerouted
     - 121
     - at most 26
     - 425
     - at most 46

Equivalence and the RTL check proved both final netlists against the release's synthesis and RTL with no entry for the spares, and the structure check raised no constant output or unread input for them, so no allow entry was added. The clock checks count 4,429 clock pins in the tile and 4,467 in the top, as before the spares.

Ports, pins, pin order, outline, clock tree, placement and logic show 0 changes at both levels, with 39 clock-tree and 26 logic changes of the tile and 69 and 46 of the top allowed by the exceptions. The routed-net goal is missed at both levels and stands in ``signoff/pending``.

Before and after
----------------

.. list-table:: Sign-off before (runs tile-9 and eco-4) and after the spares (runs tile-spare-2 and top-spare-2)
   :header-rows: 1

   * - Figure
     - Tile, tile-9
     - Tile, spares
     - Top, eco-4
     - Top, spares
   * - setup at SS, func
     - +14.2 ps
     - +14.1 ps
     - +9.2 ps
     - +9.3 ps
   * - hold at FF, func
     - +5.4 ps
     - +5.4 ps
     - +7.9 ps
     - +7.9 ps
   * - static IR drop, VDD
     - 0.726%
     - 0.727%
     - 1.337%
     - 1.337%
   * - power at the workload, TT
     - 13.74 mW
     - 13.74 mW
     - 128.2 mW
     - 128.2 mW
   * - leakage at TT
     - 13.82 uW
     - 13.86 uW
     - 85.61 uW
     - 85.68 uW
   * - standard-cell area
     - 2,892.4 um2
     - 2,923.5 um2
     - 4,190.3 um2
     - 4,245.3 um2
   * - wire length
     - 123,210 um
     - 123,370 um
     - 352,842 um
     - 353,230 um

.. image:: ../doc/images/xbar_tile_spares.png
   :width: 300

The spare cells of the tile in red (``scripts/eco_picture.py``). ``make pictures`` draws them from the tile of the delivered release, now release 1.6, which holds the 273 spares of release 1.3.1, not the 195 of this run.

.. image:: ../doc/images/xbar_top_spares.png
   :width: 600

The spare top, with the 15 clusters of the top region at the east end and one in the spine under each tile.

Release 1.3
-----------

Release 1.3 is commit 5b26093. A clean checkout of it, with an empty build folder, ran ``make -j2 signoff SIGNOFF_JOBS=14``. That rebuilt the tile of release 1.1 (run tile-10), the top of release 1.1 (run top-18) and the ECO's top of release 1.2 (run eco-5), added the spares (runs tile-spare-3 and top-spare-3), wrote the digests of all five levels, signed off both spare levels with ``--record`` and ran the project's own checks on them. ``signoff run --release`` then ran on each spare level in the same build, each with its own output folder, and ``make handoff`` wrote the hand-off views.

.. list-table:: Release run of commit 5b26093
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``make -j2 signoff SIGNOFF_JOBS=14``
     - rc 0: tile-spare-3 SIGNOFF OPEN (goals), top-spare-3 SIGNOFF OPEN (goals, levels), every own check passes
     - 7,273 s
   * - sign-off's rebuilt check
     - the netlist and DEF of tile-10, top-18, eco-5, tile-spare-3 and top-spare-3 equal their digests in ``release/digests/`` (2 of 2 items in the tile, 3 of 3 in the top)
     - in the make run
   * - own checks on top-spare-3 with tile-spare-3
     - RESET SIM, SCAN SHIFT (36 chains of 1,107 or 1,108 flops, 26 spare flops of the tile and 46 of the top on no chain), SLVT SHARE (top 4.7%, tile 1.2%), FLAT TIMING (setup +3.0 ps at SS, hold +6.2 ps at FF, insertion 499.0 ps and skew 48.7 ps at SS func, 551.3 ps at SS shift), IR PLACEMENTS (worst 2.017%, 2.522% at 1.25 times, tile 5 on VSS) all PASS
     - in the make run
   * - ``signoff run signoff/xbar_tile_spare.toml --release``
     - SIGNOFF FAIL: 29 checks pass, record 18 of 18; goals fail on nets_rerouted (121, at most 26), since a release counts no pending row
     - 552 s
   * - ``signoff run signoff/xbar_top_spare.toml --release``
     - SIGNOFF FAIL: 31 checks pass, faults 1 of 1, record 19 of 19; goals fail on nets_rerouted (425, at most 46) and levels on the open tile, since a release counts no pending row
     - 1,593 s
   * - ``make handoff``
     - HANDOFF CHECK PASS: 592 pins of the spare tile and 5,457 of the spare top agree in LEF, netlist, Liberty at SS, TT and FF, and pin order
     - 302 s

The router lines, the frozen check (cells_added 195 and 345, cells_removed 0, cells_moved 0, nets_rerouted 121 and 425, every kept item with 0 changes beyond the 39 clock-tree and 26 logic changes of the tile's spares and the 69 and 46 of the top's) and every figure of sign-off equal those of runs tile-spare-2 and top-spare-2 above, digit for digit, and the rows that ``--record`` wrote into ``runs/signoff.csv`` equal that run's. ``make spare-maps`` on this build wrote both spare-cell maps unchanged. The top's repair stage again found nothing to do (no change: setup 9.3 ps, hold 7.9 ps). The planted fault ``bench_missing_bank_write`` failed the bench, as it must (faults 1 of 1).

Not checked
-----------

Holding every other net as special wiring was tried only in a session that read the routed database. A scratch session read from the DEF, whose routes of the tie nets would then be spliced back, was not tried, and the 18 shorts of that trial lie where held M2 wires cover spare pins, which such a session would not change by itself.

No fix has yet been made with a spare, so the claim that a change needs the metal and via layers alone rests on the spares' ties and free pins, not on a routed fix. The rerouted scan-enable nets were timed by sign-off in both modes like every other net, but no run compared their slew before and after.

Release 1.3 is replaced by release 1.3.1, whose record is :doc:`spare_sites`. That record's cause analysis also corrects one figure above: 4 of the 198 scan-enable nets that the top's stage routed anew came back on identical wires, so the router moved 185 further base nets, not 181.

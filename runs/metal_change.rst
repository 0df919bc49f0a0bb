Metal change of release 1.4
===========================

Release 1.4 changes two registers of the configuration unit of the top of release 1.3.1 with two of its spares, in the metal and via layers alone. ``cfg_in_ready`` is held low in the cycle before reset acts (finding C4), and bits 7:4 of the identification register read revision 1 (finding C1). The RTL, model and bench patches are in ``eco/metal``. The patch is found by ``scripts/metal_patch.py`` and made by ``flow/xbar_top/metal.tcl`` on the final database of the spare top of release 1.3.1, and the tile is that of release 1.3.1.

Patch
-----

Yosys cannot prove the next state of two registers equal between the synthesis of release 1.2 and that of release 1.4: ``u_config.cfg_in_ready`` and ``u_config.cfg_out_data[4]``. For each of them the script looks at every input pin of the logic that feeds only that register, and at the D pin itself, and asks which value the pin must take for the new next state. It then looks for a net of the routed netlist, or a pair of them, that gives that value through one AO22: the pin's old net AND a net, OR a net, or OR the AND of two nets. Random values of the registers and ports propose the nets. An identification read needs index 0, which uniform values give in one pattern of 256, so a second set of values holds the index bits of the request register at 0 in 92% of the patterns. A proposal must fit both sets. Without the second set only a few patterns read the identification register. The search then proposed twelve forms for ``cfg_out_data[4]`` that fit those patterns, Yosys proved none of them, and the script stopped with an error (``make check-metal-patch-cases``).

The proposals are ranked by the setup slack that they would leave, from the slack and arrival of every pin of the spare top at SS (``flow/xbar_top/metal_timing.tcl``), less 55 ps for the spare and 0.5 ps a micron for its wires. The best one is proved by Yosys, with the registers and ports as free inputs, against the patched synthesis, and then the whole patch is proved again.

.. list-table:: Patch of release 1.4
   :header-rows: 1

   * - Register
     - Pin
     - New value at the pin
     - Spare
     - Distance to its cells (um)
   * - ``cfg_in_ready``
     - C of the NOR3 ``_32734_``, which reaches D through the hold buffer ``hold8204``
     - ``_17473_`` OR ``top_reset``
     - ``spare_mux2_east11`` at (725.463, 60.075)
     - NOR3 21.4, driver of ``_17473_`` 22.2, driver of ``top_reset`` 46.9
   * - ``cfg_out_data[4]``
     - A of the OR5 ``_32472_``
     - ``_17082_`` OR (``_12369_`` AND ``_15659_``)
     - ``spare_mux2_east14`` at (725.841, 79.515)
     - OR5 18.5, drivers of the three nets 1.4, 8.6 and 10.4

The spares are unused AO22 cells that the nearest-spare finder lists at the median of each one's cells, shared out so that the sum of their distances is least. The nine nets whose pins change are routed again: the two spare outputs, which are new, the five function nets that gain a spare input or lose a pin, and the tie nets ``spare_low_xor2_east11`` and ``spare_low_xor2_east14``, which lose the spare's inputs and keep the XOR2 spare of their group. ``doc/spares/xbar_top.csv`` marks both spares as used, with the pin that each drives.

Layout
------

The stage rewires the spares on the database, writes it as DEF and routes the nine nets on M2 to M5 in a session that holds every other net as special wiring. The wires are copied back and compared with the routed DEF, and the router's checker then runs on the whole die in a session of its own. The base has 116 markers of its own in that checker, which sign-off's routing check does not count, so only a marker that names a changed net or a used spare counts. Such a marker becomes a keep-out on its layer for the changed nets, and the nets are routed again, in at most four rounds.

.. list-table:: Stage runs
   :header-rows: 1

   * - Run
     - Pins
     - Rounds
     - Result
   * - top-metal-1
     - both D pins
     - 2 (one corner-spacing marker on M3 in round 1, of the distribution register's output net)
     - routed clean, setup -7.9 ps into ``cfg_in_ready`` from ``cfg_in_valid`` and -33.3 ps into ``cfg_out_data[4]`` from ``cfg_out_ready`` at SS
   * - top-metal-2
     - chosen by slack
     - 2 (two corner-spacing markers of ``top_reset`` on M3 in round 1)
     - routed clean, no setup or hold miss, signed off

In run top-metal-1 both spares stood in series with the late input ports. ``cfg_in_valid`` reaches ``cfg_in_ready``'s D pin through the 122 ps hold buffer ``hold8204``, and ``cfg_out_ready`` reaches bit 4 through the response register's enable logic, and the AO22 added 46 to 54 ps to each. The search by slack moved each spare onto a pin fed from registers, where the stage report gives:

.. code-block:: text

   u_config.request_valid$_SDFF_PP0_ -> spare_mux2_east11 -> u_config.cfg_in_ready$_SDFF_PP0_/D   387.2 slack (MET) setup, SS
   top_reset$_DFF_P_                 -> spare_mux2_east11 -> u_config.cfg_in_ready$_SDFF_PP0_/D   146.6 slack (MET) hold, FF
   u_config.request[25]$_DFFE_PP_    -> spare_mux2_east14 -> u_config.cfg_out_data[4]$_SDFFE_PP0P_/D  429.1 slack (MET) setup, SS
   u_config.request[17]$_DFFE_PP_    -> spare_mux2_east14 -> u_config.cfg_out_data[4]$_SDFFE_PP0P_/D  136.4 slack (MET) hold, FF
   u_config.cfg_in_ready$_SDFF_PP0_  -> cfg_in_ready (output, 500 ps budget)                        236.8 slack (MET) setup, SS

The ``cfg_in_ready`` output path does not pass the spare, and its slack is that of release 1.3.1. The stage checks that no cell was added, removed, moved or resized, fill included, and that no net outside the nine has a new wire. ``top_reset`` has the longest new wire, 53.0 um with 58 vias, from its driver beside the distribution register at the south of the strip to the spare.

The GDS of releases 1.3.1 and 1.4 differ in these layers (``make check-gds-layers``, ``scripts/gds_layers.py``), which are the masks that a re-spin of the change needs:

.. code-block:: text

   layer            gds  base only  change only  cells
   M1            19/0           15           17      1
   M2            20/0           84          200      1
   V1            21/0           15           17      1
   V2            25/0           32          109      1
   M3            30/0           83          297      1
   V3            35/0           16           81      1
   M4            40/0           35          171      1
   V4            45/0            5           27      1
   M5            50/0            8           41      1
   layers differing: M1 M2 V1 V2 M3 V3 M4 V4 M5
   GDS LAYERS PASS

M1 differs only where a V1 cut's landing pad is placed or removed on a rewired pin. The check allows M1 to M9 and V1 to V9, and it fails on the GDS of the spare stage against that of release 1.2, which added cells (``make check-gds-layers-cases``).

.. image:: ../doc/images/xbar_top_metal.png
   :width: 300

The east strip of the top around the change (``make pictures``, drawn on the top of the delivered release, now release 1.6.1, which keeps the change as it was made): the two spares in red and the wires of the nine nets in blue. The long wire is ``top_reset``.

Sign-off
--------

``signoff/xbar_top_metal.toml`` (name ``xbar_top-metal``) includes the top's locked limits, signs off against the spare tile, and starts its frozen check from the spare top's final database with ports, pins, pin order, outline, clock tree, placement and base layers kept. Its goals were set from the patch before the first run: no cell added, removed, moved or resized, and at most nine nets routed again. Its faults are the four planted faults of the changed lines. Run top-metal-2 on the development build passed every check but ``record``, which had no row yet, since ``make signoff`` writes it with ``--record``.

.. list-table:: Release 1.3.1 and release 1.4
   :header-rows: 1

   * - Figure
     - top-spare-8
     - top-metal-2
   * - setup at SS
     - +9.154 ps
     - +9.150 ps
   * - hold at FF
     - +7.9 ps
     - +7.9 ps
   * - IR drop, VDD and VSS
     - 1.337%, 1.335%
     - 1.337%, 1.335%
   * - power at the workload, leakage
     - 128.2 mW, 85.68 uW
     - 128.2 mW, 85.68 uW
   * - wire length
     - 353,061.9 um
     - 353,193.2 um
   * - frozen: cells added, removed, moved, resized
     - 483, 0, 0, 0
     - 0, 0, 0, 0
   * - frozen: nets routed again
     - 184
     - 9
   * - frozen: base layers
     - not kept
     - 0 changes

Equivalence proves all 4,459 registers' next states and 2,786 outputs of the final netlist equal to the patched synthesis, and the RTL check proves them against the patched RTL. The unused spares need no entry. Mutants caught 29 of 30 and 20 of 20, and the one survivor is the known reset of the refused-cell group register. The own checks on the new top with the spare tiles all pass: reset simulation with ``--early-ready`` (``cfg_in_ready`` low from edge A + 3), scan shift through all 36 chains, SLVT share 4.7% and 1.2%, flat timing (+3.1 ps setup at SS, +6.3 ps hold at FF, insertion 499.0 ps and skew 48.7 ps at SS, 551.3 ps in shift) and IR of each placement (worst 2.017%, 2.521% at 1.25 times). The reset simulation with ``--early-ready`` fails on the top of release 1.3.1, whose ``cfg_in_ready`` is unknown at A + 3 from an unknown start (``make check-reset-cases``).

The sign-off deck ran on 134 of the die's 666 windows of about 10 um: 53 of the 54 windows east of x = 673.3 um and 81 of the other 612. An earlier version of this record took the windows' M2 extents as their coverage, but the M2 rails run the whole width of every window, so that says nothing. By the via layers, the window at x = 673.3 to 683.2 um, y = 77.8 to 87.5 um is not checked, and x = 670.9 to 673.3 um only below y = 38.9 um. Beside the deck, sign-off's routing check ran the router's checker over the whole die with no violation, and the stage's own check of the whole die found no marker of the change in round 2.

Markers of the base
-------------------

The metal stage checks the whole top with the router's checker in a session of its own (``flow/lib/spare_check.tcl``). The checker cuts the die into tiles of 7 by 7 cells of the DEF's gcell grid, which at 0.57 um makes them 3.99 um square, and checks each tile against the shapes within 2.0 um of it. Round 2 of the stage gives 116 markers in run top-metal-3 and on the development build alike. None of them names a changed net, a used spare, a supply net or an instance. Every one lies within 0.028 um of a line x or y = 3.99 k ± 2.0 um, the edge of a tile's extended box, and half of them within 0.004 um. They are width, spacing, end-of-line and corner markers of wire ends and via landings that cross such a line. The ten metal-spacing markers name one net each and are gaps of a few nanometres, across which the database holds one continuous wire of that net.

The top region holds 99 of the markers, the spine region 11 and the east strip 3, most of them along the lines x = 688.27 um (29), x = 712.21 um (22), y = 37.90 um (12) and y = 9.98 um (9). Fifteen are on the top's own clock tree below the trunk (``clknet_0_clock_top_branch3_net5526`` and two of its leaf nets), and none is on the 23 nets of the ``clock_trunk`` rule. Five are on the nets of the spine heads ``spine_scan_in_28_head`` and ``spine_scan_out_20_head``, and two are at the input buffers ``input1324`` and ``input1325``, 0.1 um above the north edge of tile 6. Only the group of five on M4 at (682.2, 69.8) um lies within 0.1 um of one of the grid's stacked vias to an M5 strap.

The same 116 markers, with the same rule, nets and box, were already in the base. The spare stage's last round gave them on the top of release 1.3.1 before fill, and the same check of that top's final DEF, fill included, gives them again (1 min 55 s at 2 threads). The final DEF of release 1.2 gives the same 116, and that of release 1.1 gives 113 of them. The other three, on ``_17128_`` and ``counter_clear_net_218`` at (730.0, 73.8) um in the east strip, came with the counter ECO of release 1.2. The route stages of those releases ended with no router marker. Round 1 of the metal stage found two more, the corner-spacing markers of ``top_reset`` on M3, which lie 0.43 and 0.88 um from the nearest tile line and were cleared in round 2.

Sign-off's routing check never sees these markers. It loads the final database, reads the routed nets back from a DEF of its own and runs the same checker over the whole die, in a west and an east strip split at x = 571.709 um, once on a gcell grid of 2.428 um and once on one of 3.042 um, so that its tiles are 17.0 and 21.3 um square. The first pass gives 50 markers and the second 4, each within 0.032 um of the edges of its own tiles, and no marker appears in both. None of them is one of the 116. The command's help says that a bare check reports false markers at its tiles' edges and that the check leaves them out, and the check's rules item reads 0 violations. The command's code was not read, so the rule by which it drops a marker is inferred from its help and its run folder. The KLayout deck of the drc check, whose 134 windows hold 114 of the 116 markers, finds no M2 or M3 violation, so it finds none at the 66 markers on those layers either. Near the markers on M4 and M5 it reports only rules that stock blocks break too (M4.S.5 and V5.M6.AUX.2 among them), which it does not judge.

.. list-table:: Markers of the base in the router's checker, round 2
   :header-rows: 1

   * - Rule
     - Layer
     - Markers
     - Place
     - Why sign-off does not count it
   * - Corner Spacing
     - M2
     - 5
     - pairs of rotator, start-control and other logic nets in the top region
     - on the tile lines y = 17.96 um (2) and y = 53.87 um (3)
   * - Corner Spacing
     - M3
     - 6
     - pairs of rotator, address-diagonal, start-control and other logic nets in the top region
     - on the tile lines x = 684.28, 688.28 (2), 692.27, 712.22 and 716.21 um
   * - Corner Spacing
     - M4
     - 8
     - logic and buffer nets along the north edge of the spine region (5), the spine head ``spine_scan_in_28`` east of tile 7, ``_05718_`` beside a grid via stack at (682.2, 69.8) um, ``counter_clear_net_218`` in the east strip
     - on the tile lines y = 9.98 um (5), y = 5.99, 69.83 and 73.82 um
   * - Lef58EolKeepOut
     - M2
     - 4
     - ends of ``_14251_`` (3) and ``_11331_`` in the top region
     - on the tile lines y = 17.95 um (3) and x = 716.21 um
   * - Lef58EolKeepOut
     - M3
     - 32
     - wire ends and via landings of rotator nets, of the clock root and the leaf ``clknet_4_1__leaf_clock_top_branch3_net5526``, and of logic nets, one in the east strip
     - on the tile lines x = 688.27 um (19), x = 712.21 um (10), y = 33.92 um (2) and y = 73.81 um
   * - Lef58EolKeepOut
     - M4
     - 21
     - ``_10821_`` and ``_06494_`` (9), ``_05718_`` beside a grid via stack (3), ``_04431_`` in the spine region and ``_16658_`` at the south edge of the top region (6), ``_03007_`` with ``bank_addr[77]`` (2), ``net1325`` above tile 6
     - on the tile lines y = 37.90 um (9), y = 9.98 and 5.98 um (6), y = 69.82 um (3), x = 680.29 um (2) and x = 568.58 um
   * - Lef58EolKeepOut
     - M5
     - 9
     - the leaf ``clknet_4_4__leaf_clock_top_branch3_net5526`` and the spine head's output ``net5382`` (6), ``_11277_`` (3)
     - on the tile lines x = 708.22 um (6) and x = 712.22 um (3)
   * - Lef58SpacingEndOfLine
     - M3
     - 7
     - the M3 ends above, of the clock leaf, rotator and logic nets
     - on the tile lines x = 688.27 um (4) and x = 712.21 um (3)
   * - Lef58SpacingEndOfLine
     - M4
     - 5
     - ``_04431_``, ``_05718_``, ``_06494_``, ``_10821_`` and ``_16658_``
     - on the tile lines y = 37.90 um (2), y = 5.98, 9.98 and 69.82 um
   * - Lef58SpacingEndOfLine
     - M5
     - 3
     - the clock leaf, ``net5382`` and ``_11277_``
     - on the tile lines x = 708.22 um (2) and x = 712.22 um
   * - Metal Spacing
     - M2
     - 1
     - a gap inside the wire of ``_14251_``
     - on the tile line y = 17.95 um
   * - Metal Spacing
     - M3
     - 7
     - gaps inside the wires of the clock root and leaf, a rotator net and four logic nets
     - on the tile lines x = 688.27 um (4) and x = 712.21 um (3)
   * - Metal Spacing
     - M4
     - 1
     - a gap inside the wire of ``_10821_``
     - on the tile line y = 37.90 um
   * - Metal Spacing
     - M5
     - 1
     - a gap inside the wire of ``_11277_``
     - on the tile line x = 712.22 um
   * - Min Width
     - M2
     - 1
     - ``_11331_`` in the top region
     - on the tile line x = 716.21 um
   * - Min Width
     - M3
     - 3
     - the rotator nets ``by_4[408]`` and ``_04275_``, ``_17128_`` in the east strip
     - on the tile lines y = 33.92 um (2) and y = 73.81 um
   * - Min Width
     - M4
     - 2
     - ``net1325`` above tile 6, ``_03007_`` in the spine region
     - on the tile lines x = 568.58 um and x = 680.29 um

The deck's tip-to-tip and run-length rules on M4 and M5 are among those that it does not judge, so the case for the 50 markers on those layers rests on where they lie, and the two above tile 6 lie outside its windows. Only sign-off ran the checker with other tiles, on the database of the change, whose base wires are those checked here.

Release run
-----------

From a clean clone of commit d051825 into an empty build folder, ``make -j2 signoff SIGNOFF_JOBS=14`` ended with status 0 in 9,562 s, with runs of the development build alongside it for part of that time. It rebuilt releases 1.1 to 1.3.1, made the metal change in 2 rounds with the same patch, spares and wires as run top-metal-2, and passed the layer check with the same nine layers. All six levels, ``xbar_top_metal`` among them, equal the digests committed with the release.

.. list-table:: Release run of release 1.4
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``signoff run signoff/xbar_tile_spare.toml --record`` (tile-spare-10)
     - SIGNOFF PASS, 29 checks
     - within make signoff
   * - ``signoff run signoff/xbar_top_metal.toml --record`` (top-metal-3)
     - SIGNOFF PASS, 32 checks; frozen 0 changes in each of the seven kept items, cells added, removed, moved and resized 0, nets routed again 9
     - within make signoff
   * - own checks
     - RESET SIM PASS (``--early-ready``, ``cfg_in_ready`` checked from A + 3), SCAN SHIFT PASS (36 chains), SLVT SHARE PASS (4.7% and 1.2%), FLAT TIMING PASS (+3.1 ps at SS, +6.3 ps at FF, insertion 499.0 ps, skew 48.7 ps, shift 551.3 ps), IR PLACEMENTS PASS (worst 2.017%, 2.521% at 1.25 times)
     - within make signoff
   * - ``signoff run signoff/xbar_tile_spare.toml --release``
     - SIGNOFF PASS, 30 checks
     - 1,080 s
   * - ``signoff run signoff/xbar_top_metal.toml --release``
     - SIGNOFF PASS, 33 checks, record within 2% of the committed figures, levels 1 of 1, faults 4 of 4
     - 2,034 s
   * - ``make handoff``
     - HANDOFF CHECK PASS for the spare tile (592 pins) and the top of release 1.4 (5,457 pins)
     - 513 s

The sign-off figures of run top-metal-3 equal those of run top-metal-2 to the last digit given: setup +9.150 ps at SS, hold +7.919 ps at FF, IR drop 1.337% and 1.335%, 128.2 mW, leakage 85.68 uW, wire length 353,193.2 um, and 29 of 30 and 20 of 20 mutants caught.

Not done
--------

The search tries one AO22 per register and the forms above, and stops with an error where none fits. A change that needs two spares in series, or a spare flop, is not searched. The delay of the spare in the ranking is a fixed estimate, and the result was judged by the stage's timing report and by sign-off. The keep-out rounds were needed at both tries, and the four-round limit was not reached.

The layer comparison found that every top GDS of releases 1.1 to 1.4 holds the shapes of each standard cell that the tile also uses twice: the stream reads the kit's GDS and then the tile's, and KLayout adds the second copy's shapes to the cell of the same name. In the GDS of release 1.4 that is 112 of its 159 kit cells and 9 via cells, 13,071 shapes in the cell definitions. The copies lie on each other and change no mask, and the comparison of this record took each cell's shapes as a set. From release 1.5 the top is streamed with the kit's cells alone and the tile's cell is filled from the tile's GDS (``scripts/gds_tile.py``), ``make check-gds-cells`` checks that each kit cell holds the kit's shapes exactly as often as the kit does, and the layer comparison counts every shape. The check fails on the top of release 1.4 streamed the old way (``make check-gds-cells-cases``). Streamed the new way, the spare top and the metal top give the same layer table as above.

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

The east strip of the top around the change (``make pictures``): the two spares in red and the wires of the nine nets in blue. The long wire is ``top_reset``.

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

The sign-off deck ran on 134 of the die's 666 windows. Their M2 extents cover the east strip from x = 670.9 um over the whole height, where every wire of the change lies, and the router's checker on the whole die found no marker of the change in round 2.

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

The layer comparison found that every top GDS of the project holds the shapes of each standard cell that the tile also uses twice: the stream reads the kit's GDS and then the tile's, and KLayout adds the second copy's shapes to the cell of the same name (48 such cells in the GDS of release 1.2, 51 in that of release 1.3.1). The copies lie on each other and change no mask, so the comparison takes each cell's shapes as a set. The stream rule was not changed.

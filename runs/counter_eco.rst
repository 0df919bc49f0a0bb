Counters that clear on read
===========================

Release 1.2 changes the three error counters of the configuration unit so that a read clears them and a clear keeps the increment that lands at its edge (:doc:`../doc/interface`, section Configuration). The change is made as an ECO on the final routed database of release 1.1 (run top-16), and the tile is not touched. Release 1.1 stays buildable as it was: its RTL, model, bench and flow scripts are unchanged, and the change is three patches in ``eco/`` that make applies to a copy in ``build/eco``.

The patch
---------

In the RTL, each counter's clear is decoded from a read as well as a write, and the clear now loads zero into the base register only, so the pending increment loads as usual (``eco/rtl.patch``: 11 lines of ``xbar_config.sv`` replaced by 14, comments included). No register is added or removed.

``scripts/eco_patch.py`` works out the gate-level patch from three netlists: release 1.1's synthesis, the synthesis of the patched RTL, and the routed netlist of release 1.1. A register has changed where Yosys cannot prove its next state equal in the two syntheses, with registers, ports and the tiles' outputs cut as free inputs (``equiv_simple``). That gives exactly the 66 registers that the RTL change reaches: the 16 base and 6 pending bits of each counter. The input cone of each is copied from the patched synthesis. The copy stops at a net where random values (8,192 patterns on every leaf) show a net of the routed netlist with the same values, and joins that net instead. Random values only propose a join. Every proposed join is proved by Yosys against its routed net, and a failed one is dropped so that the copy reaches further back in the next round:

.. code-block:: text

   round 1: new cells 115, joined nets 124, candidates 212, unproven 26
   round 2: new cells 170, joined nets 134, candidates 223, unproven 1
   round 3: new cells 170, joined nets 134, candidates 222, unproven 0
   changed registers 66, new cells 170, joined nets 134

The 26 joins of round 1 that failed were rare conditions: the decode of a counter's clear is true in about 2 of the 8,192 patterns, so a net that differs from another only under it looked equal. Run eco-1 took those joins without proof, and the D input of ``u_config.dropped_pending[5]`` was joined to its own old D net. It was found in the path that missed setup by 45.2 ps after routing, which ran through that register's old logic.

Each join offers up to 16 equal nets of the routed netlist, for example the reset register and every buffer of its tree, and the flow takes the one whose driver lies nearest to the register that the cone feeds. Run eco-1 joined the reset register's own output, which went from 2 loads to 19 and had a slew of 364 ps at SS. In run eco-3 that output keeps its 2 loads.

The stage
---------

``flow/xbar_top/functional_eco.tcl`` reads release 1.1's final database and its SPEF, removes the fill, and starts the incremental global router. It creates the 170 new cells, rewires the 66 registers' D pins, and removes each cell of the old cones that then drives nothing, and in turn the cells that fed only it (96 cells). The new cells go to the mean place of the drivers of their inputs and the loads of their outputs and are legalized with every other cell locked. The nets whose pins changed are routed again, while the 23 wide nets of the clock trunk and the scan clock are held as special wiring (``flow/lib/eco_route.tcl``). The stage then fills, connects the supplies, extracts and writes ``5_patch``. The repair ECO of release 1.1 (``flow/xbar_top/eco.tcl``) and its final stage then run unchanged on that database. Repair found nothing to do:

.. code-block:: text

   no change: setup 9.2 ps, hold 7.9 ps, repair on

Run eco-2 stopped inside the dead-gate sweep with ``malloc_consolidate(): unaligned fastbin chunk detected``. The sweep kept handles of cells on its list and read the name of one that it had already destroyed. It now keeps names and looks each one up.

Router lines of run eco-3:

.. code-block:: text

   cells added 170, registers rewired 66
   cells removed 96
   max displacement 2.3 u (new cells only, the rest locked)
   nets routed again 345
   [INFO GRT-0096] overflow 0 on every layer
   wide nets held as special wiring 23
   [INFO DRT-0199]   Number of violations = 741, 53, 33, 1, 1, 0 (iterations 0 to 5)
   [INFO DRT-0267] elapsed time = 00:06:15
   detailed route violations 0, nets without wires 0

Size of the change
------------------

The ECO's sign-off configuration (``signoff/xbar_top_eco.toml``, name ``xbar_top-eco``) includes the top's locked limits and its implementation settings, and adds a frozen table that starts from release 1.1's final database. It keeps ports, pins, pin order, outline, clock tree and placement, and the 96 removed cells are listed as exceptions in ``signoff/xbar_top_eco.removed.toml``, which make writes from the patch stage's report. Its goals were set from the first patch, which added 115 cells for 66 registers: up to 200 cells added, allowing for repair buffers, up to 200 removed, since the old cones are about as large as the new, no cell of the base moved, and up to 600 nets routed again, about twice the nets of the added and removed cells.

.. list-table:: Frozen check, run eco-3
   :header-rows: 1

   * - Figure
     - Value
     - Goal
   * - cells_added
     - 170
     - at most 200
   * - cells_removed
     - 96
     - at most 200
   * - cells_resized
     - 0
     -
   * - cells_moved
     - 0
     - 0
   * - nets_rerouted
     - 472
     - at most 600

Sign-off counts 472 nets routed again where the stage counts 345, since it also counts the nets whose wires changed around a changed pin. Ports, pins, pin order, outline, clock tree and placement show 0 changes.

Before and after
----------------

.. list-table:: Sign-off of the top, release 1.1 (run top-16) and the ECO (run eco-3)
   :header-rows: 1

   * - Figure
     - Release 1.1
     - ECO
   * - setup at SS, func
     - +9.2 ps
     - +9.2 ps
   * - hold at FF, func
     - +7.9 ps
     - +7.9 ps
   * - clock reference at SS, func
     - 446.4 ps
     - 446.5 ps
   * - static IR drop, VDD and VSS
     - 1.337%, 1.335%
     - 1.337%, 1.335%
   * - power at the workload, TT
     - 128.2 mW
     - 128.2 mW
   * - standard-cell area of the top
     - 4,182.6 um2
     - 4,190.3 um2
   * - wire length
     - 352,143 um
     - 352,842 um
   * - synthesized cells
     - 20,565
     - 20,711

The worst setup path of the ECO's top runs from ``u_config.threshold[0]`` into a port's start control, outside the patch, and the new cells lie in the top region at the east end. The equivalence check proves the final netlist against the patched synthesis, and the RTL check proves it against the patched RTL. Flat timing of the ECO's top with the eight tiles gives the figures of release 1.1: setup +3.1 ps at SS (``g_tile_reset[0].distribution`` into tile 0's reset register), hold +6.3 ps at FF (inside tile 4), insertion 498.9 ps at SS in func and 551.2 ps in shift, skew 48.8 ps.

.. image:: ../doc/images/xbar_top_eco.png
   :width: 180

The east end of the routed top, with the 170 new cells in red (``scripts/eco_picture.py``). ``make pictures`` draws it from the final top of the delivered release, now release 1.6.1, which holds the same 170 cells in the same places as run eco-4.

Not checked
-----------

``make signoff`` signs off the tile and the ECO's top. Release 1.1's top is rebuilt as the ECO's start but not signed off again. Its timing in the patch stage's reading of its own extraction (setup +9.2 ps at SS, hold +7.9 ps at FF, mean clock arrival 446.2 ps at SS) equals that of run top-16, and its synthesis has the 20,565 cells of that run, but its database was not compared with run top-16's, whose build folder no longer exists. ``scripts/eco_patch.py`` proves each join and finds the changed registers by proof, but it does not prove that the patched database as a whole is right. That is left to sign-off's equivalence check.

Release 1.2
-----------

Release 1.2 is commit 5ef3895. A clean checkout of it, with an empty build folder, ran ``make -j2 signoff SIGNOFF_JOBS=14``, which rebuilt the tile (run tile-9) and release 1.1's top (run top-17), applied the ECO (run eco-4), signed off the tile and the ECO's top with ``--record`` and ran the project's own checks.

.. list-table:: Release run of commit 5ef3895
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``make -j2 signoff SIGNOFF_JOBS=14``
     - rc 0: tile-9 SIGNOFF PASS, eco-4 SIGNOFF PASS, every own check passes
     - 7,978 s
   * - own checks on eco-4 with tile-9
     - RESET SIM, SCAN SHIFT (36 chains, at most 1,115 flops), SLVT SHARE (top 4.7%, tile 1.3%), FLAT TIMING (setup +3.1 ps at SS, hold +6.3 ps at FF), IR PLACEMENTS (worst 2.017%, 2.521% at 1.25 times) all PASS
     - in the make run
   * - ``signoff run signoff/xbar_tile.toml --release``
     - SIGNOFF PASS
     - 594 s
   * - ``signoff run signoff/xbar_top_eco.toml --release``
     - SIGNOFF PASS, 32 checks, faults 8 of 8, record 19 of 19
     - 1,575 s
   * - ``make handoff``
     - HANDOFF CHECK PASS, 592 and 5,457 pins
     - 326 s

Run top-17, release 1.1's top rebuilt in this run, read setup +9.2 ps at SS and hold +7.9 ps at FF on its own extraction, with a mean clock arrival of 446.2 ps at SS, as run top-16. The patch stage, the router and sign-off gave the figures of run eco-3 above, digit for digit: 170 cells added, 96 removed, none moved, 472 nets routed again, setup +9.2 ps, hold +7.9 ps, IR drop 1.337%, 128.2 mW, and the generated exception list equalled the committed one. The tile's record and the ECO's new rows went into ``runs/signoff.csv`` through ``--record``.

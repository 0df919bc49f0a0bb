Reset repair of release 1.6.1
=============================

Release 1.6.1 mends a loss of bank writes when reset acts in traffic. In releases 1.1 to 1.6 the output register of the address diagonal's rotator is cleared by reset at edge A + 4, so the writes of reads issued in cycles A to A + 2 reach their banks with ``bank_we`` low and a zero address, while the tiles still deliver their data. A cell whose ``done_valid`` came in cycle A + 1, A + 2 or A + 3 was reported good with its last 1, 2 or 3 words missing from the buffer. The reference model did the same, so the bench passed. The change is made as an ECO on the final database of release 1.6's top, and the tile of release 1.6 is kept unchanged.

The change
----------

``eco/reset/rtl.patch`` changes ``xbar_address_diagonal`` only. The rotator's clear is tied low, and the first stage loads zero addresses while reset is applied, as its enables already did, so the writes of reads issued before cycle A + 3 leave the pins in cycles A + 4 to A + 6 and the pins are zero from A + 7. The first stage's phase register is cleared as well. Without that, the four-state reset simulation of the synthesized netlist left ``bank_we`` and ``bank_addr`` unknown at A + 7 after power-up, because the unreset phase loaded the unknown phase of cycle A + 3 and the rotator's OR-AND multiplexer cells passed an unknown select through zero data (design review, finding S1). No register is added or removed.

The model and bench of release 1.4 stay locked, and ``eco/reset`` patches copies of them. The new run ``reset_done`` takes the place of ``random`` with seed 3, because the bench holds twelve runs. Before and after the mend, with the model and bench of release 1.6.1 (``make reset-bench``, about 70 s each):

.. list-table::
   :header-rows: 1

   * - RTL
     - ``reset_done``
     - other runs
   * - release 1.4
     - ``cycle 292: bank 1 we 0 addr 0000, model we 1 addr 078d`` (cell done at A + 1, word 31 due at A + 4)
     - ``config`` and ``reset`` seeds 1 to 3 fail the same way, seven pass
   * - release 1.6.1
     - pass
     - all pass

Every one of the nine planted faults fails the bench (``make reset-faults``), and three faults fail the reset simulation with the rule of release 1.6.1 (``make check-reset-bank-cases``). Sign-off's function checks of ``xbar_top-reset`` (runs dev_reset_function2 and dev_reset_faults2) passed lock, design, bench, coverage (100% of lines and branches) and mutants (29 of 30, the survivor being the known refused-cell group reset).

The gate-level patch
--------------------

``scripts/eco_patch.py`` compares the synthesis of release 1.4's RTL with that of the repaired RTL and proves every join against the routed netlist of release 1.6:

.. code-block:: text

   round 1: new cells 1514, joined nets 2013, candidates 4145, unproven 0
   changed registers 933, new cells 1514, joined nets 2013
   new cells by master: AND2x2 5, AND3x1 42, AO21x1 480, INVx1 57, NAND2x1 44, NOR2x1 406, OA211x2 30, OA21x2 450

The 933 registers are the rotator's 480 output bits (15 bits for each of 32 banks), the first stage's 448 address bits and its 5 phase bits. The synthesis of release 1.1 merged the clear into the last multiplexer level of each output bit (an OA21 whose third input is the buffered reset), so no net of the routed netlist carries the unclear multiplexer output, and each bit takes new cells, mostly an AO21 and an OA21. The old cones, 1,669 cells, drive nothing once the registers are rewired and are removed.

Trials on release 1.1's top
---------------------------

While the chain of releases was rebuilt, the stage was tried on the final database of release 1.1's top (build folder ``xbar_top_reset_trial``), whose address diagonal is the same. The stage is the patch stage of release 1.2 (``flow/xbar_top/functional_eco.tcl``) run by ``flow/xbar_top/reset_eco.tcl``, which adds a guard for each fault that a trial found.

.. list-table::
   :header-rows: 1

   * - Run
     - Found
     - Guard
   * - reset-trial-1
     - the incremental global router stopped with signal 11 in ``GlobalRouter::updateDirtyRoutes`` at ``global_route -end_incremental``, after the sweep had removed 1,669 cells and destroyed their empty nets
     - empty nets are destroyed only after that router has finished
   * - reset-trial-2
     - detailed routing went from 13,543 to 2,598 violations and then stopped in its third iteration with DRT-1231 on the scan enable pin of a flop beside a new cell, twice, each restart beginning again at iteration 0; stopped by hand
     - new cells are legalized with a site of padding on each side
   * - reset-trial-3
     - ODB-0373: a join offered the head net of the spine's ``ctl_phase`` chain, which is dont_touch
     - joins take only nets that may gain a load
   * - reset-trial-4
     - DRT-1231 again in the third iteration, on two scan enable pins
     - the scan enable nets of the flops within 2 um of a new cell lose their wires and are routed again with their guides (163 nets)
   * - reset-trial-5
     - routing converged from 14,781 violations to 4 on M2 (one end of line, three end-of-line keep-outs) and stayed there for 19 iterations; stopped by hand
     - the signal nets of the violations left at the end lose their wires and the router runs again, at most three more times

Runs on release 1.6's top
-------------------------

The chain of releases 1.1 to 1.6 was rebuilt from committed files in an empty build folder, and every level's netlist and DEF equal their committed digests in ``release/digests/``, release 1.2's patch stage included, whose script now carries the option that holds the wide nets apart. The patch was then made on release 1.6's final top with the tile of release 1.6 (``make final-top-reset``, twelve threads).

.. list-table::
   :header-rows: 1

   * - Run
     - Nets routed again
     - Detailed routing
     - Ended
   * - top-reset-1
     - 3,524 changed and 179 scan enable nets
     - 14,363 and 2,033 violations in the first two iterations, then DRT-1231 on ``u_address_diagonal.u_rotator.lanes_out[223]/SI`` in the third; in the restart 15,995 falling to 1,627, which stayed the same for 10 iterations
     - stopped by hand
   * - top-reset-2
     - 3,524 changed, 179 scan enable and 1,954 scan input nets (5,657)
     - 15,217 and 1,980, then DRT-1231 on the same pin in the third iteration
     - stopped by hand in the restart
   * - top-reset-3
     - as top-reset-2, with two sites of padding (5,731)
     - 14,743 and 1,691, then DRT-1231 on the same pin in the third iteration; in the restart 15,934 falling to 1,252, which stayed the same to the router's last iteration; the second, third and fourth passes, each with the wires of the 767 nets named by those violations destroyed, came back to 1,252 or 1,253
     - failed: ``detailed route violations 1252, nets without wires 767``, database kept as ``5_patch.failed.odb``

Every run placed the new cells with no cell of the base moved (largest move of a new cell 9.1 to 9.9 um), and the incremental global router finished. The pin that stops the router lies in the top row of the top region, at (694.818, 85.590) um. No new cell lies within 4 um of its flop, so the scan nets released beside new cells in runs top-reset-2 and top-reset-3 did not include its net, ``_01639_``, which kept release 1.6's wire: an M2 segment that meets the pin's M2 shape at x = 695.385 to 695.409 um. The router's pin access, run alone on release 1.6's final database, puts the pin's preferred access point at x = 695.313 um. In its repair iterations the router finds the pins of a net from the wire ends inside its routing window, and takes their access points only from inside the same window (``initNets_searchRepair`` and ``initNet_term`` in the router's source), so a window edge between the two leaves the pin without one. The restart after the stop destroyed that wire and routed the net again, but in the same process.

The 1,252 violations that the restart of run top-reset-3 left are ordinary ones between signal nets, many between a rerouted net and one that kept its wire:

.. code-block:: text

   491 Lef58EolKeepOut, 333 Short, 219 Metal Spacing, 117 Lef58SpacingEndOfLine,
   44 Lef58CutSpacingTable, 43 Recheck, 4 Rect Only, 1 Cut Short
   sources: 2,403 nets, 23 instances, 19 obstructions

Their number did not move over the last 20 iterations of the restart, each of about 15 s, so the router no longer worked on them, and each further pass rebuilt nearly the same set. Both restarts in one process ended this way, while the same stage without a restart converged to 4 violations on release 1.1's top. The pass loop of run top-reset-3 also destroyed the wires of the last pass's 767 nets before it gave up, so its failed database has those nets unrouted; the loop now gives up before it destroys any wire.

A stop in a new process
-----------------------

Since run top-reset-5 a DRT-1231 stop ends the stage's process with status 3. make takes the pin from the log, adds it to the list that the next attempt reads (``5_patch.released``, which starts as a copy of ``flow/xbar_top/reset_released_pins.txt``), and runs the stage again from the start, at most eight times and never twice for one pin. The new process destroys the wires of the listed pins' nets before the router starts, so each is routed again from its guides.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - top-reset-4
     - the stop on DRT-1231, matched on the Tcl error's text
     - the router's Tcl error carries only the message ID (``DRT-1231``), so the guard did not see it and the old restart in the same process began; stopped by hand at 1,319 violations
   * - top-reset-5
     - the stop matched on the message ID; ``lanes_out[223]/SI`` listed from the start
     - detailed routing clean in 10 iterations (14,736, 1,702, 1,144, 271, 136, 82, 29, 6, 6, 0), no antenna violation, 5,732 nets routed again; setup -822.1 ps at SS (TNS -232,920.4 ps, 664 endpoints), hold +29.1 ps at SS and +8.5 ps at FF
   * - top-reset-6
     - repair_design on the nets that touch a new cell, every other net and every cell of the base dont_touch
     - stopped with RSZ-3006: a buffer cannot take a load pin of a dont_touch cell
   * - top-reset-7
     - cells of the base open to repair, any that it sizes given their old master back
     - 76 buffers on 34 nets and 4 cells of the base sized and given back; legalization stopped with DPL-0036 on 39 buffers, which were in no placement region
   * - top-reset-8
     - the buffers joined to the region where the repair put them
     - 6,200 nets routed again; detailed routing fell from 15,543 to 3 violations in 26 iterations and was at 2 in the 43rd, whose stubborn-tile pass took over 5 minutes; stopped by hand
   * - top-reset-9
     - scan inputs beside new cells keep their wires (3,808 nets routed again)
     - attempt 1: 13,343 and 2,891 violations, then DRT-1231 on ``u_address_diagonal.u_rotator.read_lanes[452]/SI`` in the third iteration; attempt 2, with both pins listed, routed clean after 17 iterations (13,354, 2,882, 2,052, 937, ... 12, 0) with no antenna violation; 1,590 cells added, 1,669 removed, none of the base moved or resized; setup -110.3 ps at SS (TNS -14,601.6 ps, 274 endpoints), hold +30.1 ps at SS and +8.0 ps at FF

The timing of run top-reset-5 came from the joins. The repaired rotator reads each bit of its phase at every output bit: the patch joins 495 new loads to the 16 equal nets of ``middle_phase[0]`` (its flop and a tree of 15 buffers of fanout 10, which carried 86 loads in release 1.6), 465 to those of the other phase bit, 76 to the buffered reset and 45 to ``middle_phase[1]``'s. Each load goes to the equal net whose driver lies nearest its register, and one BUFx2 took 264 of them (slew 1,447.5 ps), its tree's root 49. The patch stage now runs the route stage's electrical repair (``repair_design`` with its slew and capacitance margins and wire length) on the 3,450 nets that touch a new cell, once the new cells are legalized.

Repair rounds and the last swap
-------------------------------

After the patch stage of run top-reset-9 the top's repair round of release 1.6 (``flow/xbar_top/tree_eco.tcl``, which sizes a base cell up only where it fits and holds the wide nets apart while it routes) ran twice, and a stage of its own then swaps one cell's threshold. All on twelve threads:

.. list-table::
   :header-rows: 1

   * - Stage
     - Change
     - SS setup (ps), routed and extracted
     - Routing
   * - ``5_patch``
     - the patch, 76 buffers of the electrical repair
     - -110.3 (TNS -14,601.6, 274 endpoints)
     - 0 violations, 3,809 nets routed again
   * - ``5_eco1``
     - 6 setup buffers, 37 cells resized (4 more sized up where they did not fit took their masters back), 23 hold buffers
     - -10.9 (TNS -24.6, 4 endpoints), on start-control paths whose inverters gained the patch's loads
     - 0 violations, 137 nets routed again
   * - ``5_eco2``
     - 3 cells resized (3 more given back)
     - +13.3
     - 0 violations, 9 nets routed again
   * - ``5_eco``
     - ``_19127_`` from INVx1 RVT to LVT and ``_18786_`` from INVx1 LVT to SLVT (``flow/xbar_top/reset_swaps.txt``)
     - see the final stage below
     - no wire changed

Two sign-off runs on the final top were stopped once a swap was made, since the final stage then rewrote the files that they read. The first, without a swap, passed lock, rebuilt, size, design, structure, parasitics, placement, slack, corners, grid, crossings and frozen, and failed electrical: 10 pins at 330.9 ps of slew at SS against the limit of 320 ps. They lie on two nets, the read nets of ports 17 and 4 of the start control, each driven by an INVx1 that gained loads of the patch. The patch stage's electrical repair had not flagged them with its 20% slew margin on global-route parasitics. The second, with port 17's RVT inverter swapped to LVT, passed the same checks and equivalence, and failed electrical on the 6 pins of port 4's net, whose inverter was LVT already. With that one swapped to SLVT, sign-off's electrical check run alone passed 13 of 13 items. A swap keeps the cell's footprint and pins, so no cell moves and no wire changes.

The final stage (both swaps) reads +13.3 ps of setup and +30.1 ps of hold at SS, +198.5 ps and +8.0 ps at FF, and a mean clock arrival of 445.4 ps at SS, with 47,401.4 um2 of cells with the tiles.

.. figure:: ../doc/images/xbar_top_reset.png
   :width: 50%

   The 1,514 new cells of the patch (red) in the east end of the top of release 1.6.1, drawn from the final DEF of run top-reset-9 (``make picture-reset``).

Sign-off
--------

Five sign-off runs of ``xbar_top-reset`` judged the final top of run top-reset-9, all from the development build folder, with ``-j 8`` and ``--record``.

.. list-table::
   :header-rows: 1

   * - Run
     - Top
     - Result
   * - 1
     - no swap
     - stopped when the swap was made; electrical failed (10 pins of two read nets at 330.9 ps of slew at SS, limit 320 ps), and lock, rebuilt, size, design, structure, parasitics, placement, slack, corners, grid, crossings and frozen passed
   * - 2
     - port 17's inverter swapped
     - stopped when the second swap was made; electrical failed on 6 pins of port 4's read net, the other checks so far passed, equivalence among them
   * - 3
     - both swaps
     - SIGNOFF FAIL on levels (no run of release 1.6's tile in this build folder) and goals (``nets_rerouted`` 6,598 against 4,400), 30 checks passed, faults 9 of 9; figures in ``runs/signoff.csv`` (setup +13.3 ps, hold +8.0 ps, the top's own power 17.005 mW)
   * - 4
     - both swaps, goal of 7,000 nets
     - every check passed but levels, which it judged before the tile's own run, started alongside it, had ended; stopped in its faults check. The tile's run gave SIGNOFF PASS (``xbar_tile-clock``, setup +6.3 ps, hold +7.0 ps, 12.137 mW), and levels run alone then passed.
   * - 5
     - both swaps
     - SIGNOFF PASS, every check passed; figures in ``runs/signoff.csv`` (setup +13.3 ps, hold +8.0 ps, 114.1 mW for the block, static drop 1.181%, clock reference 445.6 ps at SS; frozen: 1,619 cells added, 1,669 removed, 32 resized, 0 moved, 6,598 nets routed again)

The goal of ``nets_rerouted`` was set from the stage's own count of the nets that it routed again (3,955). Sign-off counts every net whose wire differs from the start, including the nets that the detailed router moved while it routed the changed ones, so the goal is now 7,000, with its reason in the configuration.

The own checks on the final netlists and databases of run top-reset-9, with release 1.6's tile: RESET SIM PASS with ``--early-ready --bank-drain`` (``bank_we`` and ``bank_addr`` known and low from A + 7), SCAN SHIFT PASS at both levels, SLVT SHARE PASS (top 3.0%), FLAT TIMING PASS (setup +13.3 ps at SS, hold +7.7 ps at FF in func and shift, insertion 503.5 ps and skew 35.3 ps at SS), IR PLACEMENTS PASS (worst 1.797%, 2.246% at 1.25 times) and GDS CELLS PASS. The hand-off views written by ``make handoff-1062 FINAL_TOP=build/xbar_top_reset HANDOFF=build/handoff/1.6.1`` passed their pin check.

Release run
-----------

The release run was made from a clean checkout of commit 06124c6 with an empty build folder, as ``make -j2 signoff SIGNOFF_JOBS=14``. It rebuilt releases 1.1 to 1.6, made the reset ECO on release 1.6's top (run top-reset-10), checked the top's GDS cells, wrote the digests, signed off release 1.6's tile (run tile-clock-6) and then the top, and ran the own checks on the top with its tiles.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``make signoff``, rc 0
     - 24,478 s (6 h 48 min), the machine otherwise idle but for a CI test and one ``--release`` run of the development top in its first hour
   * - patch stage
     - routed clean in one attempt with the two committed pins, 0 violations, no antenna violation
   * - ``xbar_tile-clock`` (tile-clock-6)
     - SIGNOFF PASS, 29 checks; setup +6.3 ps, hold +7.0 ps, 12.137 mW
   * - ``xbar_top-reset`` (top-reset-10)
     - SIGNOFF PASS, 32 checks; setup +13.3 ps, hold +8.0 ps, 114.1 mW, GDS CELLS PASS (132 kit cells)
   * - own checks
     - RESET SIM PASS (``--early-ready --bank-drain``), SCAN SHIFT PASS, SLVT SHARE PASS (3.0% and 0.0%), FLAT TIMING PASS (setup +13.3 ps at SS, hold +7.7 ps at FF, insertion 503.5 ps, skew 35.3 ps, clock reference 445.6 ps), IR PLACEMENTS PASS (worst 1.797%, 2.246% at 1.25 times)
   * - ``signoff run --release``, tile
     - SIGNOFF PASS, 30 checks, 986 s
   * - ``signoff run --release``, top
     - SIGNOFF PASS, 33 checks, 2,582 s, run alongside the top's own sign-off
   * - ``make handoff``
     - HANDOFF CHECK PASS, 592 and 5,457 pins, 1,924 s
   * - digests
     - all 11 levels equal their committed digests, and ``runs/signoff.csv`` equals the committed one

What is open
------------

- The patch stage runs again in a new process for each DRT-1231. The two pins found so far are listed in ``flow/xbar_top/reset_released_pins.txt``, so a rebuild from the same inputs routes in one attempt; a change of its inputs may find others, at about 20 minutes each.
- The patch stage's electrical repair, with its 20% slew margin on global-route parasitics, missed two read nets of the start control by 11 ps of slew at SS, which sign-off found. Two threshold swaps fixed them, one of them to SLVT on a logic cell.
- The 1.2 GHz grade keeps the defect; its work is deferred, and it takes the repaired sources when it resumes.

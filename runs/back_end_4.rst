Fourth back-end pass
====================

The top was rebuilt from its floorplan as run top-7, against the signed-off tile of run tile-6, to remove the three misses that run top-6 left: setup on the control bus into tile 0, the scan enable slew in the top, and the shift-mode insertion in flat timing. The tile was signed off again with signoff 1.6d and passes 28 checks, its record check among them against the figures of run tile-6.

Control bus launch
------------------

Run top-6 missed setup by 3.0 ps at SS on ``ctl_read[21]`` into tile 0. The path showed where the time went before the spine:

.. code-block:: text

     2    2.3   28.9   58.9  590.7 ^ u_start_control.g_port[21].u_port_control.read$_SDFF_PP0_/QN (SDFHx2_ASAP7_75t_SL)
     7   23.2  153.8   72.7  663.4 ^ _19574_/Y (BUFx2_ASAP7_75t_L)
     3   19.6  197.8  128.9  792.3 v _19575_/Y (INVx1_ASAP7_75t_L)
     1   10.1   24.3   47.4  839.6 v spine_ctl_read_21_head/Y (BUFx12f_ASAP7_75t_SL)

The head shared its two gates with six other loads of the start control, so 202 ps passed between the register and the head. ``ctl_write`` had the same fault with a deeper cone (an INVx1, an OR3x1 of fanout 6 and a NAND2x1, with a BUFx2 of fanout 11 on its other input). Every head now gets its own copy of the gates between it and the launching registers, in SLVT, placed at the head. Buffers in the cone are left out of the copy, and gates that lose all their loads are removed: 186 cells added and 43 removed.

.. list-table:: Worst setup slack at SS into tile 0, from the flow's reports
   :header-rows: 1

   * - Run, stage
     - ``ctl_write`` (ps)
     - ``ctl_read`` (ps)
     - ``ctl_phase`` (ps)
   * - top-6, after the clock tree
     - +20.6
     - +48.0
     - +29.3
   * - top-6, ECO on the extracted routes
     - +6.1
     - -3.0
     - +33.0
   * - top-7, after the clock tree
     - +161.1
     - +195.7
     - +209.0
   * - top-7, global route
     - +124.4
     - +103.8
     - +186.2

After detailed routing and extraction the worst setup path of run top-7 is no longer on the bus but on ``scan_out[5]`` in mode func (-20.4 ps), which the next section covers.

Scan outputs in mode func
-------------------------

The scan outputs carry nothing in func and are timed there with 10 ps of external delay, so the chain from tile 0 crosses the row in one cycle. With the bus out of the way, ``scan_out[5]`` was the worst path at SS after routing, and the ECO's repair took it from -20.4 to -6.8 ps. Its head drives about 70 um to the port buffer at the pin, and the line of the BUFx2 port buffer carries about 60 ps, most of it that wire:

.. code-block:: text

     1   20.6   23.9   38.7 1356.8 v spine_scan_out_5_head/Y (BUFx12f_ASAP7_75t_SL)
     1    6.2   34.7   62.0 1418.7 v output5399/Y (BUFx2_ASAP7_75t_L)

A trial ECO that only gave the port buffer the SLVT BUFx6f of the spine's scan repeaters still read 60.3 ps on that line and -5.8 ps in all, which showed that the wire, not the cell, takes the time. The ECO now gives every scan output's port buffer the BUFx6f and moves it halfway between its driver and its pin, so that the 70 um are split into two halves. That round resized and moved 35 port buffers, added 12 hold buffers and rerouted 141 nets, and it leaves +1.6 ps of setup at SS in the flow's extracted timing. Sign-off reads +0.4 ps (below).

Scan enable tree
----------------

Repair built the top's branch of ``scan_enable`` as chains of BUFx8 drivers of about 100 pins each, which extracted at up to 478 ps of slew against 320 ps (1,069 pins in run top-6). The flow now builds the branch as a tree. The top's 4,457 pins are split by location, halving the longer side each time, into 256 groups of at most 24 pins, each driven by a BUFx4 at its centre. The BUFx4 are grouped by eight under 32 BUFx8, and those by eight under 4 BUFx12f, which the BUFx12f at the centre of the top region drives. Repair then added 6 buffers on long wires. The tiles' line along the spine is unchanged and reached the last tile pin at 258.7 ps of slew in the placement estimate at SS.

Sign-off's electrical check on the first ECO round of run top-7 (below) finds no scan enable pin over the limit. It finds 31 other pins over 320 ps, worst 395 ps: hold cells (HB4xp67) that hold repair put midway between ten inputs on the north edge (``rx_addr``, ``rx_sop``, ``rx_valid``) and their port buffers, which the placer had drawn 80 to 120 um south towards their loads, with the port buffers' inputs and a few gates in the top region. (This record first named the scan inputs here, which was wrong.) A trial that ran ``repair_design`` in the ECO stopped with RSZ-0074 when it built its trees from the loaded global routes. From the placement's Steiner trees it ran, fixed 97 slews of the estimate with 134 buffers, and left hold at FF at -7.8 ps, because its buffers came after hold repair. It is not part of the flow. The cause lies at the clock stage, where those inputs' port buffers are left beside their loads instead of at their pins.

Shift-mode insertion
--------------------

Flat timing of run top-6 gave 604.0 ps of insertion at SS in shift, against 600 ps, because ``scan_clk`` ran about 418 um to the mux (400 um along the spine and 17.5 um down from its pin at y = 22.9 um) in four stages, with segments of 100 to 117 um that took 46 to 62 ps each. Two changes:

* ``scan_clk`` is the southernmost pin of the east edge (y = 8.5 um), next to the spine.
* The feeds from both pins have repeaters at most 90 um apart, which gives ``scan_clk`` five stages and leaves ``clk`` at four.

The clock mux and the root stay midway between the outer tiles' clock pins, since moving them east would trade func insertion for shift insertion and unbalance the tiles. Extracted after detailed routing at SS in func, run top-7 reaches the tile pins at 356.1 to 367.9 ps (spread 11.8 ps), the top's registers at 468.7 to 498.1 ps with a mean of 480.6 ps, and the deepest tile register at 537.6 ps. Flat timing of run top-7 shows that the change made shift worse, not better. In mode shift the mux output is reached at 259.0 ps at SS (extracted, the flow's own timing), 70.7 ps after ``clk`` reaches it, against 46 ps in run top-6. The fifth stage costs more than the shorter segments save (40 to 46 ps for each segment of 80 um), and the first segment, from the port buffer at (730.6, 8.5) um to the first repeater at x = 650.6 um, took 86.4 ps because its wide wire was routed north through the top region to about y = 20 um. Insertion at SS in shift is 628.3 ps against 600 ps (604.0 ps in run top-6). Four stages from a pin at the south end, with the first segment kept in the spine, is the change that the figures support, and it has not been run.

Hold
----

After the ECO on run top-7, hold in the flow's extracted timing is +30.2 ps at SS and +8.3 ps at FF, with 12 hold buffers added in the ECO.

Sign-off
--------

The top's final database of run top-7 (the ECO with the moved port buffers) was signed off in full with ``signoff run signoff/xbar_top.toml --record``. Every check passes except electrical, which is open with the 31 slews above, and slack and record, which failed only because ``signoff/pending`` still listed them: nothing failed under those rows, so they are removed. Electrical is then the only item left, and no run has been made since the rows were removed. The record adds the top's rows to ``runs/signoff.csv``.

.. list-table:: Sign-off of run top-7
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, worst of all modes and corners
     - +0.4 ps (func, SS)
   * - hold slack
     - +4.8 ps (shift, FF), +8.3 ps in func at FF
   * - mean clock arrival at the top's registers
     - 480.6 ps at SS and 346.5 ps at FF in func, 547.9 ps at SS in shift
   * - clock skew, port skew
     - 29.4 ps, 17.5 ps
   * - static IR drop
     - 1.347% (limit 1.6%)
   * - power at the workload
     - 128.26 mW
   * - routing, DRC (1,430 s), LVS, placement, grid, clocks, bench, gatesim, equiv, mutants and the rest
     - pass

Sign-off of the first ECO round
-------------------------------

A copy of the first ECO round's final database was signed off in a scratch folder with ``--only timing,layout`` (a copy of ``signoff/xbar_top.toml`` whose database points there). DRC, LVS and the function and logic checks were not run on it.

.. list-table:: Sign-off of run top-7, first ECO round
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - one endpoint: ``scan_out[5]`` in func at SS, -2.3 ps; hold +5.5 ps at FF
   * - electrical
     - 31 pins over 320 ps, worst 395 ps (no scan enable pin; run top-6: 1,069)
   * - routing
     - three M6 spacing faults between the first trunk segment of the ``scan_clk`` feed (wide rule) and two signal nets in the top region, at x = 680.7 to 683.1 um, y = 20.0 to 20.2 um
   * - ir
     - pass, 1.347%
   * - power
     - pass, 128.26 mW
   * - grid, placement, macros, parasitics, corners, clocks, sdc, constrained, exceptions
     - pass

The spacing faults are new in this pass: the ``scan_clk`` feed now starts at y = 8.5 um and its first segment was routed north through the top region. They were not analysed further.

The final round of the ECO rerouted the nets around that segment, and its sign-off finds no routing fault.

Own checks
----------

On the final netlists of runs top-7 and tile-6: RESET SIM PASS, SCAN SHIFT PASS (36 chains), SLVT SHARE PASS (top 4.8%, tile 1.3%), IR PLACEMENTS PASS (worst 2.017%, tile 5 on VSS). FLAT TIMING FAIL: insertion 628.3 ps at SS in shift (above), and setup -17.9 ps at SS in func from ``cfg_out_ready`` to ``u_config.cfg_out_data[31]``, an input port path that sign-off meets against its port budget. Flat hold is +6.3 ps at FF, func insertion 557.6 ps and skew 53.7 ps at SS. The control bus into tile 0 is no longer among the flat misses (-15.8 ps in run top-6).

Open items
----------

Listed in ``signoff/pending``: the 31 slews (the port buffers of those inputs belong at their pins, which is a change at the clock stage), flat timing (the ``scan_clk`` feed back to four stages with its first segment in the spine, and the flat port path), and the clock reference, which stays at about 480 ps at SS against the specification's target of 450 ps after three passes (486.9, 478.4 and 480.6 ps in runs top-5 to top-7), because about 620 um of M6 trunk from the pin to a tile's clock pin takes 356 to 368 ps.

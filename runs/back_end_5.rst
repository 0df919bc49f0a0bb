Fifth back-end pass
===================

The top was rebuilt from its clock tree twice against the signed-off tile of run tile-6: run top-8 to clear the slew misses and the shift-mode insertion that run top-7 left, and run top-9 to correct what run top-8 showed, a clock trunk routed on M4 and hold left short on the configuration inputs.

Slew at the inputs of the north edge
------------------------------------

Run top-7 left 31 pins over the 320 ps slew limit, worst 395 ps. Twenty of them were ten HB4xp67 hold cells and the port buffers that they drove:

.. code-block:: text

   input347  BUFx2_ASAP7_75t_R    at (671.6, 10.8) um  from hold8152 at (695.6, 49.4) um, port rx_addr[386] at (719.7, 87.4) um
   input2578 BUFx2_ASAP7_75t_R    at (687.3,  4.6) um  from hold8183 at (703.8, 47.2) um, port rx_valid[28] at (720.3, 87.4) um

The placer had drawn these port buffers 80 to 120 um south, towards their loads at the top region's south end. Hold repair puts its delay cell midway between the port and the cell that the port drives, so each HB4xp67 drove 40 to 45 um. The clock stage now moves every input's port buffer that lies more than 10 um from its pin back beside the pin before timing repair (512 buffers, farthest 124.2 um), so that a delay cell at the port stands next to its buffer and the buffer drives the long wire. The other eleven pins were gates of the top region on nets that the global-route estimate put just under the limit and that extracted at up to 353 ps. Repair of slew and capacitance now aims 20% under the limits.

.. list-table:: Sign-off electrical check
   :header-rows: 1

   * - Run
     - Pins over 320 ps at SS
     - Worst
   * - top-7
     - 31
     - 395 ps
   * - top-8
     - 0
     - under the limit

Shift-mode insertion and the clock trunk
----------------------------------------

In run top-7 the first segment of the ``scan_clk`` feed was routed north through the top region and took 86.4 ps at SS. Two changes went into run top-8: the pin buffer stands on the trunk's line beside the pin, and M6 is kept back from the global router over the whole length of the spine instead of only as far as tile 7's east edge. Flat timing of run top-8 still read 626.5 ps of insertion at SS in shift (628.3 ps in run top-7), with the mux reached 70.3 ps after ``clk`` reaches it:

.. code-block:: text

   7.4    7.4 ^ scan_clk (in)
  21.6   29.0 ^ input2590/Y (BUFx16f_ASAP7_75t_SL)
  45.9   75.0 ^ clock_scan_spine15505/Y (BUFx16f_ASAP7_75t_SL)
  39.0  114.0 ^ clock_scan_spine25506/Y (BUFx16f_ASAP7_75t_SL)
  48.6  162.6 ^ clock_scan_spine35507/Y (BUFx16f_ASAP7_75t_SL)
  52.4  215.0 ^ clock_scan_spine45508/Y (BUFx16f_ASAP7_75t_SL)
  41.2  256.1 ^ u_clock_mux.u_mux/Y (AO22x2_ASAP7_75t_SL)

The routed wires of the trunk in the final DEF explain it. Every segment whose two pins share one row of gcells was routed on M4 in the default width, not on M6 with its rule, in run top-7 as in run top-8:

.. code-block:: text

   clock_scan_spine2_net5505  x 490.5-571.1 um  M4 80.2 um
   clock_clk_spine2_net5502   x 166.4-247.8 um  M4 81.4 um
   clock_root_west_net5527    x 162.8-246.9 um  M4 84.1 um
   clock_branch1_0_net5521    x  79.0-246.6 um  M4 167.5 um
   clock_root_top_net5529     x 414.9-498.0 um  M6 82.7 um   (pins one row apart)
   net2590 (scan_clk pin)     x 650.6-731.3 um  M4 27.7, M5 15.7, M6 53.0, M7 12.4 um, up to y = 19.6 um

The global router had already laid those nets on M4, below the clock layers (M6 and M7) that it is given: their guides were M1 to M3 at the pins and one M4 span. Only nets with a bend, such as the tile drivers one row north of the trunk, were given M6. M4 has 1.7 times the resistance of M6 per micron in the platform's figures, which accounts for much of the clock reference staying near 480 ps against the 450 ps target.

In run top-9 the global-route stage replaces the guides of every trunk net whose pins share one row with a via stack from M1 to M6 at each pin and one M6 span between them (16 nets). The detailed router still left most of the trunk on M4, because the grid's two M6 rails of the spine run the whole row at y = 5.24 and 5.62 um, right over the trunk's buffers at y = 5.4 um. Over all trunk nets the routed length moved from 1,546 um of M4 and 431 um of M6 (run top-8) to 1,323 and 597 um (run top-9).

.. list-table:: Trunk as routed, from the final DEF
   :header-rows: 1

   * - Run
     - M4
     - M6
     - tile clock pins at SS, extracted after detailed routing
   * - top-8
     - 1,546 um
     - 431 um
     - 354.1 to 366.8 ps
   * - top-9
     - 1,323 um
     - 597 um
     - 335.0 to 357.2 ps (the west half's segments reached M6)

A trial (run top-10, not in the flow) moved the M6 span to the first row of gcells north of the rails (y = 6.27 to 6.84 um), with an M5 jog at each pin, for all 23 trunk nets. Extracted after detailed routing at SS it reached the tile pins at 337.9 to 350.1 ps (spread 12.2 ps), but the top's registers at 484.5 to 511.9 ps, later than in run top-9 (466.4 to 492.9 ps), and the ECO's detailed route then ended with 52 shorts after 15 iterations that it did not clear, near the scan output port buffers at the east edge and between spine nets at x = 681 to 705 um. It was stopped there for lack of time. The trunk row, or the rails, must be moved apart in the floorplan, and the top branch rebalanced against the faster trunk.

Hold on the configuration inputs
--------------------------------

Run top-7's sign-off met setup by only +0.4 ps at SS on ``cfg_out_ready`` into ``u_config.cfg_out_data[31]``, and flat timing read -17.9 ps there. Sign-off counts the port budgets from the mean arrival at the top's own registers, and flat timing from the mean over all registers of the block, which is about 18 ps later. The path carried two HB4xp67 (79 and 86 ps at SS) that hold repair had added although sign-off found 53 ps of hold to spare on it at FF. Hold repair now leaves 20 ps of setup slack on the paths that it delays. In run top-8 that took flat setup on the configuration inputs to -7.6 ps (``cfg_in_data[6]`` into ``u_config.request[6]``, whose two delay cells were placed at the clock stage), and left hold short on ``cfg_in_valid`` into ``u_config.request``:

.. code-block:: text

   fail hold/shift/FF: -0.005719 ns (at least 0), cfg_in_valid to u_config.request[12]$_DFFE_PP_/D; 11 of 11555 endpoints miss
   fail hold/func/FF: -0.000388 ns (at least 0), cfg_in_valid to u_config.request[12]$_DFFE_PP_/D; 3 of 11555 endpoints miss

The same path has 114.4 ps of setup slack at SS in sign-off. Hold repair uses one delay cell, HB4xp67, which takes up to 115 ps at SS, so it refused the path. After the first pass at global route and in the ECO, a second pass now runs with HB2xp67 to HB4xp67 barred, so that what is left gets the smallest delay cell. At global route of run top-9 this took hold at FF in the flow's estimate from -1.8 to +2.6 ps.

Results
-------

Run top-9 was signed off in full (``signoff run signoff/xbar_top.toml``, then again with ``--record``, which wrote the top's rows of ``runs/signoff.csv`` and gave SIGNOFF OPEN with routing as the one open item). Every check passes except routing, which finds four M6 spacing faults, all on ``net2590``, the wide segment of the ``scan_clk`` feed from its pin buffer:

.. code-block:: text

   Metal Spacing/M6: _02983_ and net2590 at 685.452 4.848 um
   Metal Spacing/M6: net2590 and net5379 at 683.920 4.016 um
   Metal Spacing/M6: net2590 and net5395 at 683.868 4.208 um
   Metal Spacing/M6: net2590 and net5451 at 687.664 4.848 um

Where the rails take the trunk's row, the segment is pushed south beside the spine heads, and its wide wire meets the heads' nets there. Run top-8 had three such faults on the same net at y = 6.2 and 19.5 um. The fix belongs with the trunk row (above) and was not run.

.. list-table:: Sign-off and flat timing
   :header-rows: 1

   * - Figure
     - top-7
     - top-8
     - top-9
   * - setup, worst, sign-off
     - +0.4 ps
     - +12.3 ps
     - +4.8 ps (func, SS)
   * - hold, worst, sign-off
     - +4.8 ps
     - -5.7 ps (shift, FF)
     - +5.1 ps (shift, FF), +8.3 ps in func
   * - pins over the slew limit
     - 31
     - 0
     - 0
   * - routing faults in sign-off
     - 0
     - 3
     - 4 (M6 spacing, ``net2590``)
   * - mean clock arrival at the top's registers at SS
     - 480.6 ps
     - 474.8 ps
     - 478.3 ps (537.7 ps in shift)
   * - static IR drop, power at the workload
     - 1.347%, 128.26 mW
     - 1.337%, 128.26 mW
     - 1.336%, 128.26 mW
   * - flat insertion at SS, func and shift
     - 557.6 ps, 628.3 ps
     - 556.2 ps, 626.5 ps
     - 547.7 ps, 610.4 ps
   * - flat setup at SS, flat hold at FF
     - -17.9 ps, +6.3 ps
     - -7.6 ps, +6.3 ps
     - +4.8 ps, +4.9 ps
   * - flat skew at SS
     - 53.7 ps
     - 55.8 ps
     - 53.3 ps

Own checks
----------

On the final netlists of runs top-9 and tile-6: RESET SIM PASS, SCAN SHIFT PASS (36 chains, at most 1,108 flops), SLVT SHARE PASS (top 4.8%, tile 1.3%), IR PLACEMENTS PASS (worst 2.017%, tile 5 on VSS, unchanged). FLAT TIMING FAIL on shift insertion alone (610.4 ps against 600 ps). In shift the mux is reached at 243.6 ps, 62.6 ps after ``clk`` reaches it in func, over four repeaters of 42 to 46 ps each.

Hand-off views
--------------

``make handoff`` wrote every view of both levels from the final databases of runs tile-6 and top-9 in 290 s with four threads, and its check passed (592 signal pins for the tile, 5,457 for the top, alike in the LEF, the netlist, the three Liberty models and the pin-order table). ``make check-handoff-cases`` fails as it must on a table with ``bank_data[17]`` left out.

Open items
----------

Listed in ``signoff/pending``: routing (the four spacing faults), flat timing (shift insertion) and the clock reference (478.3 ps against 450 ps). All three come back to the trunk's row under the grid's M6 rails. The next pass moves the trunk row or the rails apart in the floorplan, rebalances the top branch against the faster trunk, and routes the ``scan_clk`` segment again.

1.2 GHz speed grade
===================

The 1.2 GHz grade implements the block again at 833 ps at SS, from the sources of release 1.4, in the outline, pins, clock plan and power grid of release 1.6. The plan is in the specification, section 1.2 GHz speed grade, and its review in the design review, findings G1 onward. This record keeps the runs of the grade.

What limits the grade
---------------------

Run grade-probe-1 timed the final netlists and extracted parasitics of release 1.6 (runs tile-clock-4 and top-clock-10, the flow's own SPEF of each level) at 833 ps, at SS in func, with release 1.6's constraints and port budgets and the period alone changed (``make grade-probe``, ``scripts/grade_probe.tcl`` in OpenSTA). The tile was timed alone, the top with the tile's SS Liberty view, and the block flat with eight copies of the tile's netlist and parasitics. Each endpoint's worst path is put in the first class whose start and end match, and the table gives each class's worst and total negative slack and, on its worst path, the cells from the launching register or port to the endpoint, their delay, the share of that delay in wires, and the cells' thresholds. No layout was built for this run.

.. list-table:: Setup at 833 ps of release 1.6 (run grade-probe-1, SS, func)
   :header-rows: 1

   * - Path class
     - Level
     - Worst (ps)
     - TNS (ps)
     - Failing of endpoints
     - Cells on the worst path
     - Its delay (ps)
     - Wire share
     - Thresholds
   * - scan chain
     - tile
     - +11.6
     - 0.0
     - 0 of 4,429
     - 3
     - 124.5
     - 8%
     - R 3
   * - control bus
     - tile
     - -101.7
     - -5,777.1
     - 69 of 69
     - 4
     - 146.4
     - 4%
     - R 4
   * - reset
     - tile
     - +42.5
     - 0.0
     - 0 of 1
     - 2
     - 83.5
     - 12%
     - R 2
   * - scan ports
     - tile
     - -82.4
     - -184.5
     - 4 of 4
     - 2
     - 298.0
     - 4%
     - R 2
   * - lane inputs
     - tile
     - +167.6
     - 0.0
     - 0 of 256
     - 3
     - 141.8
     - 8%
     - R 3
   * - bank outputs
     - tile
     - -35.9
     - -238.7
     - 18 of 256
     - 3
     - 373.0
     - 5%
     - R 3
   * - alignment
     - tile
     - +625.7
     - 0.0
     - 0 of 256
     - 2
     - 128.7
     - 0%
     - R 2
   * - staging write
     - tile
     - +353.5
     - 0.0
     - 0 of 3,168
     - 6
     - 311.1
     - 0%
     - R 6
   * - read multiplexer
     - tile
     - +267.9
     - 0.0
     - 0 of 261
     - 6
     - 466.8
     - 1%
     - R 6
   * - rotator
     - tile
     - +238.2
     - 0.0
     - 0 of 514
     - 7
     - 513.7
     - 1%
     - R 7
   * - tile control
     - tile
     - +52.6
     - 0.0
     - 0 of 256
     - 7
     - 709.3
     - 16%
     - R 7
   * - scan chain
     - top
     - +339.6
     - 0.0
     - 0 of 4,457
     - 2
     - 342.0
     - 4%
     - R 2
   * - scan ports
     - top
     - -73.8
     - -295.6
     - 6 of 68
     - 10
     - 1028.3
     - 25%
     - SL 8, L 1, R 1
   * - reset distribution
     - top
     - -33.6
     - -46.4
     - 2 of 20
     - 6
     - 656.6
     - 38%
     - R 5, L 1
   * - control bus
     - top
     - -87.8
     - -1,304.3
     - 44 of 552
     - 13
     - 680.9
     - 29%
     - SL 9, R 4
   * - lane inputs
     - top
     - +34.4
     - 0.0
     - 0 of 2,048
     - 2
     - 150.8
     - 1%
     - R 2
   * - bank outputs
     - top
     - -50.9
     - -4,233.6
     - 233 of 2,048
     - 1
     - 586.1
     - 0%
     - R 1
   * - port control inputs
     - top
     - -14.4
     - -35.6
     - 5 of 510
     - 3
     - 337.8
     - 6%
     - R 3
   * - bank addresses
     - top
     - +77.8
     - 0.0
     - 0 of 480
     - 3
     - 286.4
     - 3%
     - R 3
   * - cell done
     - top
     - +102.5
     - 0.0
     - 0 of 448
     - 3
     - 231.8
     - 7%
     - R 3
   * - configuration
     - top
     - -88.3
     - -4,582.6
     - 77 of 235
     - 4
     - 299.8
     - 1%
     - R 4
   * - start control
     - top
     - -99.1
     - -30,724.0
     - 687 of 1,570
     - 12
     - 839.2
     - 6%
     - SL 1, R 10, L 1
   * - address diagonal
     - top
     - +28.7
     - 0.0
     - 0 of 1,937
     - 11
     - 694.9
     - 4%
     - R 11
   * - scan chain
     - flat
     - -59.6
     - -102.0
     - 2 of 39,889
     - 12
     - 746.0
     - 38%
     - R 4, L 8
   * - scan ports
     - flat
     - -63.8
     - -166.7
     - 4 of 36
     - 12
     - 869.5
     - 31%
     - R 3, SL 8, L 1
   * - reset distribution
     - flat
     - -81.6
     - -143.2
     - 3 of 20
     - 8
     - 792.6
     - 33%
     - R 7, L 1
   * - control bus
     - flat
     - -89.9
     - -1,431.8
     - 49 of 394
     - 16
     - 820.9
     - 25%
     - SL 9, R 7
   * - lane inputs
     - flat
     - +28.0
     - 0.0
     - 0 of 2,048
     - 7
     - 313.0
     - 1%
     - R 7
   * - bank outputs
     - flat
     - -39.5
     - -2,115.7
     - 149 of 2,048
     - 4
     - 412.0
     - 5%
     - R 4
   * - tile alignment
     - flat
     - +625.7
     - 0.0
     - 0 of 2,048
     - 2
     - 128.7
     - 0%
     - R 2
   * - tile staging write
     - flat
     - +357.0
     - 0.0
     - 0 of 25,344
     - 6
     - 311.1
     - 0%
     - R 6
   * - tile read multiplexer
     - flat
     - +267.9
     - 0.0
     - 0 of 2,088
     - 6
     - 466.8
     - 1%
     - R 6
   * - tile rotator
     - flat
     - +238.2
     - 0.0
     - 0 of 4,112
     - 7
     - 513.7
     - 1%
     - R 7
   * - tile control
     - flat
     - +52.6
     - 0.0
     - 0 of 2,206
     - 7
     - 709.4
     - 16%
     - R 7
   * - port control inputs
     - flat
     - -19.2
     - -63.3
     - 7 of 510
     - 3
     - 337.0
     - 5%
     - R 3
   * - bank addresses
     - flat
     - +82.5
     - 0.0
     - 0 of 480
     - 3
     - 286.4
     - 3%
     - R 3
   * - cell done
     - flat
     - +103.1
     - 0.0
     - 0 of 448
     - 9
     - 636.2
     - 7%
     - SL 1, R 7, L 1
   * - configuration
     - flat
     - -93.0
     - -4,843.5
     - 77 of 235
     - 4
     - 300.0
     - 1%
     - R 4
   * - start control
     - flat
     - -99.1
     - -30,724.0
     - 687 of 1,570
     - 12
     - 839.2
     - 6%
     - SL 1, R 10, L 1
   * - address diagonal
     - flat
     - +28.7
     - 0.0
     - 0 of 1,937
     - 11
     - 694.9
     - 4%
     - R 11

The worst paths, from the probe's report:

.. code-block:: text

   tile  control bus   -101.7  ctl_write[27] -> u_tile_control.write_strobe[27]/D
                               two hold buffers, the port buffer and an AND2, 146.4 ps
   top   start control  -99.1  u_front_end.word_valid[12] -> u_start_control.g_port[12]...read_addr[8]/D
   top   control bus    -87.8  u_start_control.g_port[24]...continue_ready -> u_tile0/ctl_write[24]
   top   configuration  -88.3  cfg_in_data[11] -> u_config.request[11]/D
   top   bank outputs   -50.9  u_tile5/bank_data[20] -> bank_data[1300]
   top   scan ports     -73.8  u_tile0/scan_out[1] -> scan_out[5]
   top   reset          -33.6  g_tile_reset[1].distribution -> u_tile1/rst
   flat  reset          -81.6  g_tile_reset[1].distribution -> u_tile1/u_tile_control.reset/D

Every path inside a tile keeps at least 52.6 ps at 833 ps with a tile that is wholly RVT, so the tile's own logic does not limit the grade. The misses are on the paths that cross a tile's boundary (the control bus, the reset, the bank outputs and the scan ports) and in the top's start control and input logic, whose worst paths are ten to twelve RVT cells deep. The control bus and the start control each miss by about the 108 ps that the faster clock takes away, so the grade's fixes must take about 100 ps out of each. In the tile of release 1.6, the control bus path holds two hold buffers behind each control pin, because the pins' minimum input delay of zero lies before the late clock of the strobe registers. The tile reset registers all stand beside the top region (x = 669 um), so the path from them to tile 1 runs 550 um in the second cycle.

The tile of release 1.6 has 1,165 hold cells. Traced back from each hold cell to the register or port that launches its path: 485 lie behind staging flops, 314 behind ``rx_data`` pins, 137 behind the lane input's registers, 51 behind control bus pins, 70 behind the tile control's registers, 14 behind the output register, 5 behind ``scan_in``, 1 behind ``rst``, 3 behind the read register, and 111 could not be traced to a register or port by that walk.

Plan and review
---------------

The plan in the specification, section 1.2 GHz speed grade, was written from this probe, and its goals were committed with it (block 135.0 mW, tile 14.2 mW after the review, clock reference 445 to 455 ps at SS and 308.2 to 318.2 ps at FF). The review's findings are G1 to G11 in the design review. The first runs of the tile and top went ahead while the review was made, so runs tile-1200-1 to tile-1200-3 and top-1200-1 to top-1200-3 below ran before its findings were in, and G8 to G11 came from runs.

Tile trials
-----------

Each trial ran from the stage that changed and was stopped in detailed routing once the tree stage had shown what limited it. Slack is the flow's own at SS after the tree stage's repair, on placement estimates of the wires.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup after the tree
     - What limited it
   * - tile-1200-1
     - the plan as first written: control bus budget 680 ps, minimum 50 ps, the tree of release 1.6 in the clock stage
     - -24.3 ps (TNS -535.1 ps)
     - ``ctl_write[9]`` into its strobe register: the budget counts from the late mean arrival (199.5 ps) and the capture clock is the early one (161.7 ps), and the scan flop's setup takes 34 ps
   * - tile-1200-2
     - budget 650 ps
     - -8.0 ps
     - repair stops at zero slack
   * - tile-1200-3
     - setup repaired with 10 ps to spare
     - +3.8 ps, +10.1 ps after repair on the global routes
     - the control inputs, which repair could take no further with RVT and LVT cells
   * - tile-1200-4
     - repair may take SLVT cells
     - +3.8 ps
     - repair swapped no cell to SLVT
   * - tile-1200-5
     - the 69 control pins' port buffers and the 69 gates behind them on SLVT
     - +0.4 ps
     - each port buffer drove 15 fF of wire to a strobe register by its port's staging column (G11)
   * - tile-1200-6
     - strobe and phase registers and their gates in a box 8 um high beside the control pins
     - +13.8 ps, +21.0 ps on the control inputs
     - ``bank_data`` outputs, the worst of them at +13.8 ps

Run tile-1200-6 was routed to the end: +10.6 ps of setup at SS with every control input at +17.6 ps or more, and hold +15.5 ps at SS but only +2.6 ps at FF, on ``rx_data[216]`` into its input register, after 515 hold buffers at the tree, 182 on the global routes and 195 on the extracted routes. The last repair aims at 7 ps, and routing every signal wire again after it took 4.4 ps from the lane inputs. Run tile-1200-7 repairs hold on the extracted routes to 11 ps.

Top trials
----------

The top's first runs were stopped once their floorplan or placement showed a fault. Slack is the flow's own after placement, with ideal clocks.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - top-1200-1
     - the plan as first written, the top region sized from the grade's own cells
     - outline 732.240 um wide, 0.432 um short, with every pin of the top region moved (G8); stopped after the floorplan
   * - top-1200-2
     - top region and east strip fixed at release 1.6's widths, tile reset registers in the spine's top row under their tiles
     - outline 732.672 x 87.480 um; -347.3 ps into ``u_tile0/rst``, whose inverter after the reset register was fenced in the top region, so the path ran 1,100 ps there and back (G9)
   * - top-1200-3
     - the inverter placed beside its register
     - resets met; -17.9 ps from ``cfg_out_ready`` to the response register through seven LVT gates; stopped for the review's finding G1, the reset registers' clock
   * - top-1200-4
     - resets on spine chains from registers at the spine's east end (G1), repair allowed SLVT after the tree, control bus guides on M6 at global routing
     - -17.9 ps after placement, on the same ``cfg_out_ready`` paths; the control bus into tile 0 +38.9 ps (``ctl_write``), +56.2 ps (``ctl_read``) and +50.5 ps (``ctl_phase``) with ideal clocks. After the tree, run with the spare-less tile's views: -75.5 ps (TNS -1,153.7 ps) into the response register (G12), the bus into tile 0 +116.9 ps, clock reference 450.7 ps at SS and 310.6 ps at FF
   * - top-1200-5
     - ``cfg_out_ready``'s 168 cells (cone and response register) on SLVT, and the response register's six leaf groups clocked through a BUFx2 each (``flow/xbar_top_1200/late_paths.tcl``), with the spare tile's views
     - +0.9 ps after the tree, the response registers at 479.1 ps against the mean of 450.6 ps; -5.5 ps after repair on the global routes. The guides that held every spine segment of the bus and the resets on M6 left the detailed router 203,597 violations after its first pass (M4 eolKeepOut 40,117, M6 shorts 24,016, M5 shorts 13,293), against 14,613 for release 1.1's top; stopped, and the guides withdrawn
   * - top-1200-6
     - as top-1200-5 without the M6 guides
     - routed with no violation; the repair round on the extracted routes stopped in a crash of the tool after it had written its database, see below

Tile of the grade
-----------------

Run tile-1200-7 carries the settings of the grade's tile: the control bus at 50 to 650 ps, the tree of release 1.6 built in the clock stage, the strobe and phase registers in their box with SLVT port buffers and gates, setup repaired with 10 ps to spare and hold on the extracted routes to 11 ps. Its spare stage placed the 169 spares and 104 tie cells of release 1.3.1 in 13 clusters and needed five rounds of sites, where release 1.3.1 needed at most four, so the grade allows eight (``spare_rounds``).

``signoff run signoff/xbar_tile_1200.toml -j 3`` on the spare tile passed every check but the record, which needs a run with ``--record`` (run tile-1200-7, 818 s):

.. code-block:: text

   figures: power_mw=13.918 period_ns=0.833 setup_slack_ns=0.014808 hold_slack_ns=0.007886 synth_cells=15832
   PASS  frozen       4 of 4 items passed
   PASS  ir           2 of 2 items passed (ir_drop_pct 0.656)
   PASS  goals        2 of 2 items passed
   ERROR record       runs/signoff.csv has no row for xbar_tile_1200: run once with --record, and commit it

.. list-table:: The grade's tile against release 1.6's (sign-off of each)
   :header-rows: 1

   * - Figure
     - Release 1.6 (tile-clock-4)
     - Grade (tile-1200-7)
   * - worst setup at SS, func
     - +6.3 ps at 941 ps
     - +14.8 ps at 833 ps
   * - worst hold, FF
     - +7.0 ps
     - +7.9 ps
   * - power at TT, workload
     - 12.137 mW
     - 13.918 mW (goal 14.2 mW)
   * - clock power
     - 2.204 mW
     - 2.509 mW
   * - static drop
     - 0.616%
     - 0.656%
   * - placed cells, utilization
     - 18,046, 55.9%
     - 18,287, 56.2%
   * - mean clock latency, skew
     - 172.3 ps, 24.6 ps
     - 173.0 ps, 19.6 ps
   * - SLVT cells
     - 0
     - 138 (the control pins' buffers and gates)

The tile has 1,408 hold cells: 687 behind staging flops on their way into the read register, 380 behind ``rx_data`` pins, 186 behind the lane input's registers, 29 behind the output register, 25 behind the tile control's registers, 13 behind the read register and 9 behind the middle register, 6 behind ``scan_in`` and 2 behind ``rst``; 69 more could not be traced to a register or port. None stands behind a control pin (51 in release 1.6). Repairing hold on the extracted routes to 11 ps, where tile-1200-6 aimed at 7 ps, took 733 of them, where 195 had been enough for every endpoint but the lane inputs. A minimum input delay on ``rx_data`` of 10 ps, which the top's band buffer gives (12.4 ps at FF in release 1.6), with the repair back at 7 ps, would take most of both, and was not run.

Top of the grade so far
-----------------------

Run top-1200-6 was routed with the spine bus's guides left to the global router, as in release 1.6. The detailed router ended with no violation after the same pattern of passes as release 1.1's top (15,141 violations after the first, 2,494 after the second). The flow's own figures, with the reference at the mean arrival over the top's registers midway between early and late:

.. list-table:: Run top-1200-6 (flow reports)
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold at FF
     - Reference at SS and FF
     - Tiles' registers and the top's at SS
   * - tree (with the spare tile's views)
     - +0.9 ps
     - -19.6 ps
     - 450.6 and 310.6 ps
     - 482.8 to 504.1 ps, 444.0 to 479.1 ps
   * - global routes, after repair
     - -5.5 ps
     - -18.4 ps
     - 478.1 and 336.7 ps
     - estimates of the trunk before detailed routing
   * - detailed routes, extracted
     - -30.9 ps (TNS -97.0 ps)
     - -13.5 ps (TNS -72.6 ps)
     - 451.6 and 319.6 ps
     - 458.0 to 487.0 ps, 438.7 to 475.5 ps
   * - repair round on the extracted routes
     - -3.6 ps (TNS -7.0 ps)
     - -15.7 ps (TNS -95.1 ps)
     - 452.2 and 320.0 ps
     - insertion 476.0 ps at the top's registers

The control bus reached tile 0 with +157.0 ps (``ctl_phase``) and more, and tile 7 with over 430 ps, after detailed routing, so the bus no longer limits the grade. What remains is in the configuration unit. Timed with the grade's constraints on the repair round's database, two response registers miss setup from ``cfg_out_ready`` by 9.6 and 9.3 ps at SS, and six request registers miss hold from ``cfg_in_valid`` and ``cfg_in_data`` by up to 13.4 ps at FF. The request registers are clocked about 20 ps after the top's mean at FF and their inputs' paths have 38 to 41 ps of setup to spare, but the top's hold repair keeps 20 ps of setup on every path that it delays, which leaves no room. The clock reference is 452.2 ps at SS, inside its goal, and 320.0 ps at FF, 1.8 ps over the goal of 308.2 to 318.2 ps.

The repair round stopped with ``corrupted double-linked list`` (signal 6) in its last report, after it had written ``5_eco.odb`` and its SPEF, and make deleted both. The round, the final stage, the top's spare stage, the top's sign-off, the own checks and the hand-off views of the grade were not run.

Open
----

- The top's configuration paths: the hold repair's setup margin for the request registers, and a larger delay on the response register's clock, within the 41.65 ps that sign-off allows a register on a port path (the response registers stand 23.8 ps after the mean at SS).
- The clock reference at FF, 1.8 ps over its goal, with the reference at SS at 452.2 ps.
- The crash of the repair round's last report in run top-1200-6. A timing session of its own on the routed database (``5_route.odb``) also stopped with signal 11 once the response registers' clock buffers were swapped for other cells and path searches followed, while plain reports on the same database ran; neither was investigated further.
- The tile's hold cells (1,408): ``rx_data`` at a minimum of 10 ps and the extracted-route repair back at 7 ps.
- The top's spare stage, the top's sign-off, the own checks on the grade's top, its hand-off views and pictures, the committed digests of the grade's levels, and the release runs of both grades from clean checkouts.
- Run top-1200-6 was made with the grade's top setup still setting ``spine_bus_on_m6``, which no stage read once the guides were withdrawn. It was taken out of the setup after the run, which changes the setup's content, so the next run builds the grade's top again from synthesis.
- The shared stage scripts take the grade's options behind settings that the 1.0625 GHz grade does not set. Its synthesis, both floorplans, the tile's placement views, the tile's routing and hold stages, and the tile's final views with the top's tree stage after them were run again in the development build and gave byte-identical netlists and databases. The top's routing and repair-round stages and the spare stage were not run again for release 1.6, so the release run's digest check is the first to cover them.

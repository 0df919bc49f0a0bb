Second back-end pass
====================

Both levels were rebuilt from the committed files, the tile to a signed-off GDS and the top through routing and sign-off.

Tile grid and IR
----------------

The sign-off run at the end of the previous pass, on the tile of its second routing round, read 13.259% of drop on VSS and 1.056% on VDD, against 0.8%. Two causes were found in the grid, and each was fixed in the floorplan script.

With the core one row inside the die, pdngen dropped the M2 to M5 vias of the outer VSS rails at five of the seven M5 straps (PDN-0195), so those rails were fed only through the cells. With the core two rows in, every via stays.

The VDD drop then sat on the top rail at the east edge, at a port buffer at (72.927, 72.630) um, where the rails ran 5.2 um past the last M5 strap while the straps in the middle are 5.4 um apart. Halving the M5 pitch to 5.4 um alone did not move it (run tile-4). Centring the straps in the core brings every edge rail within 1.4 um of a strap, and the worst drop moves to a clock buffer in mid-tile (run tile-5).

.. list-table::
   :header-rows: 1

   * - Run
     - Grid
     - VDD drop
     - VSS drop
     - Worst place
   * - end of the previous pass
     - core one row in, M5 at 10.8 um
     - 1.056%
     - 13.259%
     - the outer VSS rails
   * - tile-4
     - core two rows in, M5 at 5.4 um from the west edge
     - 1.045%
     - passed
     - port buffer ``input245``, north-east corner
   * - tile-5
     - as tile-4, M5 and M6 straps centred
     - 0.673%
     - 0.637%
     - ``clkbuf_3_6__f_clk_regs`` at (48.6, 53.2) um

.. code-block:: text

   PASS  ir           2 of 2 items passed, 326 s
   drop/VDD: 0.67343 % (at most 0.8), 4.71 mV at clkbuf_3_6__f_clk_regs (48.6, 53.19)
   drop/VSS: 0.63686 % (at most 0.8), 4.46 mV at clkbuf_3_6__f_clk_regs (48.6, 52.92)

Tile sign-off
-------------

Run tile-5 gives SIGNOFF PASS with 26 checks, and its figures are recorded in runs/signoff.csv. The previous pass's gate-level failures came from the testbench, which judged the configuration response before the first reset had acted; with that fixed, every run passes from three random starts and from all ones.

.. code-block:: text

   figures: power_mw=13.74 setup_slack_ns=0.014192 hold_slack_ns=0.00544 cell_area_um2=2892.4
            die_area_um2=5393.4 wire_length_um=1.2321e+05 timed_endpoints=18940
   SIGNOFF PASS xbar_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The flow's last report reads +8.8 ps of setup at SS and +5.4 ps of hold at FF with both corners loaded, and sign-off, one corner at a time, +14.2 ps and +5.4 ps. The tile's registers are clocked at 144.5 to 169.7 ps at SS (skew 25.1 ps) from its pin. The views, written from the routed tile one corner a session and with no driver on the clock pin, give a mean clock arrival of 135.8 ps at SS, 104.2 ps at TT and 87.6 ps at FF.

Top
---

The top was rebuilt on the routed tile's views with the bump landings and the aligned M7 straps. Three causes were found and fixed on the way to a routed database:

* Net names. The spine repeaters' and the clock trunk's nets had their driver's name, and OpenSTA reads a SPEF node ``name:N`` as a pin of the cell of that name, so those nets lost their parasitics. They now take ``_net`` after the name.
* Pin clearance (run top-4). Detailed routing stalled at 477 markers after five iterations, almost all on M5 (EOL 108, spacing 242, eolKeepOut 80, short 35), where the top's M5 straps in the band and the spine ended 0.5 um past the tile's M5 pins. Cutting the 236 strap ends that lie over a pin back by 1.2 um, with their vias, let run top-5 route to 0 markers in 19 iterations.
* M6 reserve. With the stock 25% reserve, the spine nets, which are held to M6 and M7, overflowed M6 by 36,229 at global route. A 5% reserve on M6 and M7 routes with no overflow.

The clock mux was swapped from the RVT AO22x2 of the RTL (112 ps at SS with a 90 ps slew into the root) to its SLVT twin, which took about 35 ps off the insertion after the tree. Setup repair now keeps 20 ps in hand ahead of hold repair, because the hold buffers and their legalization took 11 ps from the control bus into tile 0, and runs once more after legalization.

.. list-table:: Top, run top-5
   :header-rows: 1

   * - Stage
     - Setup SS (ps)
     - Hold FF (ps)
     - Insertion SS (ps)
     - Skew SS (ps)
     - Overflow or markers
   * - after the tree and repair (estimate)
     - +14.1
     - +3.8
     - 511.4
     - 48.0
     - -
   * - global route, after repair (estimate)
     - +19.9
     - +7.3
     - 436.0
     - 49.6
     - 0
   * - detailed route, extracted
     - -84.4
     - -14.5
     - 530.1
     - 51.8
     - 0

The extracted clock is about 100 ps later than the global-route estimate (register mean 493.0 against 393.6 ps at SS), and the tiles' clock pins spread over 26.6 ps where the estimate gave 2.0 ps. The global router dropped the trunk's wide rule on all nine trunk nets to relieve the spine (GRT-0273, ``Disabled NDR (to reduce congestion)``), which is the likely cause; it was not confirmed by a run with the rule kept. The worst setup path is the control bus into tile 0 (``ctl_read[4]``, -84.4 ps), and the hold misses are ports into the top's input registers (``rx_addr[440]`` into ``word_addr[440]``, -14.5 ps at FF).

The ECO stage on the routed database repairs on the extracted parasitics and routes only the touched nets again. Its first run stopped in repair with RSZ-0074 (a global route that reaches one of the two pins of ``_00319_``), so its repair is switched off in ``flow/xbar_top/back_end.tcl`` and the misses stand in ``signoff/pending``.

The top's placement, tree and routing of run top-5 ran with the scan ports' external delay in func at 0 ps. The early check read exactly 0 ns as above the budget, so the committed constraints keep 10 ps, and sign-off of the top used those. The stages were not run again for that change.

Hold repair after the tree added 3,969 buffers. They sit mostly on the 348 ``rx_addr`` and the configuration inputs, whose budgets allow a minimum delay of 0 ps from the clock reference, while their registers are clocked up to about 50 ps after it at FF.

Top sign-off and own checks
---------------------------

``signoff run signoff/xbar_top.toml`` on run top-5 ends in SIGNOFF FAIL with 24 checks passing, among them drc (1,488 s), lvs, equiv, gatesim, crossings, grid and power. It fails:

.. code-block:: text

   FAIL  slack        setup/func/SS: -0.084366 ns, u_start_control.g_port[4].u_port_control.read$_SDFF_PP0_/QN to u_tile0/ctl_read[4]; 66 of 11556 endpoints miss
                      hold/func/FF: -0.012988 ns, rx_addr[440] to u_front_end.word_addr[440]$_DFF_P_/D; 28 of 11555 endpoints miss
   FAIL  electrical   slew/func/SS: 4467 pins over; worst g_tile_reset[7].distribution$_DFF_P_/SE 88.18 ns (at most 0.32)
                      port_buffers: scan_out[0], scan_out[1], scan_out[2]
   FAIL  routing      shorts: 8 shorts: VSS to the obstruction of u_tile0 on M2 at 37.152 10.805 um, ...
   FAIL  ir           drop/VDD: 7.4427 % (at most 1.6), 52.1 mV at input1589 (0.999, 84.51)
                      drop/VSS: 9.1239 % (at most 1.6), 63.9 mV at input1589 (0.999, 84.24)
   FAIL  structure    5 constant outputs and 6 unread inputs, the reserved fields of the configuration words

The structure items are the reserved bits of the configuration words, which are now listed under ``[[allow]]`` with that reason; ``signoff run --only structure`` then passes 7 of 7 items on the same database. ``scan_enable`` reaches 4,466 scan enable pins with no buffer tree, because the flow leaves the net under case analysis in both modes and repair never buffers it. The band has no M6 strap, so its rails reach the M7 straps only through the channels, and the worst drop lies there. The eight shorts lie on each tile's south edge under its centre, where a VSS shape of the top touches the tile's M2 obstruction; they were not traced further in this pass.

The project's own checks on the final netlists of run top-5 and tile-5:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - reset simulation, from unknown and from random inputs
     - RESET SIM PASS
   * - scan shift, tile (4 chains) and top (36 chains)
     - SCAN SHIFT PASS
   * - SLVT share
     - top 450 of 31,612 cells (1.4%), tile 217 of 17,356 (1.3%), SLVT SHARE PASS
   * - flat timing, both levels, SS, TT and FF, func and shift
     - FLAT TIMING FAIL: setup -97.5 ps at SS func, hold -23.9 ps at FF func and -19.0 ps at FF shift
   * - flat timing bad cases (a missing tile, a wrong clock name)
     - both fail as they must
   * - IR of each placement (the top's drop at the tile's pins plus the tile's own drop fed at that placement's 49 M7 crossings)
     - IR PLACEMENTS PASS, worst 2.250% at u_tile5 VSS against 2.4%

.. code-block:: text

   flat SS func   insertion_min_ps 491.9 insertion_mean_ps 523.5 insertion_max_ps 549.6 skew_ps 57.7 reference_mean_ps 486.9
   flat SS shift  insertion_min_ps 472.5 insertion_mean_ps 504.1 insertion_max_ps 530.2 skew_ps 57.7 reference_mean_ps 468.7
   flat TT func   insertion_max_ps 452.1 skew_ps 49.0 reference_mean_ps 399.8
   flat FF func   insertion_max_ps 404.9 skew_ps 49.3 reference_mean_ps 354.5

.. code-block:: text

   placement  net  feeds  top % all pins % crossings %  ratio  tile %  total %
   u_tile0    VDD     49  1.314      0.674       0.806  1.197   0.806    2.120 ok
   u_tile5    VSS     49  1.438      0.637       0.812  1.275   0.812    2.250 ok
   worst 2.250% at u_tile5 VSS

Fed only at its 49 M7 crossings, the tile's own drop rises from 0.674% to 0.806% (VDD) and from 0.637% to 0.812% (VSS), just over its 0.8% share, but every placement stays within 2.4% in all. The top's own figure in sign-off (7.44% and 9.12%) lies in the band, not at the tiles' pins.

Insertion and skew stay within 600 ps and 100 ps in both modes at every corner. The block's clock reference, the mean of the midpoints between early and late arrival, is 486.9 ps at SS against the target of 450 ps.

Next
----

The next pass keeps the trunk's wide rule through global routing (reserving its tracks in the spine), gives the band an M6 strap pair, builds a buffer tree on ``scan_enable`` and port buffers on the top's scan outputs, finds the shapes behind the eight shorts, and mends the ECO's repair so that the last timing misses are fixed on the routed database.

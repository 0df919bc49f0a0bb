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

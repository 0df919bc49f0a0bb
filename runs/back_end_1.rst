First back-end pass
===================

The first pass through the clock tree and routing ran on both levels in parallel and was stopped by the end of the working session. Neither level has a finished final database or a sign-off run yet.

Tile
----

The tile's tree runs from its clock pin at the middle of the south edge, with the staging clock gates as leaves. After routing and hold repair its registers are clocked at 158.0 to 181.1 ps at SS (mean 169.4 ps, skew 23.2 ps) and 95.4 to 110.1 ps at FF, within the tile's 200 ps budget.

.. code-block:: text

   5_route SS setup_ps 20.4 setup_tns_ps 0.0 hold_ps 15.8 hold_tns_ps 0.0 clock_mean_ps 169.4 clock_skew_ps 23.2
   5_route FF setup_ps 121.3 setup_tns_ps 0.0 hold_ps 5.1 hold_tns_ps 0.0 clock_mean_ps 103.0 clock_skew_ps 14.7

A later round of the same pass, with hold repair on the routed database, was still running when the session ended, and its router violations were not read. The tile's hand-off views were therefore not rewritten from the routed tile.

Top
---

The clock mux sits in the spine at the middle of the outline, so ``clk`` and ``scan_clk`` each run about 358 um to it. A binary trunk of BUFx16f SLVT buffers on M6 with a 0.16 um rule (branches of 163, 82 and 41 um) drives each tile's clock pin, and a third branch feeds the top region's own tree. Because the tile views of the placed tile gave a clock pin of 1,449 fF, the top was timed against views written from the tile after its tree (build/xbar_tile/4_cts.odb), so its clock figures are estimates until the routed tile's views exist.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (ps)
     - Hold SS / FF (ps)
     - Insertion SS / FF (ps)
     - Skew SS / FF (ps)
     - Overflow
   * - after the tree, before repair
     - -117.9
     - -70.3 / -53.5
     - 545.9 / 360.2
     - 53.0 / 22.5
     - -
   * - after repair
     - -43.9
     - +22.0 / +3.9
     - 545.9 / 360.2
     - 53.0 / 22.5
     - -
   * - global route, after repair
     - -0.3
     - +34.5 / +5.0
     - 470.7 / 285.7
     - 55.6 / 24.3
     - 0

At global route the tile clock pins lie within 3.3 ps of each other (292.2 to 295.5 ps at SS), the tiles' registers at 446.9 to 470.7 ps and the top's own registers at 415.0 to 433.4 ps. Insertion and skew count the tile registers as the pin arrival plus the tile's own tree. The worst setup path is ``ctl_write[0]`` into tile 0 at -0.3 ps. Hold repair after the tree added 5,202 buffers, mostly because the top's registers are clocked about 40 ps before the tiles' registers, so the top's branch is the first thing to trim. Shift-mode insertion was not measured. Detailed routing started with 13,065 violations after its first iteration and 2,196 after its second, and had not finished.

First synthesis and the staging depth
=====================================

The first synthesis of both levels, at the SS corner and 941 ps, set the staging depth D and corrected the planned sizes.

.. list-table::
   :header-rows: 1

   * - Level
     - D
     - Cells
     - Flops
     - Clock gates
     - Placed worst slack
   * - tile
     - 8
     - 12,115
     - 3,597
     - 256
     - +103.2 ps
   * - tile
     - 11
     - 15,832
     - 4,429
     - 352
     - +75.1 ps
   * - top, own logic
     - 11
     - 20,573
     - 4,459
     - 0
     - see :doc:`top_placement_1`

At D = 8 the tile came to 12,115 cells against its estimate of 21,500, so D was raised to 11, the largest value in the accepted range of 6 to 12 that keeps 5% margin under four chains of 1,200 flops. The tile then has 4,429 flops, stitched as chains of 1,107 and 1,108 (7.7% margin), and 15,832 cells. It is still 27% under the estimate, and nothing is added to reach it, so the specification's planned tile size is corrected to 15,800 cells. The top's own logic synthesizes to 20,573 cells against its estimate of 12,500. The main causes are the 448 input flops for ``rx_addr`` ahead of each waiting cell's address and the four stages of the address diagonal, which the flop count already planned, and their multiplexers. Its 4,459 flops fit four chains of at most 1,115. The block's total is about 147,000 cells against the requirement's estimate of about 185,000.

Counts are from ``build/*/synth_stat.txt`` (Yosys ``stat`` after mapping to the ASAP7 RVT and LVT libraries, before scan replacement). The tile's placed slack is from ``build/xbar_tile/reports/3_place.summary.txt``.

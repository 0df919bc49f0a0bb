Runs
====

One row per run that reached a stage, newest last. Slack is at SS in mode func with 5% derates and 30 ps of setup uncertainty; before the clock tree it is with ideal clocks. Area is standard-cell area. A dash means the stage did not produce the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - tile-1
     - bbafcd4 (RTL at D = 8)
     - tile
     - placement
     - 0.0 (worst +103.2)
     - 0.0
     - -
     - -
     - -
     - 2,108.8
     - :doc:`first_synthesis`
   * - tile-2
     - 5fce29b
     - tile
     - placement
     - 0.0 (worst +75.1)
     - 0.0
     - -
     - -
     - -
     - 2,704.5
     - :doc:`first_synthesis`
   * - top-1
     - 52d033b (RTL before the registered start flag)
     - top
     - placement
     - -248.2
     - -8,352.8
     - -
     - -
     - -
     - 44,861.4 with the tiles
     - :doc:`top_placement_1`
   * - top-2
     - 2bc2bf4
     - top
     - placement
     - 0.0 (worst +40.7)
     - 0.0
     - -
     - -
     - -
     - 44,440.7 with the tiles
     - :doc:`top_placement_2`
   * - tile-3
     - back-end commit of this pass
     - tile
     - detailed route
     - 0.0 (worst +20.4)
     - 0.0
     - +5.1 at FF
     - 0
     - not read
     - see the cell report of the run
     - :doc:`back_end_1`
   * - top-3
     - back-end commit of this pass
     - top
     - global route
     - -0.3
     - -0.3
     - +5.0 at FF
     - 0
     - -
     - 44,929
     - :doc:`back_end_1`

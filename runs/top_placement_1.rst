First placement of the top
==========================

The first placement of ``xbar_top``, with the eight tiles as placed abstracts, ended 248.2 ps short at SS in mode func, with 145 violating endpoints.

.. code-block:: text

   u_tile0/ctl_write[8] (xbar_tile)      825.69 1073.91 -248.22 (VIOLATED)
   u_tile1/ctl_write[8] (xbar_tile)      825.69 1030.57 -204.88 (VIOLATED)
   u_config.cfg_out_data[4]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R)  868.73 1039.51 -170.78 (VIOLATED)

Three causes were read from the paths and the placement.

- ``ctl_write`` to tile 0 started at the port enable register in the configuration unit and passed three gates of the front end's decision before the spine. The gates were spread along the spine, so the logic alone took about 550 ps before the 650 um to tile 0, which took about 500 ps in 17 repeaters.
- The top region was sized for the planned 12,500 cells, but the top's logic came to about 20,500, so the region ran at about 90% and its logic spilled west into the spine.
- ``cfg_out_ready`` and ``cfg_in_valid`` have 500 ps input budgets and drive configuration logic directly. The configuration unit was placed away from its east-edge pins, and 300 ps went in wire before the first gate.

Fixes for the next run: the port enable is folded into a start flag that each port control registers from its next state, so ``ctl_write`` is one gate from registers (RTL, commit 5fce29b); the top region is sized from the measured area; the spine nets get a designed repeater chain; and the configuration unit is kept at its pins.

.. list-table:: Control-bus slack (ps)
   :header-rows: 1

   * - Path
     - ctl_write
     - ctl_read
     - ctl_phase
   * - to tile 0
     - -248.2
     - -37.4
     - +104.5
   * - to tile 7
     - +73.4
     - +328.8
     - +316.9

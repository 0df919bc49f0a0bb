Second placement of the top
===========================

The second placement of ``xbar_top`` meets 941 ps at SS in mode func, with ideal clocks, scan flops, 5% derates and 30 ps of uncertainty: worst slack +40.7 ps, no violating endpoint. The first placement had ended at -248.2 ps (:doc:`top_placement_1`).

Changes from the first run:

- RTL: the port enable is folded into a start flag that each port control registers from its next state, so ``ctl_write`` is one gate after its registers.
- Floorplan: three regions, sized from the measured cell area after scan replacement at 58%: the top region, an east strip beside the pins for configuration and cell done, and a box at the spine's east end for the control-bus drivers. In the first run nothing held the logic in its region, which was only 26% full, and it spread west into the spine. The channel placement blockages were removed, because the global placer counted them as fixed area inside each region (GPL-0305). The tap halo already keeps the channels free of rows.
- Spine: each control-bus bit has a fixed head repeater at the spine's east end and one repeater under every tile (973 BUFx12f in all, with the tiles' scan nets). Their nets are estimated with M6's resistance and capacitance (11.86 ohm/um, 0.176 fF/um from the kit's RC settings) in place of the mixed-layer average (32.3 ohm/um). With the average, ``ctl_write`` to tile 0 read -65.9 ps instead of +43.1 ps, so routing must put those nets on M6 or M7 for the figure to hold.
- Synthesis keeps the nine reset distribution registers, which Yosys had merged into one.

.. list-table:: Control-bus slack (ps)
   :header-rows: 1

   * - Path
     - ctl_write
     - ctl_read
     - ctl_phase
   * - to tile 0
     - +40.7
     - +70.1
     - +56.5
   * - to tile 7
     - +342.2
     - +405.5
     - +371.0

The three worst paths are ``ctl_write`` to tile 0 (bits 14, 5 and 6, at +40.7, +49.0 and +50.6 ps). About 430 ps pass before the spine head and the nine-stage chain takes about 360 ps, some 47 ps a tile. The configuration inputs have +64 ps (``cfg_out_ready``) and +180 ps (``cfg_in_valid``), the configuration outputs +150.1 ps and ``done_*`` +221.5 ps.

The outline is 716.688 um by 85.320 um (61,147.8 um2, aspect 8.40). The top region is 63.072 um wide and its own cells fill 57.8% of it, 60.2% after placement with port and repair buffers and taps. A ratio of 9 would need a top region of 114 um at about 31%, which would only lengthen the top's wires, so the outline stays at 8.4.

Not checked in this run: hold, the reset nets from the distribution registers (left to repair_design), and the routed layers of the spine nets.

Integration notes
=================

These notes are for the chip team that places the eight copies of ``xbar_top`` in the pipes of the switch ASIC.

Hand-off views
--------------

``make handoff`` writes the views of ``xbar_tile`` and then ``xbar_top`` into ``build/handoff/``, from each level's final database, GDS and netlist, and runs none of the flow's stages. The tile goes first because the top's timing models are made with the tile's models of the same corner loaded.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - GDS
     - ``LEVEL.gds``
   * - LEF abstract
     - ``LEVEL.lef``
   * - Liberty timing model at SS, TT and FF
     - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
   * - Verilog netlist with scan
     - ``LEVEL.v``
   * - SPEF, for every corner
     - ``LEVEL.spef``
   * - SDC of each mode, with the clock tree built
     - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
   * - pin order (name, direction, side, layer, position, order along the edge)
     - ``LEVEL.pins.csv``

Each Liberty corner is written by ``write_timing_model`` in an OpenROAD session of its own, because with several corners loaded the fast model takes the slow corner's clock-to-output. The models are read from a copy of the functional SDC without ``set_driving_cell``, since a port driver's delay would otherwise be added to every arc. The parasitics are extracted once from the final database, because the kit's extraction rules hold one process corner, and the same SPEF serves all three corners. The SDC of each mode is written as read with the clock tree built and the SPEF loaded. The target fails when a view is missing or empty, or when the LEF, the netlist, the three Liberty models and the pin-order table do not list the same pins with the same directions (``make check-handoff-cases`` shows it failing on a table with one pin left out).

Clock
-----

The port budgets count from the mean clock arrival at the block's own registers. That arrival is the block's clock reference. The ingress neighbour must launch ``rx_*`` from a clock aligned to it, and the buffer macros must capture ``bank_*`` with a clock aligned to it, or the difference comes out of the budgets. The target is 450 ps from the ``clk`` pin at SS. The measured values of run top-9 are below (sign-off, mean over the top's registers, extracted).

.. list-table:: Clock reference
   :header-rows: 1

   * - Mode, clock pin
     - SS
     - TT
     - FF
   * - func, ``clk``
     - 478.3 ps
     - 390.5 ps
     - 345.8 ps
   * - shift, ``scan_clk``
     - 537.7 ps
     - 441.7 ps
     - 392.4 ps

Insertion to the latest register of the tiles and the top together is 547.7 ps at SS in func and 610.4 ps at SS in shift, with 53.3 ps of skew (flat timing of run top-9).

``clk`` enters at the west end of the south edge, where the chip's clock spine meets the block. ``scan_clk`` enters at the south end of the east edge and is used only with ``scan_mode`` high.

Reset and configuration
-----------------------

``rst_n`` may be asserted and released at any time with ``clk`` running, and must stay low for at least 8 cycles. The block drops every cell in flight and discards a configuration response that is still waiting when reset acts. Configuration requests are single words, so the configuration master needs no realignment after a reset of the block alone.

``done_valid`` leads the last bank write of its cell by 3 cycles. The queue manager must not read the cell from the buffer earlier than that.

Pins
----

``rx_data`` and ``bank_data`` are lane-major, so byte lane L of every port enters above tile L and leaves below it, in port order from west to east. The buffer macros for lane L sit below tile L. Port control enters and bank addresses leave at the east end, above and below the top region, and configuration, cell done and test pins are on the east edge.

Power
-----

The block expects package bumps on a 50 um grid over its outline, in two rows at y = H/2 - 25 um and H/2 + 25 um and in columns at x = 25 + 50 i um from its west edge, with VDD where i + j is even. Its M9 mesh carries seven parallel 2 um straps of the bump's net under each 20 um footprint. The fifteenth column (x = 725 um) overhangs the 732.672 um outline by 2.3 um, and only the part of its footprint over the outline is landed: six straps under the VDD bump and five under the VSS bump, where the sixth lies beyond the last M8 strap of its net. All 30 bumps feed the block, and the chip's bump must join these straps inside the outline. M8 and M9 are used for power only.

Open items
----------

The block is not signed off. The top's sign-off of run top-9 finds four M6 spacing faults on the wide segment of the ``scan_clk`` feed, insertion in shift is 10.4 ps over its limit of 600 ps, and the clock reference is 28 ps later than its target. All three follow from the clock trunk, most of which is routed on M4 because the grid's M6 rails of the spine run over the trunk's row. ``signoff/pending`` lists each with its figures.

Integration notes
=================

These notes are for the chip team that places the eight copies of ``xbar_top`` in the pipes of the switch ASIC.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - Level
     - Made by
   * - GDS
     - ``xbar_tile``, ``xbar_top``
     - ``make gds``
   * - LEF abstract
     - ``xbar_tile``, ``xbar_top``
     - ``make views``
   * - Liberty timing model at SS, TT and FF, one corner per session
     - ``xbar_tile``, ``xbar_top``
     - ``make views``
   * - Verilog netlist with scan
     - ``xbar_tile``, ``xbar_top``
     - ``make views``
   * - SPEF
     - ``xbar_tile``, ``xbar_top``
     - ``make views``
   * - SDC by mode (func, shift)
     - ``xbar_tile``, ``xbar_top``
     - ``constraints/``
   * - pin order
     - ``xbar_top``
     - ``make views``

Clock
-----

The port budgets count from the mean clock arrival at the block's own registers. That arrival is the block's clock reference. The ingress neighbour must launch ``rx_*`` from a clock aligned to it, and the buffer macros must capture ``bank_*`` with a clock aligned to it, or the difference comes out of the budgets. The target is 450 ps from the ``clk`` pin at SS, and the measured values at SS and FF are listed with each release.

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

Integration notes
=================

These notes are for the chip team that places the eight copies of ``xbar_top`` in the pipes of the switch ASIC. The block is a hard macro of 732.672 x 87.480 um with its own supply grid up to M9.

1.2 GHz grade
-------------

The 1.2 GHz grade (release 1.7, levels ``xbar_tile_1200`` and ``xbar_top_1200``) is the same block at a period of 833 ps. It keeps the function of release 1.6, the identification register (0x581B, revision 1), every port and pin, the pin order, the outline and the supply grid of release 1.6, and hands off views under the same module names, so the chip places either grade in the same floorplan. Its top-level port budgets are those of release 1.6, and its clock reference is held to 450 ps at SS within 5 ps and to release 1.6's FF figure within 5 ps.

The grade is not signed off, and its work is paused. It is built from the RTL of release 1.4, so it keeps the reset behaviour of releases 1.1 to 1.6, in which a reset in traffic loses the last bank writes of cells already reported done, until it takes the sources of release 1.6.1. Its tile gives SIGNOFF PASS (run tile-1200-7), and its top has been routed but misses setup and hold in its configuration unit (run top-1200-6). Where no sign-off run has made a figure, the table gives the flow's own or says that it was not run.

.. list-table:: The two grades side by side
   :header-rows: 1

   * - Item
     - 1.0625 GHz (release 1.6.2)
     - 1.2 GHz (release 1.7)
   * - period at SS
     - 941 ps
     - 833 ps
   * - verdict
     - SIGNOFF PASS, both levels
     - tile SIGNOFF PASS, top not signed off
   * - worst setup and hold, tile
     - +6.3 ps, +7.0 ps
     - +14.8 ps, +7.9 ps
   * - worst setup and hold, top and flat
     - +13.3 and +8.0 ps, flat +13.3 and +7.7 ps
     - top -3.6 ps and -15.7 ps at FF in the flow, flat not run
   * - clock reference at SS and FF
     - 445.6 and 313.3 ps
     - 452.2 and 320.0 ps in the flow, against goals of 445 to 455 ps and 308.2 to 318.2 ps
   * - insertion and skew, flat
     - 503.5 ps in func, 543.2 ps in shift, 35.3 ps
     - not run
   * - power at the workload, one tile
     - 12.137 mW
     - 13.918 mW
   * - power at the workload, the block
     - 114.10 mW
     - not run (aim 135.0 mW)
   * - static drop of the tile and the top
     - 0.616% and 1.205%
     - 0.656% and not run

In mode func the grade's scan ports are not timed for setup, at either level. ``scan_out`` carries chain data only in mode shift, and the chip must not sample it in func. ``scan_in`` reaches only the chains' scan inputs, which no flop selects while ``scan_enable`` is low. Both keep their hold checks, and in mode shift they have their 2.0 ns budgets as in release 1.6.

Release 1.6.1
-------------

Release 1.6.1 keeps the writes of reads issued before reset acts, so that a cell reported done is written in full when reset comes in traffic (see Reset and configuration). It changes the top only, as a functional change made on release 1.6's final top, and keeps release 1.6's tile, views included. No port, pin, register or outline changes, and the identification register still reads 0x581B (revision 1), so firmware cannot tell release 1.6.1 from release 1.6 by it. The runs are in the record *Reset repair of release 1.6.1*. The figures below come from the release run from a clean checkout of commit 06124c6 (runs tile-clock-6 and top-reset-10), which gave SIGNOFF PASS at both levels, with and without ``--release``.

The top's GDS of release 1.6.1 breaks the kit's rule that M4 may not bend on the east edge of tile 5 (x = 492.912 um, in the spine and the band), where an M4 rail strap of the power grid ends under a via pad that reaches 6 nm past it, and its 96 M4 rail straps are 0.048 um wide, an even multiple of the M4 width. Release 1.6.2 draws the straps again at 0.024 um and changes nothing else: no cell, signal wire, pin, port or timing view. Its top is signed off (run top-reset-11) and has no such marker over the whole die, so release 1.6.2's GDS should replace release 1.6.1's. The chip's DRC should expect these markers in the GDS of release 1.6.1 (12 on each rebuilt top of releases 1.1 to 1.6, the ones measured). The narrower straps raise the top's worst static drop on VDD from 1.141% to 1.205%.

.. list-table:: What chip integration will see
   :header-rows: 1

   * - Item
     - Release 1.6
     - Release 1.6.1
   * - reset in traffic
     - a cell reported done 1 to 3 cycles after A may lack its last 1 to 3 words in the buffer
     - every cell reported done is written in full; ``bank_we``, ``bank_addr`` and ``bank_data`` are zero from edge A + 7 instead of A + 4, and unknown until then after power-up and scan shift
   * - clock reference at the top's registers, ``clk``, SS, flat
     - 445.4 ps
     - 445.6 ps
   * - insertion to the latest register and skew, flat timing at SS
     - 503.5 ps in func, 543.2 ps in shift, 35.3 ps
     - unchanged
   * - setup at SS and hold at FF, flat
     - +8.9 ps and +7.0 ps
     - +13.3 ps and +7.7 ps
   * - power at the workload, the block
     - 113.98 mW
     - 114.10 mW (the top's own cells 17.005 mW, the tiles as in release 1.6)
   * - static drop of the top
     - 1.142% on VDD and 1.181% on VSS
     - 1.141% on VDD and 1.181% on VSS
   * - LEF, pin order and outline of both levels, the tile's views
     - as handed over
     - unchanged
   * - the top's netlist, SPEF, Liberty views and GDS
     - as handed over
     - new (``make handoff``, HANDOFF CHECK PASS)
   * - masks
     - as handed over
     - the top's base layers in the east end and the metal of about 4,000 nets there; the tiles' masks are unchanged

Release 1.6
-----------

Release 1.6 builds the clock trees of both levels again for power and changes no function, register, port, pin or outline, and no register, clock gate, logic cell or spare moves; its timing repair resized 23 cells of the top in place. The identification register still reads 0x581B (revision 1), so firmware cannot tell release 1.6 from release 1.5, which behave alike. The change is described in :doc:`specification`, section Clock trees of release 1.6, and the runs in the record *Clock trees of release 1.6*. The figures below are those of the release run from a clean checkout (tile-clock-5 and top-clock-11), which equal those of the development runs tile-clock-4 and top-clock-10.

.. list-table:: What chip integration will see
   :header-rows: 1

   * - Item
     - Release 1.5
     - Release 1.6
   * - clock reference at the top's registers, ``clk``, SS / TT / FF
     - 446.5 / 360.1 / 315.9 ps
     - 445.4 / 358.1 / 313.2 ps
   * - clock reference, ``scan_clk`` in shift, SS / TT / FF
     - 495.8 / 403.0 / 355.4 ps
     - 482.9 / 389.8 / 341.8 ps
   * - insertion to the latest register and skew, flat timing at SS
     - 499.0 ps in func, 551.3 ps in shift, 48.7 ps
     - 503.5 ps in func, 543.2 ps in shift, 35.3 ps
   * - mean arrival over every register at FF, against the top's own
     - 304.7 ps, 11.2 ps earlier
     - 304.0 ps, 9.2 ps earlier
   * - power at the workload, one tile
     - 13.644 mW
     - 12.137 mW
   * - power at the workload, the block
     - 127.4 mW
     - 113.98 mW
   * - static drop of the tile and the top
     - 0.725% and 1.333%
     - 0.616% and 1.181%
   * - LEF, pin order and outline of both levels
     - as handed over
     - unchanged
   * - worst static drop of a placement, and at 1.25 times the power
     - 2.006% and 2.507%
     - 1.797% and 2.246%, tile 5 on VSS
   * - masks
     - as handed over
     - every layer, since the clock trees of both levels and every signal wire are new

The clock reference at the top's registers, 445.4 ps at SS, is 1.1 ps earlier than in release 1.5 and within the specification's 450 ps by 5 ps, so chip integration's alignment does not change. The tiles' registers now arrive a little later against the top's than before, but over the whole block the mean arrival at FF still lies before the top's own, by 9.2 ps, which is the lead that the top's last repair round gave its inputs. A neighbour aligned to the top's reference sees the block's other registers that much earlier, as before.

Release 1.5
-----------

Release 1.5 gives back power at both levels and changes no function, register, port, pin, outline or clock tree. The tile is that of release 1.3.1 with 3,319 cells moved to a higher threshold, and the top is that of release 1.4 with 2,423 cells moved to a higher threshold and 61 hold buffers taken out. No cell moved. The identification register still reads 0x581B (revision 1), since the change touches no register, so firmware cannot tell release 1.5 from release 1.4, which behave alike. The change is described in :doc:`specification`, section Power recovery of release 1.5.

.. list-table:: What chip integration sees
   :header-rows: 1

   * - Item
     - Release 1.4
     - Release 1.5
   * - function, registers, identification
     - as handed over
     - unchanged
   * - LEF, pin order and outline of both levels
     - as handed over
     - unchanged
   * - power at the workload, one tile
     - 13.74 mW (run tile-spare-10)
     - 13.644 mW (release run tile-power-4)
   * - power at the workload, the block
     - 128.2 mW (run top-metal-3)
     - 127.4 mW (release run top-power-5)
   * - worst IR drop of a placement
     - 2.017% (2.521% at 1.25 times)
     - 2.006% (2.507% at 1.25 times)
   * - GDS, netlist, SPEF and Liberty of both levels
     - as handed over
     - written anew from the databases of the change; the top's GDS holds each kit cell once
   * - masks
     - as handed over
     - the threshold implant layers of every changed cell, and at the top the layers of the 61 cells taken out, their fill and the metal and via layers of the 61 nets routed again
   * - timing
     - see the README
     - every limit holds; worst slacks within 0.5 ps of release 1.4 or better

Unlike release 1.4, this release needs new masks below M1 as well, because a cell's threshold is set by its implant layers. The power goal of 121.8 mW, 5% under release 1.4, is missed and stays open in the project's list; the cause is in the run record *Power recovery of release 1.5*. The spare maps are unchanged, and every spare is still unused but the two that release 1.4 uses.

Release 1.4
-----------

Release 1.4 is a metal-only change of the top of release 1.3.1, and the tile is that of release 1.3.1. It closes two findings of the configuration unit (:doc:`design_review`, C1 and C4). ``cfg_in_ready`` is now low in the cycle before reset acts, so that a request can no longer be taken at the edge where reset empties the request register and be lost. The identification register now reads 0x581B, where bits 7:4 hold revision 1. Releases 1.1 to 1.3.1 read 0x580B. The rules are in :doc:`interface`, sections Configuration and Reset, and the change in :doc:`specification`, section Metal change of release 1.4.

.. list-table:: What chip integration sees
   :header-rows: 1

   * - Item
     - Release 1.3.1
     - Release 1.4
   * - identification register
     - 0x580B, revision 0
     - 0x581B, revision 1
   * - ``cfg_in_ready`` around reset
     - high in cycle A + 3 when the request register is empty, so a request can be taken at A + 4 and lost
     - low from cycle A + 3, so no request is taken at A + 4
   * - masks of the top
     - as handed over
     - M1 to M5 and V1 to V4 change, every other layer is as in release 1.3.1
   * - tile
     - as handed over
     - unchanged
   * - LEF, pin order and outline of the top
     - as handed over
     - unchanged
   * - GDS, netlist, SPEF and Liberty of the top
     - as handed over
     - written anew from the database of the change
   * - cells
     - spares and tie cells added to release 1.2
     - none added, removed, moved or resized, two spares used
   * - timing, power and IR drop
     - see the README
     - every limit holds, with the figures of the README's table

For the chip, the change needs new masks for M1 to M5 and V1 to V4 of each copy of the block, and no other layer. M1 changes only at the landing pads of the V1 cuts where the rewired pins are reached. Firmware that must tell the releases apart reads bits 7:4 of the identification register. A value of 0 means a release up to 1.3.1, which firmware must then know from the chip's revision as before, and 1 means release 1.4. A configuration master now loses no request that the port takes as reset acts. A request that it keeps offering across reset is taken at E + 5, as before.

The map ``doc/spares/xbar_top.csv`` is written from the database of release 1.4. It marks ``spare_mux2_east11`` and ``spare_mux2_east14`` as used, with the pins that they now drive, and a later change of the top starts from ``build/xbar_top_metal/6_final.def``.

Release 1.3.1
-------------

Release 1.3.1 adds spare cells to both levels of release 1.2 and changes no function. It replaces release 1.3, whose spares had the same mix and clusters but were sited in free sites alone and tied through two tie cells a cluster, so that the router moved the wires of neighbouring nets around them. In release 1.3.1 the spares stand in free sites of the released databases that the base's wiring leaves clear, each group of two spares with its own tie cell, and the only new wiring is the tie nets. Ports, pins, pin order, outline, clock tree, the place of every cell and the wire of every net of release 1.2 are unchanged (sign-off's frozen check at both levels, and ``scripts/spare_moves.py``). The spare set is described in :doc:`specification`, section Spare cells.

.. list-table:: What chip integration sees
   :header-rows: 1

   * - Item
     - Release 1.2
     - Release 1.3.1
   * - function, registers, identification
     - as release 1.2
     - unchanged
   * - LEF and pin order of both levels
     - as handed over
     - unchanged
   * - GDS, netlist, SPEF and Liberty of both levels
     - as handed over
     - written anew from the spare databases
   * - cells added
     - none
     - 273 in the tile and 483 in the top, spares and tie cells
   * - nets added, none of release 1.2 routed again
     - none
     - 104 tie nets in the tile and 184 in the top
   * - timing, power and IR drop
     - see release 1.2
     - every limit holds, with the figures of the README's table

The figures in the sections below are those of release 1.2 (runs eco-4 and tile-9), except under Power, which gives those of release 1.5. On the later levels they are the same except for the small shifts that the README's table gives.

The netlists of both levels now hold the spare cells and their tie cells. The spare outputs are open, and a netlist reader that flags floating outputs will list them. The spares carry no function, so no simulation of the chip is changed by them.

Spare-cell map
~~~~~~~~~~~~~~

The map of each level, ``doc/spares/xbar_tile.csv`` and ``doc/spares/xbar_top.csv``, gives every spare's name, cell, function, cluster, centre in the level's coordinates, status and, for a used spare, the pins that its output drives. It is written by ``make spare-maps`` from the level's final DEF (``scripts/spare_map.py``). A spare is unused while each of its inputs is on its group's tie net and its output is open.

A metal-only change starts from the cell function and the place where it is needed:

.. code-block:: text

   scripts/nearest_spare.py build/xbar_top_spare/6_final.def nand2 704.0 44.0 --count 3

lists the nearest unused spares of that function with their distance. The change then moves the spare's inputs from the tie net to the functional nets, connects its output, and routes only those nets in the metal and via layers. The base layers of the level stay as released, which sign-off's frozen check can confirm with ``keep = ["base_layers"]`` against the release 1.3.1 database. A used spare's tie cell stays in place and keeps driving the inputs of the group's other spare. A fix inside a tile changes the tile's GDS and views and is seen by the top through them, like any tile change.

Release 1.2
-----------

Release 1.2 is an ECO on the routed block of release 1.1 that changes only the three error counters of the configuration unit. Ports, pins, pin order, outline, clock tree, supply grid and the tile are unchanged, and no cell of release 1.1 moved (sign-off's frozen check, run eco-4).

.. list-table:: What chip integration sees
   :header-rows: 1

   * - Item
     - Release 1.1
     - Release 1.2
   * - read of ``DROPPED_WORDS``, ``REFUSED_CELLS`` or ``ERROR_CELLS``
     - returns the count and leaves it
     - returns the count and clears it, keeping the increment that lands at the read's edge
   * - write of a counter
     - clears it and loses the increment that lands at its edge
     - clears it and keeps that increment
   * - firmware
     - reads, then clears with a write
     - reads only. A clearing write after a read loses the events between the two.
   * - identification register
     - 0x580B
     - 0x580B, so firmware must take the release from the chip's revision
   * - LEF and pin order
     - as handed over
     - unchanged
   * - GDS, netlist, SPEF and Liberty of ``xbar_top``
     - as handed over
     - written anew from the ECO's database
   * - views of ``xbar_tile``
     - as handed over
     - unchanged
   * - setup at SS, hold at FF (sign-off)
     - +9.2 ps, +7.9 ps
     - +9.2 ps, +7.9 ps
   * - clock reference at SS, func
     - 446.4 ps
     - 446.5 ps
   * - power at the workload, static IR drop
     - 128.2 mW, 1.337%
     - 128.2 mW, 1.337%

Every read of a counter clears it, so a debug read takes its count from the statistics. With every port disabled and sending, a counter gains 32 a cycle, and reads at most 2,047 cycles apart lose nothing (:doc:`interface`, section Configuration).

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
   * - north
     - ``rx_data`` above the tiles, lane-major, each pin straight above the tile pin that it feeds; ``rx_valid``, ``rx_sop`` and ``rx_addr`` above the top region
     - M5
   * - south
     - ``bank_data`` below the tiles, each pin straight below its tile pin; ``bank_we`` and ``bank_addr`` below the top region; ``clk`` at the west end (x = 0.204 um)
     - M5
   * - east
     - configuration, cell done, ``rst_n``, ``scan_mode``, ``scan_enable``, ``scan_in``, ``scan_out``, and ``scan_clk`` at the south end
     - M4

Byte lane L of every port enters above tile L and leaves below it, in port order from west to east. The buffer macros for lane L sit below tile L. The pin-order table of the hand-off gives every pin's side, layer, position and order along its edge.

Clock
-----

Port budgets count from the mean clock arrival at the block's own registers. That arrival is the block's clock reference. The specification aims at 450 ps from the ``clk`` pin at SS. The measured values of release 1.2 (run eco-4) are below (sign-off, mean over the top's registers, extracted).

.. list-table:: Clock reference
   :header-rows: 1

   * - Mode, clock pin
     - SS
     - TT
     - FF
   * - func, ``clk``
     - 446.5 ps
     - 360.1 ps
     - 315.9 ps
   * - shift, ``scan_clk``
     - 495.8 ps
     - 403.0 ps
     - 355.4 ps

Insertion to the latest register of the tiles and the top together is 498.9 ps at SS in func and 551.2 ps at SS in shift, with 48.8 ps of skew (flat timing of release 1.2, runs eco-4 and tile-9). Over all registers of the block, the mean arrival at FF is 304.7 ps, 11.2 ps before the top's own, because the tiles' registers are clocked earlier than the top's. A neighbour aligned to the figures in the table sees the tiles' registers that much earlier.

``clk`` enters at the west end of the south edge, where the chip's clock spine meets the block. ``scan_clk`` enters at the south end of the east edge and is used only with ``scan_mode`` high. Both pins present one BUFx16f input, and both are timed with a BUFx4 as their driver.

Port budgets
------------

Each budget is the external share of the 941 ps cycle, measured from the clock reference. The block meets the rest with 30 ps of setup and 10 ps of hold uncertainty, with its inputs driven by a BUFx4 and its outputs loaded with 4 fF.

.. list-table:: Port budgets, mode func
   :header-rows: 1

   * - Ports
     - External delay
     - Left to the neighbour
   * - ``rx_data``, ``rx_valid``, ``rx_sop``, ``rx_addr``
     - input, 0 to 376 ps
     - launch and route within 376 ps of the reference at SS
   * - ``bank_data``, ``bank_we``, ``bank_addr``
     - output, 0 to 425 ps
     - route and setup of the buffer macro within 425 ps
   * - ``done_valid``, ``done_bank``, ``done_error``
     - output, 0 to 470 ps
     - route and setup at the queue manager within 470 ps
   * - ``cfg_*``
     - input and output, 0 to 500 ps
     - launch or capture within 500 ps
   * - ``scan_in``, ``scan_out``
     - 0 to 2.0 ns in mode shift
     - at 100 MHz

The minimum external delay of every port is 0 ps. The block is hold-safe against an input that changes at the clock reference, and its outputs change no earlier than the reference plus its own hold margin. A neighbour whose launch clock leads the reference must keep its clock-to-output and route longer than that lead. A neighbour whose capture clock lags the reference, or whose flop has a positive hold time, must add that much minimum delay on its own side. A neighbour's clock that lags the reference on an input, or leads it on an output, takes the difference out of the budget in the table. ``rst_n`` is asynchronous and has one cycle to reach the reset synchronizer.

Reset and configuration
-----------------------

``rst_n`` may be asserted and released at any time with ``clk`` running, and must stay low for at least 8 cycles. From release 1.6.1 a cell that has been reported done when reset acts is still written in full, and every other cell in flight is lost with no cell done (:doc:`interface`, section Reset, which also gives the behaviour of earlier releases). The block discards a configuration response that is still waiting when reset acts. A request that the block has taken and not answered when ``rst_n`` is released never gets one. A request that is still offered then is taken once reset has ended. Configuration requests are single words, so the configuration master needs no realignment after a reset of the block alone. After power-up and after scan shift the outputs are unknown until a reset has acted, and the bank outputs for three cycles more.

``done_valid`` leads the last bank write of its cell by 3 cycles. The queue manager must not read the cell from the buffer earlier than that.

Scan
----

Every flop but the two of the reset synchronizer is a scan flop (SDFH), in 36 chains. Scan port i carries chain i.

.. list-table:: Chain map
   :header-rows: 1

   * - Chains
     - Flops
     - Path
     - Polarity, ``scan_in`` to ``scan_out``
   * - 0 to 2
     - 1,114 each
     - the top's own flops
     - non-inverting
   * - 3
     - 1,115
     - the top's own flops
     - inverting
   * - 4L + 4 to 4L + 6 (tile L = 0 to 7)
     - 1,107 each
     - spine repeaters from the east edge to tile L, tile L's chains 0 to 2, spine repeaters back
     - inverting
   * - 4L + 7
     - 1,108
     - as above, through tile L's chain 3
     - non-inverting

Lengths and polarities come from the scan shift check on the final netlists of release 1.2 (runs eco-4 and tile-9), which shifts a pattern through every chain with the clock gates and multiplexers as built. The longest chain has 1,115 flops, against a limit of 1,200.

To shift, set ``scan_mode`` and ``scan_enable`` high, hold ``rst_n`` high, and clock ``scan_clk`` at up to 100 MHz with ``clk`` stopped. ``scan_mode`` selects ``scan_clk`` at the clock mux beside the trunk's root, and ``scan_enable`` puts every scan flop on its scan input and holds every staging clock gate open. Shift 1,115 cycles to load or unload every chain. A capture cycle is a single ``scan_clk`` pulse with ``scan_enable`` low and ``scan_mode`` still high. Sign-off times mode shift at 10 ns with the budgets above, and mode func at 941 ps. Capture at speed is not timed as a mode of its own. After shift, a reset must act before functional traffic.

Power
-----

The block expects package bumps on a 50 um grid over its outline, in two rows at y = H/2 - 25 um and H/2 + 25 um and in columns at x = 25 + 50 i um from its west edge, with VDD where i + j is even. Its M9 mesh carries seven parallel 2 um straps of the bump's net under each 20 um footprint. The fifteenth column (x = 725 um) overhangs the 732.672 um outline by 2.3 um, and only the part of its footprint over the outline is landed: six straps under the VDD bump and five under the VSS bump, where the sixth lies beyond the last M8 strap of its net. All 30 bumps feed the block, and the chip's bump must join these straps inside the outline. M8 and M9 are used for power only.

Sign-off solves the static drop of the top with the bump landings as its feed points, and of the tile with its feed at the 77 points of each net where the top's M7 straps cut down onto its M6 pins, the same in every placement. The power is that of the bench's workload, all 32 ports sending back-to-back cells of random data, at TT.

.. list-table:: Power at the workload, release 1.5 (release runs top-power-5 and tile-power-4) and release 1.4 (runs top-metal-3 and tile-spare-10)
   :header-rows: 1

   * - Part
     - Release 1.5
     - Release 1.4
   * - eight tiles
     - 109.2 mW, 13.64 mW each
     - 109.9 mW, 13.74 mW each
   * - the top's own cells
     - 18.3 mW, of which the clock takes 4.8 mW
     - 18.3 mW, of which the clock takes 4.8 mW
   * - leakage of the top's own cells
     - 0.073 mW
     - 0.086 mW
   * - block
     - 127.4 mW
     - 128.2 mW

The IR check of each placement adds, for each tile and each net, the top's drop at that tile's pins to the tile's own drop as fed at that placement's cuts. Its limit is 3% at 1.25 times the workload's power, and since static drop scales with current that is 2.4% at the workload's power.

.. list-table:: Static drop of each placement, release runs top-power-5 and tile-power-4
   :header-rows: 1

   * - Tile
     - Net
     - Top at the tile's pins
     - Tile
     - Total
     - At 1.25 times
   * - 0
     - VDD
     - 1.209%
     - 0.725%
     - 1.934%
     - 2.418%
   * - 0
     - VSS
     - 1.270%
     - 0.680%
     - 1.950%
     - 2.438%
   * - 1
     - VDD
     - 1.073%
     - 0.725%
     - 1.798%
     - 2.247%
   * - 1
     - VSS
     - 1.206%
     - 0.680%
     - 1.886%
     - 2.358%
   * - 2
     - VDD
     - 1.185%
     - 0.725%
     - 1.910%
     - 2.388%
   * - 2
     - VSS
     - 1.296%
     - 0.680%
     - 1.976%
     - 2.469%
   * - 3
     - VDD
     - 1.108%
     - 0.725%
     - 1.833%
     - 2.291%
   * - 3
     - VSS
     - 1.281%
     - 0.680%
     - 1.961%
     - 2.451%
   * - 4
     - VDD
     - 1.002%
     - 0.725%
     - 1.727%
     - 2.159%
   * - 4
     - VSS
     - 1.202%
     - 0.680%
     - 1.882%
     - 2.352%
   * - 5
     - VDD
     - 1.151%
     - 0.725%
     - 1.876%
     - 2.345%
   * - 5
     - VSS
     - 1.326%
     - 0.680%
     - 2.006%
     - 2.507%
   * - 6
     - VDD
     - 1.127%
     - 0.725%
     - 1.852%
     - 2.315%
   * - 6
     - VSS
     - 1.286%
     - 0.680%
     - 1.966%
     - 2.457%
   * - 7
     - VDD
     - 1.095%
     - 0.725%
     - 1.820%
     - 2.275%
   * - 7
     - VSS
     - 1.218%
     - 0.680%
     - 1.898%
     - 2.372%

The top's figures come from the sign-off of release run top-power-5, fed at the 30 bump landings. The tile's come from the sign-off of release run tile-power-4, fed at the 77 cuts of each net, which every placement meets alike. Every placement stays within 2.4% (3% at 1.25 times), and the worst is tile 5 on VSS at 2.006% (2.507% at 1.25 times), against 2.017% in release 1.4.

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

Each Liberty corner is written by ``write_timing_model`` in an OpenROAD session of its own, because with several corners loaded the fast model takes the slow corner's clock-to-output. The models are read from a copy of the functional SDC without ``set_driving_cell``, since a port driver's delay would otherwise be added to every arc. ``write_timing_model`` leaves the timing derates out, so each input's setup and hold constraints are raised afterwards, in the same session, by what the 5% derates take from that input's slack (at SS at most 12.7 ps for the tile and 40.1 ps for the top, release 1.2). The delay arcs stay nominal, and the reader's derates apply to them, as OpenSTA applies the top's 5% to the tile's arcs. The parasitics are extracted once from the final database, because the kit's extraction rules hold one process corner, and the same SPEF serves all three corners. The SDC of each mode is written as read with the clock tree built and the SPEF loaded. The target fails when a view is missing or empty, or when the LEF, the netlist, the three Liberty models and the pin-order table do not list the same pins with the same directions (``make check-handoff-cases`` shows it failing on a table with one pin left out).

Open items
----------

Flat timing of the tiles and the top of release 1.5 together passes (setup +3.1 ps at SS, hold +6.3 ps at FF), as it did for releases 1.3.1 and 1.4. The clock reference figures in the table count the top's own registers, as sign-off does. A neighbour that is aligned to them sees the tiles' registers 11.2 ps earlier at FF, as above, and the block's inputs are repaired for hold with 15 ps of lead on that reference to cover it.

In releases 1.1 to 1.3.1 a request taken at the very edge where reset acts is lost with no response (:doc:`interface`, section Reset), and the identification register reads the same value. Release 1.4 closes both, so a chip that needs either must take the top of release 1.4. The change's own figures are in the run record *Metal change of release 1.4*, and the review findings in :doc:`design_review`.

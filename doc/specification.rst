Waiheke-XBAR specification
===========================

Waiheke-XBAR is the write side of the shared cell buffer of one switch pipe of 32 ports of 50GbE. Every cycle each port may deliver one 64-bit word of a 256-byte cell. The block writes a cell as 32 words, one to each of 32 buffer banks, all at the buffer address that the queue manager gave with the cell. In slot phase t, port p writes bank (p + t) mod 32, so at full load every bank takes one word in every cycle and every port moves one cell every 32 cycles. A switch ASIC of 12.8 Tb/s holds eight of these blocks, one per pipe.

The block is built in ASAP7 as eight identical byte-lane tiles (``xbar_tile``) and a top level (``xbar_top``). Each tile holds one byte lane of every port: its input registers, its staging and a pipelined 32-way rotator. The top holds all per-port control, the bank addresses, cell-done reporting, configuration, and the clock and reset distribution. There are no macros. The ports, registers and cycle behaviour are defined in :doc:`interface`.

The RTL is frozen at D = 11 and the outline given under Floorplan. From the freeze on, an RTL change needs a reason from a report, a review finding or a failing test, and is recorded with it in the runs.

Release 1.2 is a functional ECO on the routed database of release 1.1, and it changes only the configuration unit. The error counters now clear on a read as well as on a write, and a clear keeps the increment that lands at its edge, so that successive reads count every event once. In the counters' pipeline, events are counted per group of eight ports in their own cycle and summed into a pending increment at the next edge, and the count is the base register plus that increment. A clear loads zero into the base register and leaves the pending increment to load as usual, where release 1.1 cleared both. The ECO adds no register. The behaviour at the registers is given in :doc:`interface`.

Release 1.3.1 adds spare cells to both levels and changes no function. Release 1.4 is a metal-only change of the top of release 1.3.1 that uses two of its spares, and the tile is that of release 1.3.1. It holds ``cfg_in_ready`` low in the cycle before reset acts, so that no configuration request is taken at the edge where reset empties the request register, and it adds a revision field to the identification register, which reads 1. Both changes are in the configuration unit, and they are described under Metal change of release 1.4. Release 1.5 gives back power at both levels by smaller and higher-threshold cells and fewer hold buffers, as described under Power recovery of release 1.5.

Levels and units
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Unit
     - Function
   * - top
     - front end
     - registers ``rx_valid``, ``rx_sop`` and ``rx_addr``, decides per port and cycle whether the word is accepted, and drives ``ctl_write``
   * - top
     - start control
     - keeps each port's waiting and active cell, occupancy and error flags, decides starts, issues one read per accepted word on ``ctl_read``, detects cut cells and underrun
   * - top
     - control bus
     - the phase counter and the ``ctl_write``, ``ctl_read`` and ``ctl_phase`` wires along the south spine to all eight tiles
   * - top
     - address diagonal
     - registers each reading port's address and write enable in port order, rotates them by the phase with the shared rotator (15 bits wide), registers ``bank_addr`` and ``bank_we``
   * - top
     - cell done
     - registers ``done_valid``, ``done_bank`` and ``done_error``
   * - top
     - configuration
     - request register, port enables, start threshold, error counters that clear on a read or a write, identification, response register
   * - top
     - reset and clock
     - reset synchronizer, reset distribution registers, clock mux
   * - tile
     - lane input
     - input register and alignment register for the 256 lane bits
   * - tile
     - staging
     - a ring of D words of 8 bits per port in flops, one clock gate per port and word, a D:1 read multiplexer per port
   * - tile
     - tile control
     - strobe, phase and reset registers, each port's write and read pointer, one-hot decode for the clock gate enables and read selects
   * - tile
     - rotator
     - read register, five 2:1 levels (shift by 16, 8, 4, 2 and 1 lanes), a middle register after the first three levels, output register

Clock gates, the clock mux and the reset synchronizer are kit cells behind wrapper modules (``xbar_clock_gate``, ``xbar_clock_mux``, ``xbar_reset_sync``).

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period
     - Mode
   * - ``clk``
     - ``clk``, at the west end of the south edge
     - 941 ps (1.0625 GHz, a fiftieth of the 53.125 Gb/s lane rate)
     - func
   * - ``scan_clk``
     - ``scan_clk``, on the east edge
     - 10 ns (100 MHz)
     - shift

In mode func, ``scan_mode`` and ``scan_enable`` are low and ``clk`` runs the core. In mode shift, both are high and ``scan_clk`` runs the core through the clock mux. The two clocks never run together, so no path between them is timed. The tile sees only its ``clk`` pin, which carries either clock.

Setup is timed at SS (0.63 V, 100 C) and hold at SS and FF, with 5% derates on cells and nets, 30 ps of setup uncertainty and 10 ps of hold uncertainty in both modes.

Pipeline
--------

A word sampled at the pins at edge W0 is accepted or refused in the cycle that W0 begins. ``ctl_write`` carries that decision along the spine and every tile captures it at W1, while the word waits in the tile's alignment register. The word is written into staging at W2.

A start that is decided in cycle n sets the port's active cell at edge S0 = n + 1, which for a cell that starts on its T-th word is W0 + 1 of that word. The read side then runs as follows.

.. list-table::
   :header-rows: 1

   * - Edge
     - Read side
     - Location
   * - S0
     - active cell set, first ``ctl_read[p]`` driven in the cycle that follows
     - top region
   * - S1
     - ``ctl_read[p]`` and ``ctl_phase`` captured
     - each tile's control register, up to 650 um along the spine; the top's address stage 1
   * - S2
     - word of port p captured in the read register after the D:1 multiplexer
     - tile staging; the top's address stage 2
   * - S3
     - rotator middle register
     - tile and top
   * - S4
     - word on ``bank_data`` of bank (p + t) mod 32, with ``bank_addr`` and ``bank_we``
     - tile and top output registers

The first word of a cell reaches its bank 4 cycles after S0, within the limit of 6 cycles from the start decision. The two spare cycles are kept for a second rotator register or an extra output stage. They are not used on the control bus, because a register there would need the same register on ``ctl_write`` and a second alignment register in every tile.

The write path (W0 to W2) and the read path (S0 to S2) have the same length. At T = D, with no idle cycles, the read of a ring slot is captured at the latest at the edge that overwrites it, so D words of staging are enough. The upstream may leave at most D - 1 idle cycles inside a cell, which at T = D can delay no word past its read.

Control bus
-----------

The control bus is the only logic signal from the top into the tiles. ``ctl_write`` comes from the front end's decision on its input registers, ``ctl_read`` from the start control's active-cell registers through a few gates, and ``ctl_phase`` straight from the phase counter. The bus crosses the spine in one cycle with repeaters and no register, and every tile registers it at its boundary. Each bit's head repeater has its own SLVT copy of the gates between it and the launching registers (from release 1.5, RVT where the bus's slack allows), so that the bus never waits on the fanout of the start control's or the front end's own logic.

Each tile keeps a write and a read pointer for every port and advances them only on these strobes, exactly as the top's occupancy does. No signal can realign them, so the top keeps one invariant in every case, errors included: over each cell, port p gets exactly as many ``ctl_read`` strobes as ``ctl_write`` strobes. The rules in :doc:`interface` keep it.

Tile ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Description
   * - ``rx_data``
     - in
     - 256
     - north
     - lane bits, index port * 8 + bit
   * - ``bank_data``
     - out
     - 256
     - south
     - lane bits, index bank * 8 + bit
   * - ``ctl_write``
     - in
     - 32
     - south
     - write the port's word in the alignment register into staging
   * - ``ctl_read``
     - in
     - 32
     - south
     - read the port's oldest staged word
   * - ``ctl_phase``
     - in
     - 5
     - south
     - phase t at the bank pins of the words requested by ``ctl_read`` in the same cycle
   * - ``clk``
     - in
     - 1
     - south
     - clock
   * - ``rst``
     - in
     - 1
     - south
     - synchronous reset, active high
   * - ``scan_enable``
     - in
     - 1
     - south
     - shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - south
     - the tile's four chains

Sizing
------

The staging depth D is the sizing parameter, planned at 8 and accepted from 6 to 12. The tile holds 256 D + 1,551 flops at D = 8 (3,599) and 256 D + 1,615 from D = 9 up, because the pointers widen to 4 bits. Four chains of at most 1,200 flops cap a level at 4,800 flops. D is set after the first synthesis to the value in range that comes nearest the tile estimate of 21,500 cells with at least 5% margin under that cap, which allows D of at most 11. At D = 8 the tile synthesized to 12,115 cells, so D is 11. The tile then holds 4,429 flops, 352 clock gates and about 15,800 cells, and the top's own logic about 20,600 cells and 4,459 flops. These replace the planned sizes of 21,500 and 12,500 cells, and make the block about 147,000 cells in all. The first synthesis is recorded in the runs.

.. list-table:: Planned flops at D = 8, before the first synthesis
   :header-rows: 1

   * - Level
     - Unit
     - Flops
   * - tile
     - lane input
     - 512
   * - tile
     - staging
     - 2,048
   * - tile
     - tile control
     - 271
   * - tile
     - rotator
     - 768
   * - top
     - front end input registers
     - 512
   * - top
     - start control (32 ports of waiting cell, active cell, open cell and occupancy)
     - 1,600
   * - top
     - address diagonal (four stages of 32 x 15 bits)
     - 1,920
   * - top
     - cell done
     - 224
   * - top
     - configuration
     - 250
   * - top
     - phase, reset and distribution
     - 20

The top's input registers for ``rx_addr`` come ahead of the waiting cell's address, so that a start of cell never overwrites the address of a cell that still waits.

Timing budgets
--------------

Port budgets count from the mean clock arrival at the block's registers. That arrival is the block's clock reference for chip integration: the neighbours' launch and capture clocks must be aligned to it, and the measured mean arrival at SS and FF is given with the hand-off views. The block aims at a mean arrival of 450 ps at SS, within the insertion limit of 600 ps.

.. list-table:: Top port budgets, mode func
   :header-rows: 1

   * - Ports
     - Input delay
     - Output delay
   * - ``rx_data``, ``rx_valid``, ``rx_sop``, ``rx_addr``
     - 0 to 376 ps
     -
   * - ``bank_data``, ``bank_we``, ``bank_addr``
     -
     - 0 to 425 ps
   * - ``done_valid``, ``done_bank``, ``done_error``
     -
     - 0 to 470 ps
   * - ``cfg_*``
     - 0 to 500 ps
     - 0 to 500 ps

In mode shift, ``scan_in`` and ``scan_out`` have 2.0 ns. Every port is driven by a BUFx4 and loaded with 4 fF. No input reaches an output without a register, because no such path fits the budgets: 500 ps in and 500 ps out on the configuration pair already exceed the period.

The tile's budgets follow from the top's. A lane word crosses the north band, one buffer and a few micrometres of wire, in about 40 ps, and a bank word crosses the spine in the same time. The control bus leaves the top's registers, passes the front end's decision (about 250 ps at SS) and runs up to 650 um along the spine with repeaters (about 250 ps), so it must arrive by 700 ps. The tile registers it at its boundary and needs about 100 ps of the rest.

.. list-table:: Tile port budgets
   :header-rows: 1

   * - Ports
     - Mode
     - Input delay
     - Output delay
   * - ``rx_data``
     - func
     - 0 to 420 ps
     -
   * - ``ctl_write``, ``ctl_read``, ``ctl_phase``
     - func
     - 0 to 700 ps
     -
   * - ``rst``
     - func
     - 0 to 600 ps
     -
   * - ``bank_data``
     - func
     -
     - 0 to 465 ps
   * - ``scan_in``, ``scan_out`` and all other ports
     - shift
     - 0 to 2.5 ns
     - 0 to 2.5 ns

Floorplan
---------

The outline is a rectangle about nine times as wide as tall. From west to east it holds tiles 0 to 7 in one row and then the top region. Tiles are square, with side s set by 52% utilization of the tile's cells, and the channels between them are at most 12 um wide and hold no rows. A north band of about 3 um holds the top's input buffers for ``rx_data``, and a south spine of about 10 um holds the control bus and its repeaters, the clock trunk, the output buffers for ``bank_data``, and the reset and scan distribution. The outline height is H = 3 + s + 10 um. The tile side is a multiple of 2.16 um, and the side nearest to 52% utilization of the tile's cells in a core two rows inside the die is 73.44 um (50.8% at the floorplan). The outline is fixed at RTL freeze at 732.672 um by 87.480 um (64,094 um2), a ratio of 8.4, with channels of 10.368 um, a band of 3.24 um, a spine of 10.8 um and a top region at 58% of its measured cell area.

The top region at the east end holds the front end, start control, address diagonal, cell done and configuration. Port control enters at its north edge, bank addresses leave at its south edge, and configuration, cell done and test use the east edge beside it.

.. list-table:: Top pins
   :header-rows: 1

   * - Group
     - Edge
     - Layer
   * - ``rx_data`` lane L
     - north, above tile L
     - M5
   * - ``rx_valid``, ``rx_sop``, ``rx_addr``
     - north, above the top region
     - M5
   * - ``bank_data`` lane L
     - south, below tile L
     - M5
   * - ``bank_we``, ``bank_addr``
     - south, below the top region
     - M5
   * - ``done_*``, ``cfg_*``, ``scan_*``, ``rst_n``
     - east
     - M4
   * - ``clk``
     - west end of the south edge
     - M5

Inside a tile, port p's lane pins and staging column lie in the p-th of 32 columns from the west, and bank b's output pins in the b-th column. The rotator sits between the staging and the south edge, and the control pins and the clock pin at the middle of the south edge. Tiles route signals on M1 to M6 and the top on M1 to M7. M8 and M9 carry only power.

Clock
-----

``clk`` enters at the west end of the south edge and ``scan_clk`` at the south end of the east edge, next to the spine. Each runs along the spine to the clock mux, which stands beside the trunk's root midway between the outer tiles' clock pins, about 330 um from ``clk`` and 400 um from ``scan_clk``. The mux drives the root buffer directly and no spine wire. From the root a balanced trunk runs along the spine by equal branches to each tile's clock pin and to the top region, so that every tile sees the same trunk latency in both modes. The trunk is on M6 with a wide non-default rule (0.16 um wide, 0.072 um apart) and BUFx16f repeaters at most 90 um apart (four stages from ``clk``, five from ``scan_clk``), because an M6 wire's delay grows with the square of its length and the extraction rules give the wide wire the resistance per micron of a narrow one. The pin buffer of ``scan_clk`` stands on the trunk's line beside the pin, so that its first segment runs straight along the spine. The global router is given the trunk without its rule, because it counts the rule at many times the tracks it takes and then drops it, and half of M6 over the spine, from the west edge to the east edge, is kept back from it. The detailed router then routes the trunk with its rule in the tracks left free. Every trunk buffer, the tiles' drivers among them, stands in one row at y = 4.59 um, wholly inside the first row of global-route cells south of the grid's two M6 rails of the spine, and each trunk segment is given an M6 span in that row of cells. Where several segments run side by side, the router still lays part of them on M4, at about 1.7 times the resistance per micron. Each tile builds its own tree from its clock pin, with the staging clock gates as leaves next to their eight flops, and balances the gated leaves against the ungated ones.

Insertion is at most 600 ps and skew at most 100 ps over every register of all tiles and the top together, in each mode from that mode's clock pin, at both corners.

.. list-table:: Insertion budget at SS
   :header-rows: 1

   * - Segment
     - Budget
   * - pin buffer and clock mux
     - 40 ps
   * - 700 um from the pin to a tile's clock pin
     - 300 ps
   * - tile tree, including the clock gate
     - 200 ps
   * - margin
     - 60 ps

Low-Vt clock buffers are used where the budget needs them. SLVT cells are at most 28% of the cells of each level.

Power
-----

The package places bumps on a 50 um grid over the outline, in two rows at y = H/2 - 25 and H/2 + 25 um and in columns at x = 25 + 50 i um from the west edge. Row j and column i carry VDD where i + j is even and VSS otherwise. Each bump lands on a 20 um footprint filled with parallel M9 straps of at most 2 um, and the feed points for the IR analysis are points on those straps. The tile pitch is not a multiple of 50 um, so the eight tiles meet the bump array at eight different offsets.

The tile grid has M1 and M2 rails, M5 and M6 straps and its supply pins on M6, with nothing above M6. The top grid has M7 straps over the whole outline, joined to each tile's M6 pins, and M8 and M9 meshes fed from the bumps. The rotator's shift wires run on M4 and M6 and its vertical hops on M5, so the M5 and M6 strap pitch over the rotator is chosen from its track demand and more current is carried on M7 above it.

The tile grid is uniform, because the rotator and the staging registers spread over the whole tile. Each strap is a VDD and VSS pair.

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width (um)
     - Pair pitch (um)
     - Tracks taken
   * - M1, M2
     - rails on every row edge
     - 0.018
     - 0.54
     - none beyond the rails
   * - M5
     - vertical straps
     - 0.12, 0.072 apart
     - 5.4
     - 8 of 112 (7.1%)
   * - M6
     - horizontal straps and supply pins
     - 0.288, 0.096 apart
     - 10.8
     - 12 of 168 (7.1%)

The straps are centred in the core, so that the rails at the east and west edges reach a strap within 1.4 um, and the core stops two rows inside the die, where every outer rail keeps its vias to the M5 straps. M5 carries the current from the M6 pins across each 10.8 um span to the rail vias, and its pitch is half that of M6 so that no rail runs more than 2.7 um to a via. That costs 7% of the M5 tracks, which the vertical hops of the rotator can spare (the tile routes with no overflow). The worst static drop at the workload's power is 0.673% on VDD and 0.637% on VSS when the tile is fed over all of its pins (run tile-5), and 0.726% and 0.681% when it is fed only where the top's M7 straps reach its pins, as in its sign-off. Both are at a clock buffer in mid-tile.

The top grid has the tile's rails and M5 straps, M6 straps in the spine and the band, M4 straps over some rails next to the tiles, and three layers over the tiles' pins.

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width (um)
     - Pair pitch (um)
   * - M4
     - one strap over each rail that the cut-back M5 straps no longer reach, under each tile's pin rows
     - 0.024 (0.048 up to release 1.6.1)
     - 0.27 (one per rail)
   * - M5
     - vertical straps over the spine, the band, the channels and the top region, as in the tile
     - 0.12, 0.072 apart
     - 5.4
   * - M6
     - horizontal straps, one pair in the middle of the spine, one in the band, and the rest in the channels and the top region
     - 0.288, 0.096 apart
     - 10.8, and the band pair
   * - M7
     - vertical straps over the whole outline, joined to every tile's M6 pins
     - 0.544, 0.128 apart
     - 6.984
   * - M8
     - horizontal straps
     - 2.0, 1.0 apart
     - 6.0
   * - M9
     - vertical straps, and the landing straps under each bump
     - 2.0, 1.0 apart
     - 6.0

The M7 pitch is a twelfth of the tile pitch of 83.808 um, and a VDD strap runs over the centre of every tile, so that all eight placements meet the same 77 M7 cuts of each net on the tile's M6 pins and the middle of each pin lies under a strap. At a sixteenth of the tile pitch the outer straps would only graze the pin ends, and tile 0 would miss the western one that the others have. The straps take 17% of the M7 tracks, which the top uses little. M8 and M9 are as dense as the 2 um width and the 1 um spacing allow, because a row has a bump of each net only every 100 um.

In each bump footprint the mesh straps of both nets stop 1 um short and seven landing straps of the bump's net take their place, each joined to every M8 strap of its net below. The east column at x = 725 um overhangs the outline by 2.3 um, and only the landing straps over the outline that reach an M8 strap of their net are drawn: six under the VDD bump and five under the VSS bump. The IR feed points are one point on every landing strap, 104 on VDD and 103 on VSS under 30 bumps, generated from the final DEF by scripts/bump_sources.py.

The band reaches M7 through its own M6 pair at y = 85.75 to 86.42 um, VDD below VSS, where every band M5 strap of both nets still runs after its end over the tile pins is cut back. The spine keeps its single M6 pair in the middle, because its other M6 tracks carry the control bus and the clock trunk.

The top's M5 straps in the band and the spine end 0.5 um from a tile's edge, where the tile's M5 pins are. A strap end right over a pin leaves the router no way out of the pin, so each such end is cut back a further 1.2 um with the vias under it (236 ends). Over the middle of each tile's pin rows, where the control pins lie every 0.096 um, every strap end is cut back, and the three rails of each net that the cut straps no longer reach would carry the repeater clusters' current along 0.018 um of M1 and M2 to the next whole strap. Each of these rails under a tile has the M4 strap of the table over it, joined to the rail every 1.08 um by the grid's M2 to M4 via stacks and to the whole straps through their own stacks. The floorplan draws the straps 0.048 um wide, which the kit forbids as an even multiple of the M4 width, and a last stage of release 1.6.2 draws them again at 0.024 um, the height of the stacks' M4 pads, out to the end of any pad that crosses a strap's end. The top's core, like the tile's, stops two rows inside the die.

Static drop is linear in current, so the limit of 3% at 1.25 times the peak workload's power equals 2.4% at the workload's own power. It is shared as 0.8% for the tile, from its M6 pins down, and 1.6% for the top, from the bumps to the tile pins and the top's own cells. The peak workload is the testbench run in which every port sends back-to-back cells of random data. The tile's own sign-off feeds it at the 77 points of each net where the top's M7 cuts land on its M6 pins, which scripts/tile_sources.tcl reads from the top's database into signoff/xbar_tile.sources.toml and which are the same in every placement. The IR figure of each placement adds the top's drop at that tile's pins to the tile's own drop, scaled by how that placement's cuts feed the tile against the sign-off's points.

Test
----

Every flop except the two flops of the reset synchronizer is an SDFH scan flop, stitched by location into four chains per level of at most 1,200 flops each. The synchronizer stays off the chains, so that no chain ends on its first stage and shift never disturbs the reset. Chains 0 to 3 are the top's own and chains 4L + 4 to 4L + 7 are tile L's, which makes 36 chains in all. The staging clock gates take ``scan_enable`` on their test enable. No chain ends on the reset synchronizer's first stage. Every scan port has a buffer at its pin, and ``scan_enable`` reaches its 4,466 pins at the top through a buffer tree that the flow builds before the clock tree, with the case analysis of both modes lifted. The tree splits at its port buffer into a line along the spine to the eight tiles and a tree over the top's 4,457 pins, which are split by location into groups of at most 24 pins, each driven by a BUFx4 at its centre, and then into groups of at most eight buffers per level (BUFx8, then BUFx12f) up to a BUFx12f at the centre of the top region.


Spare cells
-----------

From release 1.3 both levels carry spare cells in their free sites, so that a later fix can be made in the metal and via layers alone. The spares stand in clusters, and every cluster holds the same thirteen cells:

.. list-table:: Spare cells of one cluster
   :header-rows: 1

   * - Function
     - Cell
     - Count
     - Typical use
   * - ``inv``
     - INVx2_ASAP7_75t_R
     - 1
     - a polarity fix, or the select of ``mux2``
   * - ``inv_strong``
     - INVx8_ASAP7_75t_R
     - 1
     - an inverted high-fanout enable
   * - ``buf``
     - BUFx2_ASAP7_75t_R
     - 1
     - a local delay or a split load
   * - ``buf_strong``
     - BUFx12f_ASAP7_75t_R
     - 1
     - a repeater on the spine, the size of its control repeaters
   * - ``nand2``, ``nor2``
     - NAND2x1_ASAP7_75t_R, NOR2x1_ASAP7_75t_R
     - 1 each
     - a qualifier added to a decode, a start condition or an enable
   * - ``aoi22``, ``oai22``
     - AOI22x1_ASAP7_75t_R, OAI22x1_ASAP7_75t_R
     - 1 each
     - a two-term decode or enable in one stage
   * - ``xor2``
     - XOR2x2_ASAP7_75t_R
     - 1
     - a phase or parity term of the rotator's control
   * - ``mux2``
     - AO22x1_ASAP7_75t_R
     - 1
     - a 2:1 mux with the cluster's ``inv`` on the select, since the kit has no mux cell
   * - ``flop_a``, ``flop_b``
     - SDFHx1_ASAP7_75t_R
     - 2
     - a pipeline stage on a reset, cell-done or start path, or a new state bit
   * - ``clock_gate``
     - ICGx2_ASAP7_75t_R
     - 1
     - the staging's clock-gate cell, for a new gated group or an enable fix

The mix follows the logic where a fix is most likely. In the top these are the configuration decode, the start control's qualifiers and the cell-done and reset paths, and in the tile the staging's write enables and the rotator's control. Decodes and qualifiers take the two-input gates and the AOI22 and OAI22, a path that must gain a cycle takes a flop, and an enable takes the clock gate. Every spare is of the regular threshold flavour, as are nearly all flops of the design, so that a fix keeps the leakage and SLVT share of its level.

The tile has 13 clusters on the black squares of a 5 x 5 checkerboard over its core, so that no point of the tile lies more than about 16 um from a cluster's point. The top has 15 clusters on a 3 x 5 grid over the top region at the east end, whose east column lies in the strip of the configuration and cell-done logic, and one cluster in the spine under each tile at the mean place of that tile's control pins, where a fix to the control distribution would land. That gives 169 spares in the tile and 299 in the top, about 1% of each level's 17,356 and 30,906 placed cells without taps and fill.

A cluster's spares stand in eight groups, each a row of cells with one free site between them and on either side:

.. list-table:: Spare groups of one cluster
   :header-rows: 1

   * - Group
     - Cells, west to east
     - Tied inputs
   * - ``inv``
     - ``inv``, tie cell, ``inv_strong``
     - 2
   * - ``buf``
     - ``buf``, tie cell, ``buf_strong``
     - 2
   * - ``nand2``
     - ``nand2``, tie cell, ``nor2``
     - 4
   * - ``aoi22``
     - ``aoi22``, tie cell, ``oai22``
     - 8
   * - ``xor2``
     - ``xor2``, tie cell, ``mux2``
     - 6
   * - ``flop_a``, ``flop_b``
     - the flop, tie cell
     - 4 each
   * - ``clock_gate``
     - ``clock_gate``, tie cell
     - 3

Each group's site is taken from the routed database of the level. Its sites and the one on either side must be free, no M1 wire of the base may lie over it, at least three of the six M2 tracks of its row must be free over it, one of them a track that crosses every pin to be tied, and the M2 pins and obstructions of the flops and clock gates must keep their spacing to every wire of the base. The nearest such place to the cluster's point is taken, and a group whose tie wiring still breaks a design rule against the base moves to its next place. Most groups lie within 5 um of the point (88 of 104 in the tile, 126 of 184 in the top), and the farthest lie 14.8 um away in the tile (a flop of cluster ``core07``) and 27.4 um in the top (a flop of cluster ``east02`` in the crowded strip). No cell of the base moves and no wire of the base changes.

Each group has its own TIELOx1_ASAP7_75t_R cell between its spares, whose net holds only that group's inputs and spans a few sites on the group's M2 track, with a step to M3 where the router needs one. The logic gates and the sequential cells never share a tie cell, so that a fix on one group frees its pins without touching another net. No spare input is tied to a rail. A spare flop's clock, scan enable and scan input are tied low, so it is no clock-tree sink and stays off the 36 scan chains, and the clock gate's clock and enables are tied low. Spare outputs are left open. Spares, tie cells and tie nets are named ``spare_FUNCTION_CLUSTER``, ``spare_tie_GROUP_CLUSTER`` and ``spare_low_GROUP_CLUSTER`` (for example ``spare_nand2_core07`` and ``spare_tie_nand2_core07`` in the tile, or ``spare_flop_b_east03`` in the top), and carry dont_touch in the database so that no repair uses or resizes them. The tile has 104 tie cells and the top 184.

Metal change of release 1.4
---------------------------

Release 1.4 changes the next state of two registers of the configuration unit, and each change is one AO22 spare of the top's east strip, wired in the metal and via layers alone:

.. list-table:: Spares used in release 1.4
   :header-rows: 1

   * - Spare
     - Serves
     - Joins at
     - Function at that pin
   * - ``spare_mux2_east11``
     - ``cfg_in_ready``
     - input C of the NOR3 that feeds the register's D pin through its hold buffer
     - the old input OR ``top_reset``, so that the register loads 0 while the top's distribution register is high
   * - ``spare_mux2_east14``
     - bit 4 of the response register
     - input A of an OR5 in the input logic of that bit, which feeds nothing else
     - the old input OR the AND of two nets of the routed netlist, so that an identification read returns revision 1 in bits 7:4

The patch is found on the final netlist of release 1.3.1 by ``scripts/metal_patch.py``. The registers whose next state changed are those that Yosys cannot prove equal between the synthesis of release 1.2 and that of release 1.4. For each of them the script tries every input pin of the logic that feeds only that register, and every net of the routed netlist, for a form that one AO22 can build: the pin's old net AND a net, OR a net, or OR the AND of two nets. Random values propose the forms, with the index bits of the request register held mostly at 0, since an identification read has index 0. Of the forms that fit, the one with the most setup slack left after the spare's delay is proved by Yosys before it is taken, and the nearest unused AO22 to its cells is taken from the spare map. Each used spare's inputs leave its group's tie net, which keeps driving the group's XOR2 spare.

``flow/xbar_top/metal.tcl`` rewires the spares on the final database of release 1.3.1 and routes the nine nets whose pins changed, two of them new, in a session that holds every other net as special wiring, on M2 to M5. No cell is added, removed, moved or resized, fill is unchanged, and no other net's wire changes. The masks of the change are M1 to M5 and V1 to V4 (``scripts/gds_layers.py``, which compares the GDS of both releases layer by layer), where M1 holds only the landing pads of the V1 cuts on the cells' pins.

Power recovery of release 1.5
-----------------------------

Release 1.5 gives back power on the final databases of the tile of release 1.3.1 and the top of release 1.4, and changes no function, register, port, pin or clock tree. A cell may only get a smaller drive of the same function, a higher threshold (SLVT or LVT to LVT or RVT), or, for a hold buffer, be taken out, and it keeps its origin and orientation. Registers, clock gates, every cell on a clock net, spares, tie cells, taps and the tiles' abstracts are never changed. The sites that a narrower cell frees take new fill cells.

The changes are chosen by ``flow/lib/power_decide.tcl`` on each level alone, with the level's extracted parasitics, in mode func and then again in mode shift. A change is kept when, at the outputs of the cell and of the drivers of its input nets, setup slack at SS stays at least 25 ps or its base figure if that is lower, hold slack at FF stays at least the level's hold margin (7 ps in the tile, 8 ps at the top) or its base figure, and slew stays under 256 ps or its base figure. The same pins keep 25 ps of setup and 8 ps of hold in flat timing of the whole block, estimated from each pin's slack in flat timing of the base plus the change at the level (``scripts/flat_pin_slacks.sh``). The flat figure gives each pin the real clock arrivals of the tiles and the top, which replaces the fixed lead of 15 ps that the top's input-hold repair took. Taking out a hold buffer drops its nets' extracted parasitics from the timing graph, so it is judged by the hold slack at each endpoint of its fan-out less its own delay at FF and 2 ps, and each endpoint's budget is shared by every buffer taken out in front of it.

At the top this moves 320 SLVT cells to RVT or LVT, among them 147 of the SLVT launch gates of the control bus, 69 of its spine repeaters and 32 repeaters of the scan spine, where their slack allows. In release 1.5 both levels keep every pin where it is: a cell may only move to a higher threshold, whose cell has the same size and pins, and a hold buffer may be taken out. The flow also takes smaller drives, whose pins move, and then a cell whose new pins the router cannot reach without touching a held wire goes back to its old master, and the rest are routed again, but the tile's 1,875 such nets could not be routed clean against held wiring (run record *Power recovery of release 1.5*). The nets whose pins changed are routed on the level's signal layers with every other net held as special wiring, so no other wire moves, as in releases 1.3.1 and 1.4. A cell that changes its threshold alone keeps its pins and its wires. The tile's new timing views are written from its final database, and the top's changes are chosen with them.

Clock trees of release 1.6
--------------------------

Release 1.6 builds the clock trees of both levels again on the final databases of release 1.5, with the aim of the block at 121.8 mW at TT under the peak workload. The function, the ports, pins and outline, and the place of every register, clock gate, logic cell, spare and tie cell stay as they are. The old tree's buffers and the tile's hold buffers go, the new tree's buffers and the hold buffers that its arrivals need are added, a cell may be resized where timing repair needs it, and every signal net is routed again. Releases 1.1 to 1.5 stay buildable and unchanged.

In release 1.5 both trees were built from SLVT buffers with the tree builder's default clustering. The tile's leaves drove about nine sinks each, and the builder took the 352 staging clock gates for macro sinks, which it clusters four to a buffer by default. SLVT BUFx12f has 27% more internal energy a transition than the LVT cell and 4% more input capacitance, so the tree's own cells used about as much power as the clock pins that they drive. The breakdown by tree level is in the run record *Clock trees of release 1.6*.

Each leaf of the new trees drives up to 30 flops, or up to 12 clock gates in the tile, within 40 um. The tile's tree is LVT throughout, dummy loads included. The top region's leaves are LVT, and its root and the levels above the leaves stay SLVT, so that the region's registers keep the clock reference. The tile's root nets take the tree builder's own rule of double spacing, as in release 1.5, and every other tree net the default rule, on the clock layers of its level (M4 to M6 in the tile, M6 and M7 at the top).

.. list-table:: Clock trees of release 1.6
   :header-rows: 1

   * - Level
     - Tree level
     - Cells
     - Sinks a buffer
   * - tile
     - root and branches
     - BUFx12f_ASAP7_75t_L
     - 2 to 14 buffers
   * - tile
     - register leaves
     - BUFx12f_ASAP7_75t_L
     - up to 30 flops within 40 um
   * - tile
     - gate leaves
     - BUFx12f_ASAP7_75t_L
     - up to 12 clock gates within 40 um
   * - tile
     - clock gates
     - ICGx2_ASAP7_75t_R, unchanged
     - 8 flops
   * - top
     - feeds, clock mux, trunk and top branch
     - BUFx16f_ASAP7_75t_SL and AO22x2_ASAP7_75t_SL, unchanged
     - as in section Clock
   * - top
     - top region root and branches
     - BUFx12f_ASAP7_75t_SL
     - 4 to 16 buffers
   * - top
     - top region leaves
     - BUFx12f_ASAP7_75t_L
     - up to 30 flops within 40 um

The top's trunk, its feeds and the top branch keep their cells and places, and their nets are routed again by the same stages as before. The delay that balances the tiles against the top's registers is therefore made in the top branch, as before, and the top region's new tree must keep the mean arrival at the top's registers within 5 ps of release 1.5's, so that the clock reference stays at 450 ps at SS. The top's sign-off holds it there with a goal on its mean clock arrival at SS (445 to 455 ps). The tile's new tree is about 14 ps slower at SS and 1.4 ps at FF on the mean, and the tiles' registers move that much later against the top's. The tile's port budgets count from the mean arrival at its own registers, so they do not change.

Before the routed runs, the tree stage was run on each level with placement estimates of the wires, and ``scripts/tree_power.tcl`` summed the power of every cell at TT with the activity of the sign-off runs of release 1.5, on the same estimates for the old and the new tree. The tile's tree is that of run tile-tree-2, after tile-tree-1 tried RVT buffers (mean insertion 212.5 ps at SS, 46 ps over release 1.5) and tile-tree-3 leaves of 20 flops (more buffers for no faster tree). The top region's tree is that of run top-tree-2, after top-tree-1, with LVT at every level, moved the mean arrival at the top's registers from 450.2 to 468.1 ps at SS.

.. list-table:: Plan at the tree stage (placement estimates)
   :header-rows: 1

   * - Figure
     - Release 1.5
     - Release 1.6 plan
   * - tile tree cells
     - 310
     - 102
   * - tile tree power
     - 3.487 mW
     - 1.910 mW
   * - tile power
     - 13.659 mW
     - 12.059 mW
   * - tile insertion at SS
     - 156.3 to 178.0 ps
     - 173.0 to 191.6 ps
   * - tile skew at SS and FF
     - 21.7 and 12.3 ps
     - 18.6 and 14.6 ps
   * - top region tree cells
     - 428
     - 194
   * - top region tree power
     - 4.287 mW
     - 2.934 mW
   * - mean arrival at the top's registers, SS
     - 450.2 ps
     - 450.7 ps
   * - block power
     - 127.4 mW (sign-off)
     - about 113 mW

In flat timing of release 1.5 the latest register is one of the top's (499.0 ps in func and 551.3 ps in shift at SS) and the latest tile register arrives at 494.3 and 546.6 ps. With the tiles' registers up to 16 ps later and the top's unchanged, flat insertion is estimated at 511 ps in func and 563 ps in shift, and skew at about 60 ps, inside 600 ps and 100 ps. The block's worst flat setup path is the reset distribution into tile 0 (+3.1 ps), a path from the top into a tile, which gains what the tile's capture register moves. Paths from a tile to the top's outputs lose it at SS, and ``bank_data`` keeps about 56 ps of its budget at the top.

The tile's hold buffers are taken out with the old tree and hold is repaired again against the new tree's arrivals, to 5 ps on the global routes and 7 ps on the extracted routes, as in the tile's flow. The top repairs to 8 ps. At the top's inputs, whose budgets count from the top's own registers, the repair round after detailed routing takes as its lead the difference between the mean arrival at the top's registers and that over every register of the block, both midway between early and late, from flat timing of the routed top with the new tiles at FF. Release 1.5 took a fixed 15 ps. Flat timing of the finished block must then show at least +3.0 ps of setup at SS and +5.0 ps of hold at SS and FF in both modes, the smallest margins of release 1.5.

Every cell that the new tree or its repair adds takes the prefix ``tree_``, so that no new cell carries the name of a cell that the level took out, and the frozen check counts it as added. The goals of each level's sign-off are set from this plan: the power of the tile at most 12.3 mW and of the block at most 121.8 mW, no cell moved but those that repair resizes, and the old tree's cells, the tile's hold buffers and the fill around them as the only cells removed.

1.2 GHz speed grade
-------------------

The 1.2 GHz grade is the same block at a period of 833 ps at SS, so that the chip can be built at either speed from one floorplan and one clock plan. Its levels, ``xbar_tile_1200`` and ``xbar_top_1200``, are synthesized again from the sources of release 1.4 (revision 1, D = 11) and laid out by the stages of the base flow with the grade's own setup and constraints. The function, every register and the cycle behaviour, the ports, pins, pin order, outline, tile side, channels, band, spine, bumps and power grid are those of release 1.6. The clock reference stays at 450 ps at SS within 5 ps, and at FF within 5 ps of release 1.6's 313.2 ps. The top's port budgets do not change, because each one is what the floorplan leaves to a neighbour, so the block's own share of every port path shrinks by the full 108 ps.

Static timing of the final netlists and parasitics of release 1.6 at 833 ps, at SS in func, shows what limits the grade (``scripts/grade_probe.tcl``, run grade-probe-1 in the record *1.2 GHz speed grade*). Every path inside a tile keeps at least 52 ps, although the tile is almost wholly RVT. The misses lie on the paths that cross the tile boundary and on the top's start control and configuration inputs.

.. list-table:: Worst setup slack of release 1.6 at 833 ps, SS, func
   :header-rows: 1

   * - Path class
     - Tile
     - Top
     - Flat
     - Worst path at the top or flat
   * - control bus into the tiles
     - -101.7 ps
     - -87.8 ps
     - -89.9 ps
     - 16 cells, 821 ps, 25% wire, to tile 0
   * - start control
     -
     - -99.1 ps
     - -99.1 ps
     - 12 cells, 839 ps, ten of them RVT, 687 endpoints failing
   * - configuration inputs
     -
     - -88.3 ps
     - -93.0 ps
     - 4 RVT cells, 300 ps, from ``cfg_in_data`` with its 500 ps budget
   * - reset distribution
     - +42.5 ps
     - -33.6 ps
     - -81.6 ps
     - from the tile reset registers beside the top region to tile 1
   * - bank outputs
     - -35.9 ps
     - -50.9 ps
     - -39.5 ps
     - an INVx1 of 136 ps between a tile's output register and its port buffer
   * - scan ports in func
     - -82.4 ps
     - -73.8 ps
     - -63.8 ps
     - tile 0's chain to ``scan_out[5]`` on the east edge, 870 ps
   * - port control inputs
     -
     - -14.4 ps
     - -19.2 ps
     - 3 RVT cells from ``rx_addr``
   * - tile logic (staging, read multiplexer, rotator, tile control)
     - +52.6 ps
     -
     - +52.6 ps
     - the tile's reset register to the write pointers, through a fanout tree

The grade closes these classes by implementation alone. No RTL changes.

.. list-table:: Plan of the grade by path class
   :header-rows: 1

   * - Path class
     - Fix
     - Cost
   * - start control, port control and configuration inputs
     - synthesis at 833 ps with RVT and LVT cells, and setup repair after placement, the tree and routing, which may also take SLVT cells after the tree; the 146 gates from ``cfg_out_ready`` to the response register and that register on SLVT, and the register clocked about 30 ps late through a buffer on its leaf
     - LVT and some SLVT cells on the near-critical paths
   * - control bus
     - SLVT spine repeaters, heads, head copies of the launch logic and launch registers, as the base flow's clock stage makes them, a tile budget of 650 ps, the tile's strobe and phase registers and their gates held in a box 8 um high beside the control pins with SLVT port buffers and gates, and no hold cells at the tile's control pins, whose minimum input delay is 50 ps in both modes
     - SLVT on about 1,000 cells, where release 1.6 has 696 SLVT and 144 LVT tile repeaters and RVT heads
   * - reset distribution
     - each tile's reset leaves its distribution register at the spine's east end through a head and one SLVT repeater under every tile on the way, as the control bus does
     - 36 repeaters and 8 heads
   * - bank outputs
     - setup repair of the tile's output paths with 10 ps to spare, and of the top's spine output buffers, which take 55 ps with the tile's later clock
     - larger drives on 256 paths a tile and on the top's 2,048 output buffers
   * - scan ports in func
     - setup is false in func (below), hold is kept
     - none
   * - clock tree
     - the tile's tree of release 1.6 (LVT leaves of up to 30 flops or 12 gates) built in the tile's clock stage, and the top's trunk and SLVT tree of the base flow
     - the top region's SLVT leaves, about 1.6 mW over release 1.6's LVT leaves at this frequency

In mode func, ``scan_enable`` is low, so ``scan_in`` reaches only the chains' SI pins, which no flop then selects, and ``scan_out`` carries data only in mode shift. The route from tile 0's chains to the east edge alone takes most of the period (870 ps in release 1.6 at the top with 10 ps of external delay). Both levels therefore set setup from ``scan_in`` and to ``scan_out`` false in func, keep their hold checks, and time the ports in shift against their 2.0 ns (top) and 2.5 ns (tile) budgets. Sign-off's equivalence check proves, with ``scan_enable`` held low, that no register's next state depends on ``scan_in``. The chip must not sample ``scan_out`` in func, as :doc:`interface` states.

.. list-table:: Tile port budgets of the grade, mode func
   :header-rows: 1

   * - Ports
     - Input delay
     - Output delay
     - Reason
   * - ``rx_data``
     - 0 to 420 ps
     -
     - the top's 376 ps budget and 40 ps in the north band, as at 941 ps
   * - ``ctl_write``, ``ctl_read``, ``ctl_phase``
     - 50 to 650 ps
     -
     - the tile needs about 150 ps after its budget: its port buffer and one gate (75 ps), the scan flop's setup (34 ps) and the early capture clock against the late reference (38 ps), as run tile-1200-1 showed at 680 ps (-24.3 ps after the tree). The top's launch register, head cone, head and eight spine segments took 681 ps in release 1.6, of which RVT heads 157 ps and segments routed on M4 up to 63 ps each. The spine is estimated to deliver no bit earlier than 50 ps after the mean arrival at FF, which flat timing checks.
   * - ``rst``
     - 0 to 600 ps
     -
     - the reset's spine chain is built like the bus's, and its launch has no decision logic, so it arrives well before the bus, and the tile needs about 85 ps
   * - ``bank_data``
     -
     - 0 to 465 ps
     - the top's 425 ps budget and 40 ps across the spine

Hold is repaired at each level as in the base flow, to 5 ps on global routes and 7 ps on extracted routes in the tile and 8 ps at the top. In the tile of release 1.6, 1,165 hold cells stood behind 485 staging flops' paths into the read register, 314 ``rx_data`` inputs, 137 lane input paths, 51 control bus inputs and 178 others. The grade's control bus inputs need none, the ``rx_data`` inputs keep theirs because the top's locked minimum input delay is zero, and the internal paths get what the tree's arrivals need.

Both levels carry spares as in release 1.3.1, added by the same stage to the grade's routed databases, in the same mix and clusters, tied low and in sites that the routing leaves clear. The spine's spare buffers are RVT, about 11 ps slower than the bus's SLVT repeaters, which a metal fix on the bus must allow for.

.. list-table:: Estimates of the grade before its first run
   :header-rows: 1

   * - Figure
     - Release 1.6
     - Grade estimate
   * - tile placed cells
     - 18,046
     - about 18,000
   * - tile utilization, placed
     - 51.2%
     - about 52%
   * - SLVT share, tile and top
     - 0.0% and 2.9%
     - 0% and about 4%
   * - tile power at TT, workload
     - 12.137 mW at 1.0625 GHz
     - about 13.9 mW
   * - top's own cells
     - 16.883 mW
     - about 21.2 mW
   * - block power
     - 113.98 mW
     - about 132.5 mW, aim 135.0 mW
   * - flat insertion at SS, func and shift
     - 503.5 and 543.2 ps
     - about 505 and 550 ps
   * - flat skew
     - 35.3 ps
     - about 40 ps
   * - clock reference at SS and FF
     - 445.4 and 313.2 ps
     - 450 and 313 ps

The power estimates scale release 1.6's energy a cycle by 833 ps to 941 ps, add the top region's SLVT leaves, and allow 0.2 mW a tile and 0.5 mW at the top for the repair's larger and faster cells. Leakage is 0.003 mW a tile at TT and does not change the estimate. The grade's sign-off goals follow from these aims: the block at most 135.0 mW in the top's configuration, each tile at most 14.2 mW (its share of the aim, with 21.4 mW left to the top), and the clock reference at 445 to 455 ps at SS and 308.2 to 318.2 ps at FF.

Reset
-----

``rst_n`` is synchronized in the top region by two flops. It then passes a distribution register in the top region, one for the top and one for each tile, and a local register, at each tile's boundary and in the top region, so every register of the block sees reset in the same cycle. Reset is applied synchronously. From release 1.4 the register that loads ``cfg_in_ready`` also reads the top's distribution register, one cycle ahead of the local register. From release 1.6.1 the address diagonal's rotator is not cleared by reset, and its first stage loads zero enables and addresses while reset is applied. The reads that have passed that stage when reset acts therefore still reach the bank pins in their usual cycles, and zeros reach the pins three edges after reset acts. The latencies and the minimum length are given in :doc:`interface`.

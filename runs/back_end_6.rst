Sixth back-end pass
===================

The top was rebuilt from its clock tree against the signed-off tile of run tile-6, with the clock trunk moved off the row of the spine's M6 rails. Two trunk rows were tried side by side from the same placement: run top-11 north of the rails and run top-12 south of them. Run top-12 was taken to sign-off.

Trunk row
---------

In run top-9 the trunk's buffers stood at y = 5.4 um, under the grid's two M6 rails of the spine (y = 5.10 to 5.77 um), and most of the trunk was routed on M4. The legalizer had also moved the root's three repeaters, which share an x with two branch buffers, to the rows beside the trunk's, so their nets had pins in two rows of global-route cells and got no M6 span from the global-route stage.

The clock stage now sets every trunk cell into the trunk's row at the free sites nearest its place and fixes it there before the other cells are legalized (33 cells, moved by at most 1.2 um). The tiles' clock drivers stand in the same row, where before they stood one row north with a bend to reach M6, and the first buffer of the top's branch stands beside the east half's branch buffer instead of 1.08 um below it. All 23 trunk segments then have their pins in one row of 0.57 um global-route cells and get their M6 span (16 in run top-9).

.. list-table:: Trunk row, after detailed routing, extracted at SS
   :header-rows: 1

   * - Run
     - Trunk row
     - M4, M6 of the trunk
     - Tile clock pins
     - Top's registers
     - Insertion, this level's estimate
   * - top-9
     - y = 5.4 um, on the rails
     - 1,327 um, 630 um (final)
     - 335.0 to 357.2 ps
     - 466.4 to 492.9 ps
     -
   * - top-11
     - y = 6.48 um, north of the rails
     - 550 um, 1,418 um
     - 304.9 to 324.9 ps
     - 448.0 to 477.8 ps, mean 460.5 ps
     - 494.6 ps
   * - top-12
     - y = 4.59 um, south of the rails
     - 766 um, 1,192 um
     - 293.5 to 307.7 ps
     - 438.7 to 465.5 ps, mean 448.5 ps
     - 477.4 ps

North of the rails the trunk crosses the spine heads' rows (y = 5.4 to 10.8 um) at the east end, and the top branch's tap was pushed 3.6 um aside by them. Run top-12 reaches the tiles 10 to 17 ps sooner than run top-11, although run top-11 has more of its trunk on M6, and it was taken on. Where up to five trunk segments run side by side, for example round the root and the east half's branch, one row of cells holds too few M6 tracks for their wide rule, and the detailed router still lays 766 um of the trunk on M4:

.. code-block:: text

   clock_branch0_1_net5518   M4 66.7 um  M6  8.8 um
   clock_scan_spine2_net5505 M4 60.3 um  M6 11.7 um
   clock_root_net5508        M4 78.3 um  M6 88.9 um
   clock_clk_pin_net5500               M6 79.8 um
   net2590 (scan_clk pin)              M6 80.4 um

The ``scan_clk`` pin segment now runs straight along the row on M6.

ECO
---

Extracted after detailed routing, run top-12 missed setup by 39.7 ps at SS on seven endpoints (among them the reset distribution register of tile 0 into ``u_tile0/rst``, which crosses the spine) and hold by 1.5 ps at FF on one. The ECO stage's setup repair, which aims 20 ps above zero, took 37 endpoints, inserted 2 buffers and resized 6 cells, and hold repair added 15 delay cells. The detailed router's first attempt stopped on a scan enable pin without an access point (DRT-1231), and the stage destroyed that net's wires and routed again, with no violation left after 4 iterations. Extracted again: setup +13.0 ps at SS, hold +8.2 ps at FF.

Sign-off of this first ECO passed every check but routing and the two that need the tile's own sign-off in the same build (levels, and the tile's power in the record), with the mean clock arrival at the top's registers at 448.4 ps at SS, inside the target of 450 ps. Routing found four M6 spacing faults on ``net2590`` again, now in the trunk's row:

.. code-block:: text

   Metal Spacing/M6: net2590 and net5384 at 683.460 4.528 um
   Metal Spacing/M6: net2590 and net5395 at 680.576 4.720 um

``net5384`` and ``net5395`` run from two spine heads to their scan output port buffers, which the ECO moves. Before the ECO they ran on M6 at y = 13.7 and 17.8 um. The ECO's detailed router laid them 0.032 um from the 0.16 um wire of the ``scan_clk`` feed, where the LEF's spacing table asks for 0.072 um beside a wire wider than 0.033 um, and reported no violation: it takes the wires of a net that it does not route again at the default width. Two changes went into the ECO stage. The incremental global router gets the global-route stage's reserves and none of M6 in the trunk's row of cells, and the wide nets are routed again from their saved guides with the changed nets. With only the two wide nets beside changed nets routed again, sign-off's routing check found one fault between one of them and a trunk net that was not:

.. code-block:: text

   Metal Spacing/M6: clock_scan_spine1_net5504 and clock_top_branch2_net5525 at 613.692 4.656 um

So every wide net (the 23 nets with the trunk's rule, the ``scan_clk`` pin segment among them) is now routed again in the ECO. Sign-off's routing check then passes (5 of 5 items, ``signoff run --only routing`` on the third ECO). The trunk routed again in the ECO came out slower than the detailed-routing stage's: 917 um of M4 and 1,058 um of M6 against 766 and 1,192 um, and the mean clock arrival at the top's registers at SS rose from 448.4 to 471.2 ps in the stage's own extraction.

Input hold against the block's reference
----------------------------------------

Flat timing of the first ECO read hold at FF of -2.0 ps in func and -4.2 ps in shift from ``rx_addr[297]`` into ``u_front_end.word_addr[297]``, where the ECO had left 8 ps against the SDC. The SDC's clock reference is the register nearest the mean arrival at the registers that it sees, which at the top are the top's own, since the tiles are read as views. The block's reference, as flat timing measures it over all 39,891 registers, lies about 12 ps earlier at FF (304.9 against 317.1 ps), because the tiles' registers, which are most of them, are clocked earlier than the top's. An input that changes at the block's reference therefore reaches the top's registers 12 ps sooner than sign-off assumes. The ECO now repairs hold on every data input (``rx_*``, ``cfg_in_valid``, ``cfg_in_data``, ``cfg_out_ready``) as if it changed 15 ps before the SDC's reference, and restores the SDC's figure afterwards. With the lead on the inputs of the top's own registers only, the second ECO left flat hold at -1.8 ps in func and -3.9 ps in shift at FF, now on ``rx_data[1783]`` into tile 6's lane register, so the lead was extended to ``rx_data``. At the tiles' pins, 92 of the 2,048 ``rx_data`` paths had less than the 23 ps of hold that this asks for in the top's own figures.

With the lead on all data inputs, flat hold at FF moved on to ``scan_in[2]`` into a rotator register's scan input, at -4.0 ps in func and -3.9 ps in shift. The scan inputs have a port budget in func too (10 ps, in the SDC), so they take the same lead.

With the lead on every input (the flow of commit 1d8ced5), the ECO's detailed route ended clean and sign-off's routing check passed again, but flat hold at FF was still -0.3 ps in func and in shift, from ``rx_data[781]`` into tile 3's lane register:

.. code-block:: text

    0.0  301.5 v input external delay          (reference: a tile 4 register)
   12.1  314.3 v input2282/Y (BUFx2_ASAP7_75t_R)
   20.2  334.5 v u_tile3/input120/Y (BUFx4_ASAP7_75t_R)
   20.6  355.1 v u_tile3/u_lane_input.input_data[13]$_DFF_P_/D
         349.4 ^ u_tile3/u_lane_input.input_data[13]$_DFF_P_/CLK
         -0.3   slack (VIOLATED)

Once the ECO had routed the trunk again, the top's registers at FF moved later against the tiles' (mean 339.0 ps in the stage's extraction, 317.1 ps after the first ECO), so the gap between the two references grew beyond the 15 ps lead. The lead is a fixed figure taken from the first ECO. It should follow the measured gap, or the ECO should keep the detailed-routing stage's trunk and keep the changed nets out of its row instead of routing the trunk again.

A probe of the same ECO with a lead of 40 ps (not committed, three threads) asked for hold on far more paths, and its detailed route stopped at 355 violations that it did not clear, so the stage failed. A lead large enough for flat timing needs either the trunk of the detailed-routing stage kept, so that the gap stays near 12 ps, or hold cells placed where the band and the spine have room for them.

Release 1.0
-----------

Release 1.0 is commit 1d8ced5. From a clean checkout of it, with an empty build folder, ``make -j2 signoff SIGNOFF_JOBS=14`` rebuilt both levels from synthesis to GDS (runs tile-7 and top-13), signed off the tile and then the top with ``--record``, and ran the own checks, in 6,410 s. ``make handoff`` then wrote and checked the views in 305 s. The top's stages matched those of run top-12 with the same flow, stage for stage, and the tile's those of run tile-6.

.. code-block:: text

   SIGNOFF PASS xbar_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS xbar_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   RESET SIM PASS
   SCAN SHIFT PASS            36 chains, at most 1,115 flops
   SLVT SHARE PASS            top 4.8%, tile 1.3%
   FLAT TIMING FAIL           hold -0.3 ps at FF, rx_data[781] into u_tile3/u_lane_input.input_data[13]
   IR PLACEMENTS PASS         worst 2.017% at u_tile5 VSS, 2.521% at 1.25 times
   HANDOFF CHECK PASS         592 signal pins for the tile, 5,457 for the top

``make signoff`` therefore ended with an error, on flat timing alone. ``signoff run --release`` was then run on each level in the same build, with its own output folder, and both passed the release bars:

.. code-block:: text

   SIGNOFF PASS xbar_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults   (620 s, -j 5)
   SIGNOFF PASS xbar_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults                   (1,975 s, -j 6)

.. list-table:: Release 1.0, sign-off
   :header-rows: 1

   * - Figure
     - xbar_tile (tile-7)
     - xbar_top (top-13)
   * - setup, worst, SS
     - +14.2 ps
     - +14.8 ps
   * - hold, worst
     - +5.4 ps
     - +8.1 ps (FF)
   * - mean clock arrival at SS, func and shift
     - 157.7 ps from the tile's pin
     - 471.5 ps, 513.8 ps
   * - static IR drop
     - 0.726% VDD, 0.681% VSS
     - 1.337% VDD, 1.335% VSS
   * - power at the workload (TT)
     - 13.74 mW
     - 128.2 mW with the tiles
   * - DRC, LVS, routing
     - pass
     - pass

The routing faults of runs top-7 to top-12 are gone. The clock reference misses its target of 450 ps by 21.5 ps, where the first ECO of run top-12 met it at 448.4 ps, because the ECO now routes the trunk again. Flat timing misses hold on one path by 0.3 ps. Both stand in ``signoff/pending``. The next pass should keep the detailed-routing stage's trunk through the ECO and keep the changed nets out of its row, which would restore both the reference and the gap that the input-hold lead was sized for, and should derive the lead from the measured gap between the two references.

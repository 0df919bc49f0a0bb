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

Extracted after detailed routing, run top-12 missed setup by 39.7 ps at SS on seven endpoints (among them the reset distribution register of tile 0 into ``u_tile0/rst``, which crosses the spine) and hold by 1.5 ps at FF on one. The ECO stage's setup repair, which aims 20 ps above zero, took 37 endpoints, inserted 2 buffers and resized 6 cells, and hold repair added 15 delay cells. Of the 120 nets that it touched, the detailed router's first attempt stopped on a scan enable pin without an access point (DRT-1231), and the stage destroyed that net's wires and routed again, with no violation left after 4 iterations. Extracted again: setup +13.0 ps at SS, hold +8.2 ps at FF.

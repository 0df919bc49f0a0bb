Spare sites clear of the base's wiring
======================================

Release 1.3 left one goal open at each spare level: no net of the base should be routed again, and the tile routed 121 nets against its 26 tie nets, the top 425 against 46. Release 1.3.1 keeps the function, the spare mix and the clusters' points of release 1.3, and changes how the spares are sited and tied. Its stage is ``flow/lib/spare_cells.tcl`` with ``flow/lib/spare_sites.tcl`` and ``flow/lib/spare_route.tcl``.

Cause
-----

``scripts/spare_moves.py`` compares every base net's wiring between a level's base DEF and its spare DEF, shape for shape, and names for each moved net the nearest new cell and what now lies on the track that the net used. On runs tile-spare-3 and top-spare-3 it gives:

.. list-table:: Base nets routed again in release 1.3
   :header-rows: 1

   * - Finding
     - Tile
     - Top
   * - base nets with changed wires
     - 95
     - 379
   * - scan-enable net routed anew by the stage itself
     - 0
     - 194
   * - an M2 pin or obstruction of a new cell now on the old track
     - 73
     - 105
   * - a tie wire now on the old track
     - 6
     - 24
   * - a new M1 pin under the old track
     - 6
     - 10
   * - old track taken by another moved net
     - 2
     - 23
   * - within 1 um of a new cell, none of the above
     - 8
     - 21
   * - farther away
     - 0
     - 2

In the tile 88 of the 95 nets have a changed segment that touches a new cell's pin, and the other 7 lie within 0.5 um. The nearest new cell is an SDFHx1 flop for 69 tile nets and 126 top nets, and an ICGx2 clock gate for 14 and 24. Both cells have M2 pins (scan enable) and M2 obstructions over most of their width, and release 1.3 chose their sites from free sites alone. Where a base wire ran over such a site on M2, the new cell's own M2 shapes shorted to it, and the router moved the base wire. The tie wires added the rest: one tie net for the 22 logic inputs of a cluster and one for its 11 sequential inputs, each spanning the cluster's several rows (about 10 um), which crossed routed tracks.

The first detailed-routing pass, reproduced with a report for that pass, classifies the same way. The 4 of the top's 198 rerouted scan-enable nets that came back on identical wires were not counted, so the record of release 1.3 overstated the other moved nets by 4 (185, not 181).

.. list-table:: Violations of the first detailed-routing pass in release 1.3
   :header-rows: 1

   * - Class
     - Tile
     - Top
   * - base wire or via over an M2 obstruction of a spare flop or clock gate
     - 57
     - 115
   * - base wire or via over a spare's M2 pin on a tie net
     - 56
     - 92
   * - routed tie wire across a base wire or via
     - 38
     - 140
   * - tie via on a base wire
     - 2
     - 8
   * - tie net with itself or a spare's M2 shape
     - 10
     - 12
   * - recheck markers
     - 48
     - 50
   * - involving the scan-enable nets that the stage routed anew
     - 0
     - 1,561
   * - total
     - 211
     - 1,978

No violation was on M1, so no spare pin under a base M2 wire was itself shorted. Most tile violations lie next to clusters ``core09``, ``core06`` and ``core07``, and most of the top's next to ``east00``, ``east07`` and ``east10``. Typical lines of that report:

.. code-block:: text

   Short  srcs: net:_06572_ inst:spare_flop_a_core09          (50.506,50.598)-(50.675,50.616) M2
   Short  srcs: net:_02674_ net:spare_low_sequential_core09   (50.774,50.634)-(50.926,50.652) M2

.. image:: ../doc/images/xbar_tile_spare_moves.png
   :width: 500

Cluster ``core06`` of run tile-spare-3 (``scripts/spare_moves_picture.py``): base cells grey, new cells red, moved base wires at their old place in blue and their new place in green, tie wires orange.

.. image:: ../doc/images/xbar_top_spare_moves.png
   :width: 500

Cluster ``east00`` of run top-spare-3, the top's cluster with the most moved wires. The long orange wire is one of the cluster's two tie nets.

DRT-1231 at the top's scan-enable pins
--------------------------------------

With the rerouting of the scan-enable nets taken out of the old stage, the top stopped in the second pass on DRT-1231, as in run top-spare-1:

.. code-block:: text

   [INFO DRT-0195] Start 2nd optimization iteration.
       Completing 20% with 277 violations.
   [ERROR DRT-1231] Pin u_start_control.g_port\[17\].u_port_control.waiting_addr\[13\]$_DFFE_PP_/SE does not have access point
   attempt 1: wires of scan_enable_top_0_247_net5784 destroyed for ...
   [ERROR DRT-1231] Pin u_start_control.g_port\[8\].u_port_control.read_addr\[3\]$_DFFE_PP_/SE does not have access point

No spare covers those pins. The first flop (cluster ``east13``) has its nearest spare 2.74 um away, and at the second (cluster ``east07``) the nearest spare's pins lie about 0.8 um from the stored access point. Both scan-enable nets end an M2 wire with no extension on the flop's own SE pin, exactly on a gcell boundary, and the pin's access point lies about 1 um east, in the next gcell. In repair passes the router splits the die into workers of 7 x 7 gcells, and in the second pass a worker boundary falls on that gcell line. The worker on the west takes the pin up through the wire's end but finds no access point inside its box, and stops. Repair passes run only workers with violations, which is why the message came only next to clusters and moved to the next such pin each pass. Of the 4,457 SE pins of the base top, 925 have such an end on their own pin, and only 4 of those lie on a gcell boundary at the same worker phase, two beside ``east13`` and two beside ``east07``. Rerouting just those 4 nets instead of the 198 routed the old stage clean with no DRT-1231 and cut the moved base nets from 379 to 176. The new stage routes no base net, so the router never takes these pins up.

Fourth back-end pass
====================

The top was rebuilt from its floorplan as run top-7, against the signed-off tile of run tile-6, to remove the three misses that run top-6 left: setup on the control bus into tile 0, the scan enable slew in the top, and the shift-mode insertion in flat timing. The tile was signed off again with signoff 1.6d and passes 28 checks, its record check among them against the figures of run tile-6.

Control bus launch
------------------

Run top-6 missed setup by 3.0 ps at SS on ``ctl_read[21]`` into tile 0. The path showed where the time went before the spine:

.. code-block:: text

     2    2.3   28.9   58.9  590.7 ^ u_start_control.g_port[21].u_port_control.read$_SDFF_PP0_/QN (SDFHx2_ASAP7_75t_SL)
     7   23.2  153.8   72.7  663.4 ^ _19574_/Y (BUFx2_ASAP7_75t_L)
     3   19.6  197.8  128.9  792.3 v _19575_/Y (INVx1_ASAP7_75t_L)
     1   10.1   24.3   47.4  839.6 v spine_ctl_read_21_head/Y (BUFx12f_ASAP7_75t_SL)

The head shared its two gates with six other loads of the start control, so 202 ps passed between the register and the head. ``ctl_write`` had the same fault with a deeper cone (an INVx1, an OR3x1 of fanout 6 and a NAND2x1, with a BUFx2 of fanout 11 on its other input). Every head now gets its own copy of the gates between it and the launching registers, in SLVT, placed at the head. Buffers in the cone are left out of the copy, and gates that lose all their loads are removed: 186 cells added and 43 removed.

.. list-table:: Worst setup slack at SS into tile 0, from the flow's reports
   :header-rows: 1

   * - Run, stage
     - ``ctl_write`` (ps)
     - ``ctl_read`` (ps)
     - ``ctl_phase`` (ps)
   * - top-6, after the clock tree
     - +20.6
     - +48.0
     - +29.3
   * - top-6, ECO on the extracted routes
     - +6.1
     - -3.0
     - +33.0
   * - top-7, after the clock tree
     - +161.1
     - +195.7
     - +209.0
   * - top-7, global route
     - +124.4
     - +103.8
     - +186.2

After detailed routing and extraction the worst setup path of run top-7 is no longer on the bus but on ``scan_out[5]`` in mode func (-20.4 ps), which the next section covers.

Scan outputs in mode func
-------------------------

The scan outputs carry nothing in func and are timed there with 10 ps of external delay, so the chain from tile 0 crosses the row in one cycle. With the bus out of the way, ``scan_out[5]`` was the worst path at SS after routing: the ECO's repair took it from -20.4 to -6.8 ps, and 62 ps of what is left lies in the BUFx2 port buffer that placement gave every scan output and that repair does not resize. The ECO now gives the scan outputs' port buffers the SLVT BUFx6f of the spine's scan repeaters before it repairs. The ECO was run again with this change, and its result and the sign-off that follows it are not yet in this record.

Scan enable tree
----------------

Repair built the top's branch of ``scan_enable`` as chains of BUFx8 drivers of about 100 pins each, which extracted at up to 478 ps of slew against 320 ps (1,069 pins in run top-6). The flow now builds the branch as a tree. The top's 4,457 pins are split by location, halving the longer side each time, into 256 groups of at most 24 pins, each driven by a BUFx4 at its centre. The BUFx4 are grouped by eight under 32 BUFx8, and those by eight under 4 BUFx12f, which the BUFx12f at the centre of the top region drives. Repair then added 6 buffers on long wires. The tiles' line along the spine is unchanged and reached the last tile pin at 258.7 ps of slew in the placement estimate at SS. The extracted slew is read in sign-off.

Shift-mode insertion
--------------------

Flat timing of run top-6 gave 604.0 ps of insertion at SS in shift, against 600 ps, because ``scan_clk`` ran about 418 um to the mux (400 um along the spine and 17.5 um down from its pin at y = 22.9 um) in four stages, with segments of 100 to 117 um that took 46 to 62 ps each. Two changes:

* ``scan_clk`` is the southernmost pin of the east edge (y = 8.5 um), next to the spine.
* The feeds from both pins have repeaters at most 90 um apart, which gives ``scan_clk`` five stages and leaves ``clk`` at four.

The clock mux and the root stay midway between the outer tiles' clock pins, since moving them east would trade func insertion for shift insertion and unbalance the tiles. Extracted after detailed routing at SS in func, run top-7 reaches the tile pins at 356.1 to 367.9 ps (spread 11.8 ps), the top's registers at 468.7 to 498.1 ps with a mean of 480.6 ps, and the deepest tile register at 537.6 ps. Flat timing of run top-7 has not been run yet.

Hold
----

After the ECO's first round on run top-7, hold is +30.2 ps at SS and +8.2 ps at FF, with 12 hold buffers added in the ECO.

Open items
----------

The clock reference stays at about 480 ps at SS against the specification's target of 450 ps, as in runs top-5 (486.9 ps) and top-6 (478.4 ps). The top's sign-off, flat timing and the own checks of run top-7 are still to be run.

Seventh back-end pass
=====================

Release 1.0 left two items open: flat timing missed hold by 0.3 ps at FF on one path into tile 3, and the clock reference was 471.5 ps at SS against the target of 450 ps. This pass found the first at the tile's timing views and the second at the ECO's second routing of the trunk. The top was rebuilt from its clock tree twice against the routed tile of run tile-7, as run top-14 (views corrected) and run top-15 (views corrected, trunk held through the ECO), and the release was then rebuilt from a clean checkout.

Hold at the tiles' pins
-----------------------

The failing path of release 1.0, from ``rx_data[781]`` into ``u_tile3/u_lane_input.input_data[13]``, had 16.7 ps of hold in the top's own timing at FF against the tile's views and -0.3 ps in flat timing. The difference of 17.0 ps splits into two parts:

.. list-table:: Hold at FF from ``rx_data[781]`` into tile 3, run top-13
   :header-rows: 1

   * - Item
     - Top with the tile's views
     - Flat
   * - reference register of the input delay
     - ``u_cell_done.done_bank[148]``, early arrival 312.0 ps
     - a tile 4 staging register, early arrival 301.5 ps
   * - data at tile 3's ``rx_data[13]`` pin
     - 325.1 ps
     - 314.4 ps
   * - tile 3's ``clk`` pin, late arrival
     - 252.9 ps
     - 252.9 ps
   * - hold asked at the pin, after the clock pin and 10 ps of uncertainty
     - 45.5 ps (the view's fall constraint)
     - 51.9 ps
   * - slack
     - +16.7 ps
     - -0.3 ps

The first 10.5 ps come from the two references (the top's own registers against all registers of the block), which the ECO's input-hold lead of 15 ps is there to cover. The other 6.4 ps are at the tile's pin, which the record of the sixth pass did not break down when it put the whole miss down to the references. Alone, with its derates, the tile asks for 52.1 ps of hold at that pin at FF (capture at 95.4 ps late, less the 39.3 ps early path from the pin, less the uncertainty), and its view says 45.46 ps. Two views of the same tile, written by ``write_timing_model`` with and without ``set_timing_derate``, are identical: the model leaves the derates out, so each input check holds the tile's own clock tree and input path at nominal delay. At the top the derates apply only to the top's cells and nets, and nothing derates a check arc.

The views are now raised by what the derates take from each input's slack. After the model is written, the session reads each input's setup and hold slack, rise and fall, with the derates and again without them, corrects for what the derates move the input delay's reference pin, and adds the difference to the matching constraint in the Liberty file (``flow/lib/timing_model.tcl``). The hand-off models of both levels get the same correction.

.. code-block:: text

   views_FF: derates move the reference pin -4.2 ps early and 4.4 ps late
   views_FF: 1320 input checks raised, at most 7.5 ps for hold and 7.4 ps for setup at FF
   views_SS: 1320 input checks raised, at most 12.7 ps for hold and 12.4 ps for setup at SS
   rx_data[13], hold, fall: 45.45936 -> 52.07069 ps

With the corrected views the top's clock stage found 2,453 endpoints short of hold against 2,279, and the final top holds 2,836 delay cells against 2,682. Run top-14 kept the ECO of release 1.0, which routes every wide net again. Flat timing then passed:

.. code-block:: text

   flat FF func  hold +6.3 ps   u_tile4 staging register into u_tile4/u_tile_control.write_strobe[22]
   flat SS func  setup +2.3 ps  g_tile_reset[0].distribution into u_tile0/u_tile_control.reset
   FLAT TIMING PASS

The worst hold in flat timing is now on a path inside a tile. The clock reference of run top-14 was 469.7 ps at SS in the ECO's extraction, as in release 1.0.

Trunk through the ECO
---------------------

Release 1.0's ECO destroyed and routed again every wide net, because the detailed router takes the wire of a net that it does not route at the default width and had laid changed nets closer to the trunk than the LEF allows (run top-12). The trunk routed in the ECO came out slower than the detailed-routing stage's, with more of it on M4, and the mean clock arrival at the top's registers went from 448.2 to 471.2 ps at SS.

The ECO now holds each wide net that the repair left alone as special wiring while the changed nets are routed. Each shape of its routed wire, segment or via, is copied into a special wire of the same net, the net is marked special and its guides are cleared, and its routed wire is detached. The detailed router then routes around the trunk at its real widths and leaves it alone. Afterwards the special wires are destroyed and the routed wire and guides are put back. The first attempt stopped with DRT-0218 on the guides of the special nets, and the second ended with the 23 nets without wires, because the router drops the routed wires of special nets, so the wires are now detached during the route.

.. list-table:: The 23 wide nets, wire by layer
   :header-rows: 1

   * - Run, stage
     - M4
     - M6
     - Mean clock arrival at the top's registers, SS
   * - top-13, detailed routing
     - 768 um
     - 1,174 um
     - 448.2 ps (extracted)
   * - top-13, ECO (trunk routed again)
     - 922 um
     - 1,063 um
     - 471.2 ps
   * - top-15, detailed routing
     - 718 um
     - 1,160 um
     - 446.1 ps (extracted)
   * - top-15, ECO (trunk held)
     - 718 um
     - 1,160 um
     - 446.2 ps

The ECO of run top-15 inserted 28 hold cells and 2 buffers, resized 7 cells and moved the 35 scan output port buffers, touched 552 nets, and its detailed route ended with no violation. Extracted after it: setup +9.2 ps at SS, hold +7.9 ps at FF. Flat timing of run top-15 passed (hold +6.3 ps at FF, setup +3.1 ps at SS, insertion 498.9 ps at SS in func and 551.2 ps in shift, skew 48.7 ps). A sign-off of run top-15 in its own build (``signoff run`` without ``--record``) passed 27 checks, DRC and LVS among them, with setup +9.2 ps and hold +7.9 ps. It failed levels and record only, because that build held no sign-off run of the tile, so the tiles' power was missing from the total (18.3 mW against the recorded 128.2 mW). Its routing check found none of the M6 spacing faults of runs top-7 to top-12:

.. code-block:: text

   PASS  routing      5 of 5 items passed
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  slack        30 of 30 items passed

Estimate and extraction
-----------------------

The clock stage's own estimate of the mean arrival at the top's registers at SS was 450.0 ps, the global-route stage's 473.8 ps, and the final extraction gives 446.2 ps (run top-15 and the release). The clock stage's estimate thus lies within 4 ps of the routed trunk, and the global-route estimate 27.6 ps above it.

Release 1.1
-----------

Release 1.1 is commit 3c9f9d0. From a clean checkout of it, with an empty build folder, ``make -j2 signoff SIGNOFF_JOBS=14`` rebuilt both levels from synthesis to GDS (runs tile-8 and top-16), signed off the tile and then the top with ``--record``, and ran the own checks, in 5,742 s, with exit status 0. The tile's netlist equals that of run tile-7 and its views those of run top-15's build, and the top's routed database and final netlist equal those of run top-15.

.. code-block:: text

   SIGNOFF PASS xbar_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS xbar_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   RESET SIM PASS
   SCAN SHIFT PASS            36 chains, at most 1,115 flops
   SLVT SHARE PASS            top 4.8%, tile 1.3%
   FLAT TIMING PASS           setup +3.1 ps at SS, hold +6.3 ps at FF
   IR PLACEMENTS PASS         worst 2.017% at u_tile5 VSS, 2.521% at 1.25 times

.. list-table:: Release 1.1 against release 1.0, sign-off and flat timing
   :header-rows: 1

   * - Figure
     - Release 1.0 (top-13)
     - Release 1.1 (top-16)
   * - setup, worst, SS
     - +14.8 ps
     - +9.2 ps
   * - hold, worst, FF
     - +8.1 ps
     - +7.9 ps
   * - mean clock arrival at the top's registers, SS, func and shift
     - 471.5 ps, 513.8 ps
     - 446.4 ps, 495.7 ps
   * - flat setup, SS
     - +4.7 ps
     - +3.1 ps
   * - flat hold, FF
     - -0.3 ps
     - +6.3 ps
   * - flat insertion at SS, func and shift
     - 526.4 ps, 570.8 ps
     - 498.9 ps, 551.2 ps
   * - static IR drop of the top
     - 1.337% VDD, 1.335% VSS
     - 1.337% VDD, 1.335% VSS
   * - power at the workload (TT)
     - 128.2 mW
     - 128.2 mW
   * - the top's own cell area in sign-off
     - 4,166.9 um2
     - 4,182.6 um2

``make handoff`` then wrote and checked the views of both levels in 305 s (HANDOFF CHECK PASS, 592 and 5,457 signal pins), with the input checks of each Liberty model raised by the derates (at SS at most 12.7 ps for the tile and 40.1 ps for the top). ``signoff run --release`` was run on each level in the same build, with its own output folder, and both passed the release bars:

.. code-block:: text

   SIGNOFF PASS xbar_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults   (540 s, -j 5)
   SIGNOFF PASS xbar_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults                   (1,414 s, -j 8)

The worst setup of the top at SS is lower because the views now ask the derated setup of the tiles' inputs, which flat timing had always counted. Every target of the specification is met, and ``signoff/pending`` is empty.

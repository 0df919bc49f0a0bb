# Waiheke-XBAR

Waiheke-XBAR is the 32-port shared-buffer write crossbar of one pipe of a 12.8 Tb/s switch ASIC. Every cycle each port may deliver one 64-bit word of a 256-byte cell, and the block writes each cell as 32 words, one to each of 32 buffer banks, at the address that the queue manager gave with it. In slot phase t, port p writes bank (p + t) mod 32, so at full load every bank is written in every cycle. It is built in ASAP7 as eight byte-lane tiles (`xbar_tile`) in one row and a top level (`xbar_top`) that holds the per-port control, the bank addresses, cell-done reporting and configuration. The block is built at two speed grades, 1.0625 GHz and 1.2 GHz, from one floorplan and one clock plan.

![Routed top of release 1.6](doc/images/xbar_top.png)

The routed top of release 1.6 (run top-clock-10), 732.672 x 87.480 um, with the eight tiles in one row and the top region at the east end.

## Targets and results

The 1.0625 GHz figures come from the release run of release 1.6 (runs tile-clock-5 and top-clock-11, equal to the development runs tile-clock-4 and top-clock-10) or from the run that the row names ([Runs](runs/index.rst)).

| Target | Limit | 1.0625 GHz (release 1.6) | 1.2 GHz (release 1.7) | Run |
|---|---|---|---|---|
| Clock | 941 ps (833 ps at 1.2 GHz) at SS, 0.63 V, 100 C, uncertainty 30 ps setup, 10 ps hold | tile: setup +6.3 ps, hold +7.0 ps | tile: setup +14.8 ps, hold +7.9 ps (tile-1200-7) | tile-clock-5 |
| | | top: setup +8.9 ps at SS, hold +8.1 ps at FF | top: not signed off, setup -3.6 ps and hold -15.7 ps at FF in the flow after its repair round (top-1200-6) | top-clock-11 |
| Port budgets | 376, 425, 470, 500 ps | in the SDC, from the mean clock arrival | in the SDC, with the tile's control bus at 50 to 650 ps | early check, ci |
| Setup and hold, flat | margins of +3.0 ps and +5.0 ps | setup +8.9 ps at SS, hold +7.0 ps at FF in func and +6.4 ps in shift | not run | top-clock-10, flat timing |
| Insertion and skew, flat | 600 ps, 100 ps | 503.5 ps and 35.3 ps at SS func, 543.2 ps at SS shift | not run | top-clock-10, flat timing |
| Clock reference at SS | 450 ps within 5 ps | 445.4 ps, mean at the top's registers | 452.2 ps in the flow (top-1200-6), goal 445 to 455 ps | top-clock-11, sign-off |
| bank_write_pct at full load | 100 | 100.0 | as 1.0625 GHz, the same RTL and bench | bench run workload |
| First word to its bank | within 6 cycles of the start decision | 5 cycles, asserted in every run | as 1.0625 GHz, the same RTL | bench |
| Cells (estimate) | tile 21,500, top 12,500 | tile 15,832 at D = 11, top 20,531 from the RTL of release 1.4 (20,565 in release 1.1) | tile 15,832, top 20,539 at 833 ps | first synthesis, top-clock-11 |
| Tile static IR drop | 0.8% | 0.532% VDD, 0.616% VSS, fed at the 77 M7 cuts of each net | 0.656% (tile-1200-7) | tile-clock-5 |
| Top static IR drop | 1.6% | 1.142% VDD, 1.181% VSS | not run | top-clock-11 |
| IR drop of each placement | 2.4% at the workload's power (3% at 1.25 times) | worst 1.797% (2.246% at 1.25 times), tile 5 on VSS | not run | top-clock-10, tile-clock-4, own check |
| Power at the workload, TT | 121.8 mW, 5% under release 1.4's 128.2 mW (135.0 mW at 1.2 GHz) | 113.98 mW, tiles 97.10 mW (12.137 mW each), 127.42 mW in release 1.5, **aim met** | tile 13.918 mW against 14.2 mW (tile-1200-7), block not run | top-clock-11, tile-clock-5 |
| SLVT share | 28% a level | top 2.9%, tile 0.0% | tile 138 cells, 0.8%, own check not run | top-clock-10, tile-clock-4, own check |
| Tile utilization | 52% | 50.8% at floorplan, 51.2% placed, 73.44 um square | 50.8% at floorplan, 51.2% placed (tile-1200-7) | tile-5 |
| Scan | 4 chains a level, at most 1,200 flops | 36 chains of 1,107 to 1,115 flops, shifted through on the final netlists, spare flops on no chain | not run | top-clock-10, tile-clock-4, own check |
| Reset on the final netlists | no unknown control output, and `cfg_in_ready` low from A + 3 | RESET SIM PASS with `--early-ready` | not run | top-clock-10, own check |
| Hand-off views | pins of LEF, netlist, Liberty and pin order agree | HANDOFF CHECK PASS, 592 and 5,457 pins | not run | top-clock-11, tile-clock-5, `make handoff` |
| Top GDS | each kit cell once | GDS CELLS PASS, 130 kit cells as in the kit | not run | top-clock-11, `make check-gds-cells` |
| Outline | about 9 to 1 | 732.672 x 87.480 um, 8.4 to 1 | as 1.0625 GHz | top-metal-3 |
| Channels between tiles | at most 12 um | 10.368 um | as 1.0625 GHz | top-metal-3 |

## State of the releases

### 1.0625 GHz grade (release 1.6.1 on release 1.6)

Release 1.6.1 mends a reset defect of releases 1.1 to 1.6: a reset in traffic cleared the address rotator's output register at A + 4, so a cell whose `done_valid` came 1 to 3 cycles after `rst_n` was first sampled low lost its last bank writes although it was reported good. Its RTL, model and bench are patches in `eco/reset` ([Interface](doc/interface.rst), section Reset, and the record [Reset repair of release 1.6.1](runs/reset_repair.rst)). The new bench run `reset_done` fails on release 1.4's RTL and every run passes on the repaired copy, and the nine planted faults fail the bench.

Release 1.6.1 changes the top only, as a functional ECO on release 1.6's final top, and keeps release 1.6's tile (run top-reset-9): 1,514 new cells for 933 registers and 1,669 cells of the old cones removed, 76 buffers of an electrical repair on the patched nets, two repair rounds (29 buffers) and two threshold swaps of the same footprint. Sign-off counts 1,619 cells added, 1,669 removed, 32 resized in place and none moved. Its fifth sign-off run gave **SIGNOFF PASS** for the top (`xbar_top-reset`), after release 1.6's tile had been signed off again in the same build folder (`xbar_tile-clock`, **SIGNOFF PASS**); every run is in the record. The steps of `make signoff-reset` ran one by one in the development build folder, not as one make from a clean checkout, and `signoff run --release` has not been run on this top. Release 1.6.1, with release 1.6's tile, is the signed-off release of this grade.

| Release 1.6.1's top (run top-reset-9) | Figure | Check |
|---|---|---|
| Setup and hold in the flow | +13.3 ps and +30.1 ps at SS, +198.5 ps and +8.0 ps at FF | final stage |
| Setup and hold, flat | setup +13.3 ps at SS, hold +7.7 ps at FF in func and shift (margins +3.0 and +5.0 ps) | own check, FLAT TIMING PASS |
| Insertion and skew, flat | 503.5 ps and 35.3 ps at SS func | own check |
| Clock reference at SS | 445.6 ps at the top's registers, flat (goal 445 to 455 ps) | own check |
| Reset on the final netlists | `bank_we` and `bank_addr` known and low from A + 7, `cfg_in_ready` low from A + 3 | own check, RESET SIM PASS with `--early-ready --bank-drain` |
| Scan, SLVT share, GDS cells | chains shifted through; top 3.0% SLVT; 132 kit cells as in the kit | own checks, PASS |
| Changed cells | 1,619 added, 1,669 removed, 32 resized, 0 moved, 6,598 nets routed again | sign-off's frozen check, PASS |
| Power at the workload, TT | 114.1 mW for the block (113.98 mW in release 1.6), the top's own cells 17.005 mW | sign-off, PASS |
| Static IR drop of the top | 1.181% (limit 1.6%) | sign-off, PASS |
| IR drop of each placement | worst 1.797% (2.246% at 1.25 times), tile 5 on VSS | own check, IR PLACEMENTS PASS |
| DRC, LVS, routing, equivalence | pass | sign-off |

The picture of the new cells is in the record. `make signoff-reset` builds and signs off this top with the chain below it, and `make handoff-1062 FINAL_TOP=build/xbar_top_reset HANDOFF=build/handoff/1.6.1` writes its hand-off views. Its views have been written from run top-reset-9 and their pins agree (HANDOFF CHECK PASS).

Release 1.6 (commit f3ec96b) builds the clock trees of both levels again for power on the final databases of release 1.5, and no register, clock gate, logic cell or spare moves ([Waiheke-XBAR specification](doc/specification.rst), section Clock trees of release 1.6). From a clean checkout, `make signoff` gave **SIGNOFF PASS** for the tile (`xbar_tile-clock`) and the top (`xbar_top-clock`), as does `signoff run --release`, and every own check and the hand-off pin check passed. [Releases](doc/releases.rst) describes each release.

Release 1.6 meets the power aim of 121.8 mW, which release 1.5 missed at 127.4 mW, with LVT leaves of up to 30 flops in the tile's tree and LVT leaves under SLVT branches in the top region. Each tile gives back 1.51 mW and the top's own cells 1.38 mW. Timing, slew and capacitance, DRC, LVS, IR, scan, reset and the hand-off views pass. These items remain open:

- Release 1.6 keeps the reset defect that release 1.6.1 mends.
- `signoff/pending` holds one row, the power goal of release 1.5's top (`xbar_top-power`, 127.4 mW), which release 1.6 meets. Release 1.5 stays SIGNOFF OPEN on it.
- The clock reference, 445.4 ps at SS, is within its goal of 445 to 455 ps by 0.4 ps. Keep-outs around the trunk's vias in the last repair round took 2.8 ps from it in development runs, so the round's routing is held to the form of run top-clock-10.
- The router does not keep the corner spacing against held wiring. Keep-outs cover the trunk's vias on M4 and M5 where their room is free, and sign-off's routing check covers the 90 held vias whose room holds another wire.
- The tile's hold buffers doubled (1,165 against 542, 0.126 mW a tile).
- The tile's smaller drives (0.22 mW a tile by the plan) and smaller or higher-threshold masters for the top's 165 SDFHx2_SL flops were not tried.
- Sign-off's DRC deck checks 134 of the top die's 666 windows of about 10 um (53 of the 54 east of x = 673.3 um, which hold nearly all of the top region, and 81 of the other 612, runs top-metal-3, top-power-3 and top-power-5). Its routing check finds no violation over the whole die. The metal and power stages' own check lists 116 markers of the base, all in the top of release 1.2 already, on the edges of its 3.99 um tiles and on no net of a change ([Metal change of release 1.4](runs/metal_change.rst), section Markers of the base).

### 1.2 GHz grade (release 1.7)

Release 1.7 builds the block at 833 ps as the levels `xbar_tile_1200` and `xbar_top_1200`. Its work is paused and it is not signed off. It is built from the RTL of release 1.4, so it still has the reset defect that release 1.6.1 mends, and it takes the repaired sources when its work resumes. `make signoff` no longer builds it, and `make signoff-grade-1200` builds and signs off the grade alone. The plan is in the specification, section 1.2 GHz speed grade, its review in the design review (findings G1 to G12), and the runs in the record [1.2 GHz speed grade](runs/grade_1200.rst).

The grade's tile gives **SIGNOFF PASS** (run tile-1200-7): setup +14.8 ps at 833 ps, hold +7.9 ps, 13.918 mW against its goal of 14.2 mW, and a static drop of 0.656%. The grade's top has been routed with no violation (run top-1200-6). The control bus reaches tile 0 with over 150 ps to spare, and the clock reference is 452.2 ps at SS. These items are open:

- After the top's repair round, two response registers miss setup from `cfg_out_ready` by up to 9.6 ps, and six request registers miss hold from `cfg_in_valid` and `cfg_in_data` by up to 13.4 ps at FF.
- The clock reference at FF is 320.0 ps, 1.8 ps over its goal of 313.2 ps within 5 ps.
- The repair round of run top-1200-6 crashed in its last report after writing its database, so the top's final stage, spares, sign-off, own checks and hand-off views of the grade were not run.
- The tile has 1,408 hold cells, 380 of them behind `rx_data`, and a minimum input delay of 10 ps there was not tried.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout and GNU patch, with the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`.

## Use

The test command, which CI runs, is

    make ci

It runs sign-off's lock, design, bench, coverage and mutant checks at both levels and on the patched copies of release 1.2 (`xbar_top-eco`) and release 1.6.1 (`xbar_top-reset`), the lock, design and bench checks on that of release 1.4 (`xbar_top-metal`), and validates the configurations of releases 1.3.1 to 1.6.1. It takes the tile through placement, holds it to the floorplan and scan targets, and runs sign-off's early check on the placed tile and the synthesized top. For the 1.2 GHz grade it runs the lock and design checks, takes the tile through placement with the floorplan check, and runs the early check on the placed tile and the synthesized top. `scripts/grade_sources.py` reports whether the grade's RTL, bench and model equal those of release 1.4. If they do, the grade's bench is that of `xbar_top-metal` and `xbar_tile` and is not run again, and where they differ CI runs it. `make check-grade-sources-cases` shows the script telling a differing source apart.

`make` builds both levels through placement, and a stage reruns when the content of its inputs changes. The 1.2 GHz grade's stages are `synth-tile-1200`, `place-tile-1200`, `cts-tile-1200`, `route-tile-1200`, `final-tile-1200`, `views-tile-1200`, `gds-tile-1200`, `synth-top-1200`, `place-top-1200`, `cts-top-1200`, `route-top-1200` and `final-top-1200`, and its spare stages `final-tile-1200-spare`, `views-tile-1200-spare`, `gds-tile-1200-spare`, `final-top-1200-spare` and `gds-top-1200-spare`. `make grade-probe` times the final layouts of release 1.6 at 833 ps, as the record of the 1.2 GHz grade describes.

`make signoff` builds the 1.0625 GHz grade under `make -j2` (`build-1062`): release 1.1 to GDS and each later release on the one before it (`final-eco gds-eco`, `final-tile-spare views-tile-spare gds-tile-spare final-top-spare gds-top-spare`, `final-metal gds-metal check-gds-layers`, `final-tile-power views-tile-power gds-tile-power final-top-power gds-top-power`, `final-tile-clock views-tile-clock gds-tile-clock final-top-clock gds-top-clock`), and checks that the top's GDS holds each kit cell once (`check-gds-cells`). It then writes the digests (`digests`), runs `signoff run --record` on the tile and the top of release 1.6, and runs the project's own checks on that top with its tiles (`signoff-1062` with `own-checks`), the reset simulation among them with the rule of release 1.4. `make signoff-reset` builds the same chain and then the top of release 1.6.1 on it (`final-top-reset gds-top-reset`), checks its GDS cells, writes the digests with its own, runs `signoff run --record` on release 1.6's tile, whose run the top's levels check needs, and then on that top, and runs the own checks on that top with the tiles of release 1.6, the reset simulation with the rules of releases 1.4 and 1.6.1. `make commit-reset-digest` copies the new top's digest to `release/digests/`. `make signoff-grade-1200` builds the 1.2 GHz grade's levels from synthesis through their spare stages to GDS (`build-1200`) and runs `signoff-1200` with `own-checks-1200`. Sign-off's rebuilt check fails when a rebuilt netlist or DEF differs from its digest in `release/digests/`, and `make commit-digests` copies fresh ones there after an intended change.

`make handoff` writes the views of both levels of each grade (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of each mode, pin order), those of release 1.6 into `build/handoff/` and those of the 1.2 GHz grade, under the same module names, into `build/handoff/1200/`, and checks their pins (`handoff-1062`, `handoff-1200`). It starts no flow stage, so the final stages must be built first. `make clock-tables` writes the clock power by tree level of releases 1.5 and 1.6, `make pictures` the layout pictures and `make spare-maps` the spare-cell maps. `make metal-bench` and `make metal-faults` run the bench of release 1.4 and its planted faults on the patched sources, and `make reset-bench`, `reset-faults`, `check-reset-bank` and `check-reset-bank-cases` do the same for release 1.6.1, with its reset simulation on the repaired RTL and three faults that must fail it. `make check-reset-cases`, `check-gds-layers-cases`, `check-metal-patch-cases` and `check-gds-cells-cases` show the reset simulation failing on release 1.3.1, the GDS layer check on the spare stage's GDS, the proof rejecting every form that the patch search proposes without its bias, and the GDS cell check on the old stream of release 1.4. `make patch-metal` finds a metal patch on the spares from two syntheses and the routed level (`scripts/metal_patch.py`), and `scripts/nearest_spare.py DEF FUNCTION X Y` lists the nearest unused spares of a function to a point of a level, for a metal-only fix.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, verification, integration notes, design review and releases (reStructuredText), spare-cell maps in `doc/spares/` |
| `rtl/` | SystemVerilog of both levels, one module per file, listed in `rtl/files.f` (release 1.1) |
| `eco/` | patches of the RTL, model and testbench for release 1.2, applied to a copy in `build/eco`, in `eco/metal` those of release 1.4, applied after them in `build/metal`, and in `eco/reset` those of release 1.6.1, applied after both in `build/reset` |
| `release/` | digests of the final netlist and DEF of every released level |
| `model/`, `tb/` | cycle-level reference model and the self-checking testbench |
| `constraints/` | SDC by level and mode (func, shift), those of the 1.2 GHz levels under their names |
| `flow/` | Tcl flow on Yosys and OpenROAD, shared steps in `flow/lib`, and setup, floorplan, clock, routing, ECO, spare-cell and metal-change files per block, the 1.2 GHz levels included |
| `checks/` | own checks (four-state reset simulation, scan shift, SLVT share, flat timing, IR of each placement) |
| `signoff/` | sign-off configuration of each level and the list of open items |
| `runs/` | table of runs and a record of each run that decided something |

# Waiheke-XBAR

Waiheke-XBAR is the 32-port shared-buffer write crossbar of one pipe of a 12.8 Tb/s switch ASIC. Every cycle each port may deliver one 64-bit word of a 256-byte cell, and the block writes each cell as 32 words, one to each of 32 buffer banks, at the address that the queue manager gave with it. In slot phase t, port p writes bank (p + t) mod 32, so at full load every bank is written in every cycle. It is built in ASAP7 as eight byte-lane tiles (`xbar_tile`) in one row and a top level (`xbar_top`) that holds the per-port control, the bank addresses, cell-done reporting and configuration. The block is built at two speed grades, 1.0625 GHz and 1.2 GHz, from one floorplan and one clock plan.

![Routed top of release 1.6.1](doc/images/xbar_top.png)

The routed top of release 1.6.1 (run top-reset-9), 732.672 x 87.480 um, with the eight tiles in one row and the top region at the east end.

## Targets and results

The 1.0625 GHz figures come from the sign-off runs of release 1.6.2 (tile-clock-7 and top-reset-11, with the own checks on the same build) or from the run that the row names ([Runs](runs/index.rst)). Apart from the top's static drop on VDD they equal those of release 1.6.1's release run (tile-clock-6 and top-reset-10).

| Target | Limit | 1.0625 GHz (release 1.6.2) | 1.2 GHz (release 1.7) | Run |
|---|---|---|---|---|
| Clock | 941 ps (833 ps at 1.2 GHz) at SS, 0.63 V, 100 C, uncertainty 30 ps setup, 10 ps hold | tile: setup +6.3 ps, hold +7.0 ps | tile: setup +14.8 ps, hold +7.9 ps (tile-1200-7) | tile-clock-7 |
| | | top: setup +13.3 ps at SS, hold +8.0 ps at FF | top: not signed off, setup -3.6 ps and hold -15.7 ps at FF in the flow after its repair round (top-1200-6) | top-reset-11 |
| Port budgets | 376, 425, 470, 500 ps | in the SDC, from the mean clock arrival | in the SDC, with the tile's control bus at 50 to 650 ps | early check, ci |
| Setup and hold, flat | margins of +3.0 ps and +5.0 ps | setup +13.3 ps at SS, hold +7.7 ps at FF in func and shift | not run | top-reset-11, flat timing |
| Insertion and skew, flat | 600 ps, 100 ps | 503.5 ps and 35.3 ps at SS func, 543.2 ps at SS shift | not run | top-reset-11, flat timing |
| Clock reference at SS | 450 ps within 5 ps | 445.6 ps, mean at the top's registers | 452.2 ps in the flow (top-1200-6), goal 445 to 455 ps | top-reset-11, sign-off |
| bank_write_pct at full load | 100 | 100.0 | 100.0 with the RTL and bench of release 1.4 | bench run workload |
| First word to its bank | within 6 cycles of the start decision | 5 cycles, asserted in every run | as 1.0625 GHz, with the RTL of release 1.4 | bench |
| Cells (estimate) | tile 21,500, top 12,500 | tile 15,832 at D = 11, top 20,540 from the RTL of release 1.6.1 (20,565 in release 1.1) | tile 15,832, top 20,539 at 833 ps | first synthesis, top-reset-11 |
| Tile static IR drop | 0.8% | 0.532% VDD, 0.616% VSS, fed at the 77 M7 cuts of each net | 0.656% (tile-1200-7) | tile-clock-7 |
| Top static IR drop | 1.6% | 1.205% VDD, 1.181% VSS (1.141% VDD in release 1.6.1) | not run | top-reset-11 |
| IR drop of each placement | 2.4% at the workload's power (3% at 1.25 times) | worst 1.797% (2.247% at 1.25 times), tile 5 on VSS | not run | top-reset-11, own check |
| Power at the workload, TT | 121.8 mW, 5% under release 1.4's 128.2 mW (135.0 mW at 1.2 GHz) | 114.10 mW, tiles 97.10 mW (12.137 mW each), 127.42 mW in release 1.5, **aim met** | tile 13.918 mW against 14.2 mW (tile-1200-7), block not run | top-reset-11, tile-clock-7 |
| SLVT share | 28% a level | top 3.0%, tile 0.0% | tile 138 cells, 0.8%, own check not run | top-reset-11, own check |
| Tile utilization | 52% | 50.8% at floorplan, 51.2% placed, 73.44 um square | 50.8% at floorplan, 51.2% placed (tile-1200-7) | tile-5 |
| Scan | 4 chains a level, at most 1,200 flops | 36 chains of 1,107 to 1,115 flops, shifted through on the final netlists, spare flops on no chain | not run | top-reset-11, own check |
| Reset on the final netlists | no unknown control output, `cfg_in_ready` low from A + 3, and from release 1.6.1 `bank_we` and `bank_addr` known and low from A + 7 | RESET SIM PASS with `--early-ready --bank-drain` | not run | top-reset-11, own check |
| Hand-off views | pins of LEF, netlist, Liberty and pin order agree | HANDOFF CHECK PASS, 592 and 5,457 pins | not run | top-reset-11, `make handoff-1062` |
| Top GDS | each kit cell once | GDS CELLS PASS, 132 kit cells as in the kit | not run | top-reset-11, `make check-gds-cells` |
| Metal rules over the whole die | no M4 to M7 bend, M1 to M3 gaps at wire ends of the kit | METAL RULES PASS on release 1.6's tile and release 1.6.2's top; the rebuilt tops of releases 1.1 to 1.6 have **12 bends** each, at tile 5's east edge | not run | metal-rules-2, own check |
| Outline | about 9 to 1 | 732.672 x 87.480 um, 8.4 to 1 | as 1.0625 GHz | top-metal-3 |
| Channels between tiles | at most 12 um | 10.368 um | as 1.0625 GHz | top-metal-3 |

## State of the releases

### 1.0625 GHz grade (release 1.6.2)

Release 1.6.2 is the current release of this grade. It is release 1.6.1 with the top's 96 M4 rail straps drawn again at 0.024 um. The top's GDS of every release from 1.1 to 1.6.1 breaks the kit's rule that M4 may not bend (M4.AUX.3) on the east edge of tile 5, where the M4 pad of a grid via reaches 6 nm past the end of an M4 rail strap, and the rebuilt tops of releases 1.1 to 1.6 show 12 such places each over the whole die. The straps' old width of 0.048 um is also an even multiple of the M4 width, which the kit forbids. A last stage on release 1.6.1's routed top draws the straps again and extends them over the via pads at their ends ([Rail straps of release 1.6.2](runs/rail_straps.rst)). No cell or signal wire changes, and the netlist is release 1.6.1's.

Release 1.6.1 mends a reset defect of releases 1.1 to 1.6, in which a reset in traffic cleared the address rotator's output register at A + 4, so a cell whose `done_valid` came 1 to 3 cycles after `rst_n` was first sampled low lost its last bank writes although it was reported good. The RTL, model and bench changes are patches in `eco/reset` ([Interface](doc/interface.rst), section Reset). The bench run `reset_done` fails on release 1.4's RTL, every run passes on the repaired copy, and each of the nine planted faults fails the bench. Its top is a functional ECO on release 1.6's final top, and no cell of the base moves. It adds 1,514 cells for 933 registers and removes the 1,669 cells of the old cones, buffers the patched nets (76 buffers), and closes timing in two repair rounds (29 buffers) and two threshold swaps of the same footprint ([Reset repair of release 1.6.1](runs/reset_repair.rst)). Release 1.6 built the clock trees of both levels again for power and meets the power aim, which release 1.5 missed ([Releases](doc/releases.rst)).

The chain was rebuilt from committed files up to release 1.6.2, and every level equals its committed digest in `release/digests/`. Sign-off gave **SIGNOFF PASS** for release 1.6's tile (`xbar_tile-clock`, run tile-clock-7) and release 1.6.2's top (`xbar_top-reset`, run top-reset-11), and `--only drc --seed 23`, whose windows hold tile 5's east edge, passed on the new top (run top-reset-drc23-1). Every own check passed on that top with its tiles, the whole-die metal rules included, and the hand-off views passed their pin check. The narrower straps raise the top's worst static drop on VDD from 1.141% to 1.205%, within the limit of 1.6%, and every other figure equals release 1.6.1's. A release run from a clean checkout of commit 0aded26 (`make -j2 signoff SIGNOFF_JOBS=14`, run release-1062-1) ended with rc 0 in 5 h 18 min. Every level equals its committed digest, **SIGNOFF PASS** at both levels with the figures of tile-clock-7 and top-reset-11, and every own check passed. **No `signoff run --release` was made for release 1.6.2**, because the `tool:` row `xbar_*:drc` of `signoff/pending` is open for its levels, and the release bars allow no open row. Release 1.6.1 had both, from commit 06124c6 (runs tile-clock-6 and top-reset-10), with SIGNOFF PASS at both levels.

These items remain open:

- `signoff/pending` holds the power goal of release 1.5's top (`xbar_top-power`, 127.4 mW), on which release 1.5 stays SIGNOFF OPEN, and the `tool:` row on sign-off's DRC deck named below.
- The clock reference, 445.6 ps at SS, is within its goal of 445 to 455 ps by 0.6 ps. Keep-outs around the trunk's vias in the last repair round took 2.8 ps from it in development runs of release 1.6, so that round's routing is held to the form of run top-clock-10.
- The router does not keep the corner spacing against held wiring. Keep-outs cover the trunk's vias on M4 and M5 where their room is free, and sign-off's routing check covers the 90 held vias whose room holds another wire.
- The reset ECO's patch stage runs again in a new process for each DRT-1231 stop of the router. The two pins found so far are listed in `flow/xbar_top/reset_released_pins.txt`, and a change of the stage's inputs may find others, at about 20 minutes each.
- The patch stage's electrical repair missed two read nets of the start control by 11 ps of slew at SS, and the threshold swaps that fixed them put one logic cell on SLVT.
- The tile's hold buffers doubled in release 1.6 (1,165 against 542, 0.126 mW a tile).
- The tile's smaller drives (0.22 mW a tile by the plan) and smaller or higher-threshold masters for the top's 165 SDFHx2_SL flops were not tried.
- No `signoff run --release` on the levels of release 1.6.2 has been made, because the `tool:` row `xbar_*:drc` of `signoff/pending` is open for them, and the release bars allow no open row.
- The tops of releases 1.1 to 1.6.1 and of the 1.2 GHz grade keep the 0.048 um straps. The rebuilt tops of releases 1.1 to 1.6 have 12 bends each, and those of release 1.6.1 and the grade were not measured.
- `make check-metal-rules` measures the kit's bend rule on M4 to M7, the M2 and M3 gap rules at wire ends (S.1 to S.5) and M1's S.1 and S.3 over each whole die, standing in for sign-off's DRC, whose deck reads a fifth of a large die and reports no such gap (`signoff/pending`, a row marked `tool:`, which sign-off 1.6d still needs). It leaves out M1's S.2, S.4 and S.5, which the kit's cells and the vias onto their pins break in stock blocks too and sign-off does not judge, corner gaps (S.6) and the deck's other rules outside sign-off's windows. `make m1-gap-sort` sorts those three M1 rules' gaps by the cells on their two sides. On release 1.1's levels and the delivered ones (runs m1-sort-1 and m1-sort-2) every marker touches the M1 of a kit cell, either inside the cell or against a via pad of the router on a pin.
- Sign-off's DRC deck checks 134 of the top die's 666 windows of about 10 um (53 of the 54 east of x = 673.3 um, which hold nearly all of the top region, and 81 of the other 612, the same windows in every run of the top since release 1.4). Its routing check finds no violation over the whole die. The metal and power stages' own check lists 116 markers of the base, all in the top of release 1.2 already, on the edges of its 3.99 um tiles and on no net of a change ([Metal change of release 1.4](runs/metal_change.rst), section Markers of the base).

### 1.2 GHz grade (release 1.7)

Release 1.7 builds the block at 833 ps as the levels `xbar_tile_1200` and `xbar_top_1200`. Its work is paused and it is not signed off. It is built from the RTL of release 1.4, so it still has the reset defect that release 1.6.1 mends, and it takes the repaired sources when its work resumes. `make signoff` no longer builds it, and `make signoff-grade-1200` builds and signs off the grade alone. The plan is in the specification, section 1.2 GHz speed grade, its review in the design review (findings G1 to G12), and the runs in the record [1.2 GHz speed grade](runs/grade_1200.rst).

The grade's tile gives **SIGNOFF PASS** (run tile-1200-7): setup +14.8 ps at 833 ps, hold +7.9 ps, 13.918 mW against its goal of 14.2 mW, and a static drop of 0.656%. The grade's top has been routed with no violation (run top-1200-6). The control bus reaches tile 0 with over 150 ps to spare, and the clock reference is 452.2 ps at SS. These items are open:

- After the top's repair round, two response registers miss setup from `cfg_out_ready` by up to 9.6 ps, and six request registers miss hold from `cfg_in_valid` and `cfg_in_data` by up to 13.4 ps at FF.
- The clock reference at FF is 320.0 ps, 1.8 ps over its goal of 313.2 ps within 5 ps.
- The repair round of run top-1200-6 crashed in its last report after writing its database, so the top's final stage, spares, sign-off, own checks and hand-off views of the grade were not run.
- The tile has 1,408 hold cells, 380 of them behind `rx_data`, and a minimum input delay of 10 ps there was not tried.
- Its top is laid out from the same floorplan, so it keeps the 0.048 um M4 rail straps, and the metal rules check was not run on it.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout and GNU patch, with the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`.

## Use

The test command, which CI runs, is

    make ci

It runs sign-off's lock, design, bench, coverage and mutant checks at both levels and on the patched copies of release 1.2 (`xbar_top-eco`) and release 1.6.1 (`xbar_top-reset`), the lock, design and bench checks on that of release 1.4 (`xbar_top-metal`), and validates the configurations of releases 1.3.1 to 1.6.1. It takes the tile through placement, holds it to the floorplan and scan targets, and runs sign-off's early check on the placed tile and the synthesized top. For the 1.2 GHz grade it runs the lock and design checks, takes the tile through placement with the floorplan check, and runs the early check on the placed tile and the synthesized top. `scripts/grade_sources.py` reports whether the grade's RTL, bench and model equal those of release 1.4. If they do, the grade's bench is that of `xbar_top-metal` and `xbar_tile` and is not run again, and where they differ CI runs it. `make check-grade-sources-cases` shows the script telling a differing source apart.

`make` builds both levels through placement, and a stage reruns when the content of its inputs changes. The 1.2 GHz grade's stages are `synth-tile-1200`, `place-tile-1200`, `cts-tile-1200`, `route-tile-1200`, `final-tile-1200`, `views-tile-1200`, `gds-tile-1200`, `synth-top-1200`, `place-top-1200`, `cts-top-1200`, `route-top-1200` and `final-top-1200`, and its spare stages `final-tile-1200-spare`, `views-tile-1200-spare`, `gds-tile-1200-spare`, `final-top-1200-spare` and `gds-top-1200-spare`. `make grade-probe` times the final layouts of release 1.6 at 833 ps, as the record of the 1.2 GHz grade describes.

`make signoff` builds the delivered release under `make -j2` (`build-1062`): release 1.1 to GDS and each later release on the one before it (`final-eco gds-eco`, `final-tile-spare views-tile-spare gds-tile-spare final-top-spare gds-top-spare`, `final-metal gds-metal check-gds-layers`, `final-tile-power views-tile-power gds-tile-power final-top-power gds-top-power`, `final-tile-clock views-tile-clock gds-tile-clock final-top-clock gds-top-clock`, `final-top-reset gds-top-reset`), and checks that the final top's GDS holds each kit cell once (`check-gds-cells`). It then writes the digests (`digests`), runs `signoff run --record` on release 1.6's tile and then on the top of `build/xbar_top_reset`, which from this commit is release 1.6.2's, whose levels check needs the tile's run, and runs the project's own checks on that top with its tiles (`signoff-1062` with `own-checks`), the reset simulation with the rules of releases 1.4 and 1.6.1 and the metal rules over both whole dies. `final-top-reset` ends with the threshold swaps of release 1.6.1 (`5_swaps`) and the rail straps of release 1.6.2 (`5_eco`). The sign-off configurations of earlier levels, such as `signoff/xbar_top_clock.toml` of release 1.6's top, stay in `signoff/`, and each runs at the commit that the releases table gives for its release. `make signoff-grade-1200` builds the 1.2 GHz grade's levels from synthesis through their spare stages to GDS (`build-1200`) and runs `signoff-1200` with `own-checks-1200`. Sign-off's rebuilt check fails when a rebuilt netlist or DEF differs from its digest in `release/digests/`, and `make commit-digests` copies fresh ones there after an intended change.

`make handoff` writes the views of both levels of each grade (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of each mode, pin order), those of the delivered levels (release 1.6's tile and the top of `build/xbar_top_reset`, release 1.6.2's from this commit) into `build/handoff/` and those of the 1.2 GHz grade, under the same module names, into `build/handoff/1200/`, and checks their pins (`handoff-1062`, `handoff-1200`). It starts no flow stage, so the final stages must be built first. `make m1-gap-sort` measures M1's gap rules S.2, S.4 and S.5 on the delivered levels, or on the levels that `GAP_SORT_TILE` and `GAP_SORT_TOP` name, and sorts each gap by the cells on its two sides. `make clock-tables` writes the clock power by tree level of releases 1.5 and 1.6, `make pictures` the layout pictures and `make spare-maps` the spare-cell maps. `make metal-bench` and `make metal-faults` run the bench of release 1.4 and its planted faults on the patched sources, and `make reset-bench`, `reset-faults`, `check-reset-bank` and `check-reset-bank-cases` do the same for release 1.6.1, with its reset simulation on the repaired RTL and three faults that must fail it. `make check-metal-rules-cases` shows the metal rules check failing on a drawn bend and on drawn gaps at wire ends and passing on a clean case. `make check-reset-cases`, `check-gds-layers-cases`, `check-metal-patch-cases` and `check-gds-cells-cases` show the reset simulation failing on release 1.3.1, the GDS layer check on the spare stage's GDS, the proof rejecting every form that the patch search proposes without its bias, and the GDS cell check on the old stream of release 1.4. `make patch-metal` finds a metal patch on the spares from two syntheses and the routed level (`scripts/metal_patch.py`), and `scripts/nearest_spare.py DEF FUNCTION X Y` lists the nearest unused spares of a function to a point of a level, for a metal-only fix.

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
| `checks/` | own checks (four-state reset simulation, scan shift, SLVT share, flat timing, IR of each placement, metal rules over the whole die) |
| `signoff/` | sign-off configuration of each level and the list of open items |
| `runs/` | table of runs and a record of each run that decided something |

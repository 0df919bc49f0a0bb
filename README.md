# Waiheke-XBAR

Waiheke-XBAR is the 32-port shared-buffer write crossbar of one pipe of a 12.8 Tb/s switch ASIC. Every cycle each port may deliver one 64-bit word of a 256-byte cell, and the block writes each cell as 32 words, one to each of 32 buffer banks, at the address that the queue manager gave with it. In slot phase t, port p writes bank (p + t) mod 32, so at full load every bank is written in every cycle. It is built in ASAP7 at 1.0625 GHz as eight byte-lane tiles (`xbar_tile`) in one row and a top level (`xbar_top`) that holds the per-port control, the bank addresses, cell-done reporting and configuration.

![Routed top](doc/images/xbar_top.png)

The routed top of release 1.1 (run top-16), 732.672 x 87.480 um: eight tiles as abstracts (their M6 supply pins), the M7 straps, the spine along the south edge and the top region at the east end (M8 and M9 hidden).

![Routed tile](doc/images/xbar_tile.png)

The routed tile of release 1.1 (run tile-8), 73.44 um square, drawn by `scripts/layout_picture.py` from its DEF (M3 to M6 and the straps; cells, implants and rails hidden).

## Release 1.1

Release 1.1 is commit 3c9f9d0. From a clean checkout of it, `make signoff` rebuilt both levels from synthesis to GDS and gave **SIGNOFF PASS** for `xbar_tile` (run tile-8) and for `xbar_top` (run top-16), and every one of the project's own checks passed, flat timing among them. `signoff run --release` then passed both levels as well, and `make handoff` wrote the views and found their pins in agreement. `signoff/pending` is empty. The release record is `runs/back_end_7.rst`. The RTL is frozen, and the outline is fixed at 732.672 x 87.480 um (64,094 um2). Every figure below comes from the release run.

Release 1.1 differs from release 1.0 (commit 1d8ced5) in two places. The tile's timing views now carry the 5% derates in their input checks, which `write_timing_model` leaves out, and the ECO keeps the clock trunk of the detailed-routing stage instead of routing it again.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock | 941 ps at SS, 0.63 V, 100 C | tile: setup +14.2 ps, hold +5.4 ps | tile-8 |
| | | top: setup +9.2 ps at SS, hold +7.9 ps at FF | top-16 |
| Setup and hold uncertainty | 30 ps, 10 ps | in the SDC of both modes | constraints/ |
| Port budgets | 376, 425, 470, 500 ps | in the SDC, from the mean clock arrival | early check, ci |
| bank_write_pct at full load | 100 | 100.0 | bench run workload |
| First word to its bank | within 6 cycles of the start decision | 5 cycles, asserted in every run | bench |
| Tile size (estimate) | 21,500 cells | 15,832 cells at D = 11 | first synthesis |
| Top size (estimate) | 12,500 cells | 20,565 cells | top-16 |
| Scan | 4 chains a level, at most 1,200 flops | 36 chains of 1,107 to 1,115 flops, shifted through on the final netlists | top-16, tile-8 |
| Tile utilization | 52% | 50.8% at floorplan, 51.2% placed, 73.44 um square | tile-5 |
| Channels between tiles | at most 12 um | 10.368 um | top-16 |
| Outline | about 9 to 1 | 732.672 x 87.480 um, 8.4 to 1 | top-16 |
| Tile static IR drop | 0.8% | 0.726% VDD, 0.681% VSS, fed at the 77 M7 cuts of each net | tile-8 |
| Top static IR drop | 1.6% | 1.337% VDD, 1.335% VSS | top-16 |
| IR drop of each placement | 2.4% at the workload's power (3% at 1.25 times) | worst 2.017% (2.521% at 1.25 times), tile 5 on VSS | top-16, tile-8, own check |
| Power at the workload | | 128.2 mW at TT, of which the tiles 109.9 mW | top-16 |
| Insertion and skew, flat | 600 ps, 100 ps | 498.9 ps and 48.7 ps at SS func, 551.2 ps at SS shift | top-16, flat timing |
| Setup and hold, flat | 0 ps | setup +3.1 ps at SS, hold +6.3 ps at FF | top-16, flat timing |
| Clock reference at SS | target 450 ps | 446.4 ps, mean at the top's registers | top-16, sign-off |
| SLVT share | 28% a level | top 4.8%, tile 1.3% | top-16, tile-8 |
| Reset on the final netlists | no unknown control output | RESET SIM PASS | top-16 |
| Hand-off views | pins of LEF, netlist, Liberty and pin order agree | HANDOFF CHECK PASS, 592 and 5,457 pins | top-16, tile-8 |

### Closed

- Flat timing: the tile's views held its input checks at nominal delay, so the top saw 6.4 ps more hold at a tile's pin than flat timing did. With the derates in the views, flat hold went from -0.3 ps (release 1.0) to +6.3 ps.
- Clock reference: the ECO holds the trunk of the detailed-routing stage while it routes the nets that it changes, and the mean arrival at the top's registers went from 471.5 ps to 446.4 ps at SS.
- Routing of the top: the clock trunk stands in one row south of the spine's M6 rails, and the ECO's router sees the trunk at its real widths, so the M6 spacing faults of runs top-7 to top-12 stay gone.
- Shift-mode insertion (551.2 ps against 600 ps), slew and capacitance, DRC, LVS, IR of the top, the tile and every placement, scan, reset and the hand-off views.

### Open

Nothing stands in `signoff/pending`. The mean clock arrival over every register of the block, the tiles' included, lies 11.2 ps before the mean over the top's own registers at FF (304.7 ps in flat timing against 315.9 ps in sign-off, both midway between early and late). The ECO covers that for input hold with a fixed lead of 15 ps on the reference that sign-off uses, and `doc/integration.rst` gives both figures to chip integration.

Run names refer to `runs/index.rst`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review (reStructuredText) |
| `rtl/` | SystemVerilog of both levels, one module per file, listed in `rtl/files.f` |
| `model/`, `tb/` | cycle-level reference model and the self-checking testbench |
| `constraints/` | SDC by level and mode (func, shift) |
| `flow/` | Tcl flow on Yosys and OpenROAD: shared steps in `flow/lib`, setup, floorplan, clock, routing and ECO files per block |
| `checks/` | the project's own checks: four-state reset simulation, scan shift, SLVT share, flat timing, IR of each placement |
| `signoff/` | sign-off configuration of each level and the list of open items |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog and KLayout, with the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`.

## Use

The test command, which CI runs, is

    make ci

It runs sign-off's lock, design, bench, coverage and mutant checks at both levels, takes the tile through placement and holds it to the floorplan and scan targets, and runs sign-off's early constraint check on the placed tile and the synthesized top. `make` builds both levels through placement, and each stage reruns when the content of its inputs changes.

`make signoff` rebuilds both levels to GDS from the committed files, runs `signoff run` on the tile and then the top, and then the project's own checks (`make own-checks`: reset simulation, scan shift, SLVT share, flat timing and the IR figure of each placement). `make pictures` redraws the layout pictures. `make handoff` writes the hand-off views of both levels (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of each mode and the pin order) from their final databases into `build/handoff/` and checks that their pins agree. It starts no flow stage, so the final stages must have been built first.

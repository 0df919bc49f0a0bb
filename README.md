# Waiheke-XBAR

Waiheke-XBAR is the 32-port shared-buffer write crossbar of one pipe of a 12.8 Tb/s switch ASIC. Every cycle each port may deliver one 64-bit word of a 256-byte cell, and the block writes each cell as 32 words, one to each of 32 buffer banks, at the address that the queue manager gave with it. In slot phase t, port p writes bank (p + t) mod 32, so at full load every bank is written in every cycle. It is built in ASAP7 at 1.0625 GHz as eight byte-lane tiles (`xbar_tile`) in one row and a top level (`xbar_top`) that holds the per-port control, the bank addresses, cell-done reporting and configuration.

![Routed top](doc/images/xbar_top.png)

The routed top of release 1.0 (run top-13), 732.672 x 87.480 um: eight tiles as abstracts (their M6 supply pins), the M7 straps, the spine along the south edge and the top region at the east end (M8 and M9 hidden).

![Routed tile](doc/images/xbar_tile.png)

The routed tile of release 1.0 (run tile-7), 73.44 um square, drawn by `scripts/layout_picture.py` from its DEF (M3 to M6 and the straps; cells, implants and rails hidden).

## Release 1.0

Release 1.0 is commit 1d8ced5. From a clean checkout of it, `make signoff` rebuilt both levels from synthesis to GDS and gave **SIGNOFF PASS** for `xbar_tile` (run tile-7) and for `xbar_top` (run top-13), and `signoff run --release` passed both levels as well. The project's own checks pass except flat timing, which misses hold by 0.3 ps at FF on one path from `rx_data` into tile 3, so `make signoff` ends with an error and the block is not fully closed. The clock reference is 471.5 ps at SS against the specification's target of 450 ps. Both are listed in `signoff/pending`, and the release record is `runs/back_end_6.rst`. The RTL is frozen, and the outline is fixed at 732.672 x 87.480 um (64,094 um2). Every figure below comes from the release run.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock | 941 ps at SS, 0.63 V, 100 C | tile: setup +14.2 ps, hold +5.4 ps | tile-7 |
| | | top: setup +14.8 ps at SS, hold +8.1 ps at FF | top-13 |
| Setup and hold uncertainty | 30 ps, 10 ps | in the SDC of both modes | constraints/ |
| Port budgets | 376, 425, 470, 500 ps | in the SDC, from the mean clock arrival | early check, ci |
| bank_write_pct at full load | 100 | 100.0 | bench run workload |
| First word to its bank | within 6 cycles of the start decision | 5 cycles, asserted in every run | bench |
| Tile size (estimate) | 21,500 cells | 15,832 cells at D = 11 | first synthesis |
| Top size (estimate) | 12,500 cells | 20,565 cells | top-13 |
| Scan | 4 chains a level, at most 1,200 flops | 36 chains of 1,107 to 1,115 flops, shifted through on the final netlists | top-13, tile-7 |
| Tile utilization | 52% | 50.8% at floorplan, 51.2% placed, 73.44 um square | tile-5 |
| Channels between tiles | at most 12 um | 10.368 um | top-13 |
| Outline | about 9 to 1 | 732.672 x 87.480 um, 8.4 to 1 | top-13 |
| Tile static IR drop | 0.8% | 0.726% VDD, 0.681% VSS, fed at the 77 M7 cuts of each net | tile-7 |
| Top static IR drop | 1.6% | 1.337% VDD, 1.335% VSS | top-13 |
| IR drop of each placement | 2.4% at the workload's power (3% at 1.25 times) | worst 2.017% (2.521% at 1.25 times), tile 5 on VSS | top-13, tile-7, own check |
| Power at the workload | | 128.2 mW at TT, of which the tiles 109.9 mW | top-13 |
| Insertion and skew, flat | 600 ps, 100 ps | 526.4 ps and 50.1 ps at SS func, 570.8 ps at SS shift | top-13, flat timing |
| Hold, flat | 0 ps | -0.3 ps at FF on one path (open) | top-13, flat timing |
| Clock reference at SS | target 450 ps | 471.5 ps, mean at the top's registers (open; 448.4 ps in run top-12) | top-13, sign-off |
| SLVT share | 28% a level | top 4.8%, tile 1.3% | top-13, tile-7 |
| Reset on the final netlists | no unknown control output | RESET SIM PASS | top-13 |
| Hand-off views | pins of LEF, netlist, Liberty and pin order agree | HANDOFF CHECK PASS, 592 and 5,457 pins | top-13, tile-7 |

### Closed

- Routing of the top: the clock trunk stands in one row south of the spine's M6 rails, and the ECO routes the wide nets again with the nets that it changes, so the M6 spacing faults of runs top-7 to top-12 are gone.
- Shift-mode insertion (570.8 ps against 600 ps, 610.4 ps in run top-9), slew and capacitance, DRC, LVS, IR of the top, the tile and every placement, scan, reset and the hand-off views.

### Open

- Flat hold: -0.3 ps at FF on `rx_data[781]` into tile 3's lane register. The ECO's input-hold lead of 15 ps is a fixed figure, and the gap that it covers grew when the ECO routed the trunk again.
- Clock reference: 471.5 ps against 450 ps. The trunk as the detailed router laid it met the target (448.4 ps), and the ECO's second routing of the trunk put more of it on M4.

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

# Waiheke-XBAR

Waiheke-XBAR is the 32-port shared-buffer write crossbar of one pipe of a 12.8 Tb/s switch ASIC. Every cycle each port may deliver one 64-bit word of a 256-byte cell, and the block writes each cell as 32 words, one to each of 32 buffer banks, at the address that the queue manager gave with it. In slot phase t, port p writes bank (p + t) mod 32, so at full load every bank is written in every cycle. It is built in ASAP7 at 1.0625 GHz as eight byte-lane tiles (`xbar_tile`) in one row and a top level (`xbar_top`) that holds the per-port control, the bank addresses, cell-done reporting and configuration.

![Placed tile](doc/images/xbar_tile.png)

The placed tile of run tile-2, 71.3 um square, drawn by `scripts/layout_picture.py` from its DEF.

The design is **not signed off**. Both levels are synthesized and placed at full size and meet 941 ps at placement. A first back-end pass has taken the tile through routing and the top through global routing; the routed databases, the power analysis and the sign-off runs of both levels are the next work, and the open items are listed in `signoff/pending` and below.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock | 941 ps at SS, 0.63 V, 100 C | tile placed: +75.1 ps worst slack | tile-2, 5fce29b |
| | | top placed: +40.7 ps worst slack, control bus to tile 0 +40.7 ps | top-2, 2bc2bf4 |
| Setup and hold uncertainty | 30 ps, 10 ps | in the SDC of both modes | constraints/ |
| Port budgets | 376, 425, 470, 500 ps | in the SDC, from the mean clock arrival | early check, ci |
| bank_write_pct at full load | 100 | 100.0 | bench run workload |
| First word to its bank | within 6 cycles of the start decision | 5 cycles, asserted in every run | bench |
| Tile size (estimate) | 21,500 cells | 15,832 cells at D = 11 | first synthesis |
| Top size (estimate) | 12,500 cells | 20,573 cells | first synthesis |
| Scan | 4 chains a level, at most 1,200 flops | tile 1,107 and 1,108; top 1,114 and 1,115 | tile-2, top-2 |
| Tile utilization | 52% | 53.5% at floorplan, 54.0% placed | tile-2 |
| Channels between tiles | at most 12 um | 10 um | top-2 |
| Outline | about 9 to 1 | 716.688 x 85.320 um, 8.4 to 1 | top-2 |
| Insertion and skew | 600 ps, 100 ps | estimate at global route: 470.7 ps and 55.6 ps at SS, func | top-3, tile views after the tree |
| SLVT share | 28% a level | not measured yet | |
| Static IR drop | 3% at 1.25x peak power per placement | not measured yet | |

Run names refer to `runs/index.rst`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review (reStructuredText) |
| `rtl/` | SystemVerilog of both levels, one module per file, listed in `rtl/files.f` |
| `model/`, `tb/` | cycle-level reference model and the self-checking testbench |
| `constraints/` | SDC by level and mode (func, shift) |
| `flow/` | Tcl flow on Yosys and OpenROAD: shared steps in `flow/lib`, setup, floorplan, clock and ECO files per block |
| `checks/` | the project's own checks: four-state reset simulation, scan shift, SLVT share |
| `signoff/` | sign-off configuration of each level and the list of open items |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog and KLayout, with the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`.

## Use

The test command, which CI runs, is

    make ci

It runs sign-off's lock, design, bench and mutant checks at both levels, takes the tile through placement and holds it to the floorplan and scan targets, and runs sign-off's early constraint check on the placed tile and the synthesized top. `make` builds both levels through placement, and each stage reruns when the content of its inputs changes.

# Waiheke-XBAR

Waiheke-XBAR is the 32-port shared-buffer write crossbar of one pipe of a 12.8 Tb/s switch ASIC. Every cycle each port may deliver one 64-bit word of a 256-byte cell, and the block writes each cell as 32 words, one to each of 32 buffer banks, at the address that the queue manager gave with it. In slot phase t, port p writes bank (p + t) mod 32, so at full load every bank is written in every cycle. It is built in ASAP7 at 1.0625 GHz as eight byte-lane tiles (`xbar_tile`) in one row and a top level (`xbar_top`) that holds the per-port control, the bank addresses, cell-done reporting and configuration.

![Routed top](doc/images/xbar_top.png)

The routed top of run top-9, 732.672 x 87.480 um: eight tiles as abstracts (their M6 supply pins), the M7 straps, the spine along the south edge and the top region at the east end (M8 and M9 hidden).

![Routed tile](doc/images/xbar_tile.png)

The routed tile of run tile-5, 73.44 um square, drawn by `scripts/layout_picture.py` from its DEF (M3 to M6 and the straps; cells, implants and rails hidden).

The design is **not signed off**. The tile is signed off (`signoff run signoff/xbar_tile.toml` gives SIGNOFF PASS, run tile-6 and again with signoff 1.6d, fed at the top's M7 cuts). The top of run top-9 passes every sign-off check but routing, with setup +4.8 ps at SS, hold +5.1 ps at FF, no slew or capacitance miss, DRC, LVS, IR and clocks: four M6 spacing faults remain on one net, the wide segment of the `scan_clk` feed from its pin buffer. The project's flat timing fails on shift insertion alone (610.4 ps against 600 ps), and the clock reference is 478.3 ps against its target of 450 ps. All three come back to the clock trunk, most of which the router lays on M4 because the grid's M6 rails run over the trunk's row. They are listed in `signoff/pending` and in `runs/back_end_5.rst`. The RTL is frozen, and the outline is fixed at 732.672 x 87.480 um (64,094 um2). The figures below come from the commit that adds `runs/back_end_5.rst`.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock | 941 ps at SS, 0.63 V, 100 C | tile signed off: setup +14.2 ps, hold +5.4 ps | tile-5 |
| | | top after ECO, sign-off: setup +4.8 ps at SS, hold +5.1 ps at FF | top-9 |
| Setup and hold uncertainty | 30 ps, 10 ps | in the SDC of both modes | constraints/ |
| Port budgets | 376, 425, 470, 500 ps | in the SDC, from the mean clock arrival | early check, ci |
| bank_write_pct at full load | 100 | 100.0 | bench run workload |
| First word to its bank | within 6 cycles of the start decision | 5 cycles, asserted in every run | bench |
| Tile size (estimate) | 21,500 cells | 15,832 cells at D = 11 | first synthesis |
| Top size (estimate) | 12,500 cells | 20,573 cells | first synthesis |
| Scan | 4 chains a level, at most 1,200 flops | tile 1,107 and 1,108, shifted through on the final netlist | tile-5 |
| Tile utilization | 52% | 50.8% at floorplan, 51.2% placed, 73.44 um square | tile-5 |
| Channels between tiles | at most 12 um | 10.368 um | top-6 |
| Outline | about 9 to 1 | 732.672 x 87.480 um, 8.4 to 1 | top-6 |
| Tile static IR drop | 0.8% | 0.726% VDD, 0.681% VSS, fed at the 77 M7 cuts of each net | tile-6 |
| Tile power at the workload | | 13.74 mW | tile-5 |
| Top static IR drop | 1.6% | 1.336%, worst of both nets | top-9 |
| IR drop of each placement | 2.4% at the workload's power (3% at 1.25 times) | worst 2.017%, tile 5 on VSS | top-9, tile-6, own check |
| Insertion and skew, flat | 600 ps, 100 ps | 547.7 ps and 53.3 ps at SS func, 610.4 ps (open) and 53.3 ps at SS shift | top-9, flat timing |
| Clock reference at SS | target 450 ps | 478.3 ps, mean at the top's registers (open) | top-9, sign-off |
| SLVT share | 28% a level | top 4.8%, tile 1.3% | top-9, tile-5 |
| Scan shift and reset on the final netlists | every chain, no unknown control output | 36 chains pass, RESET SIM PASS | top-9 |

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

# FEALE-ITP

FEALE-ITP is the nested-walk instruction-translation prefetcher in each core of a virtualized server CPU. It watches the branch predictor's fetch addresses, predicts the pages that fetch is about to cross into, walks their two-dimensional (guest and host) translations through three walk caches and the L2, and keeps the results in a 16-entry prefetch TLB that the iTLB probes on a miss. The L2's 552-bit instruction-fill bus passes through it in two flop stages. It is one flat level, `itp`, in the ASAP7 kit at 850 MHz, with about 42,000 cells and seven SRAM macros.

![Placed design, cells coloured by unit](runs/002-placement.png)

## Targets and results

Figures come from commit 04131f7 (placement) and its run records in runs/. The design has not been routed yet, so it is **not signed off**.

| Target (the specification's) | Result | Where |
|---|---|---|
| Core clock 850 MHz at SS, 0.63 V, 100 C | placed WNS +64.2 ps in `func` with the 60 ps pre-CTS margin, ideal clocks | runs/002-placement.rst |
| APB clock 100 MHz, scan shift 100 MHz | placed WNS +475.9 ps in `shift` | runs/002-placement.rst |
| Uncertainty 35 ps setup, 8 ps hold | in constraints/ for both modes | `signoff run --early` |
| Port budgets (fetch, iTLB 530 ps; L2, redirect 650 ps; fill 590 ps; APB 4 ns) | in constraints/, counted from the mean clock arrival; early sdc check passes | `signoff run --early` |
| Starting utilization 53%, aspect 1.5 | 53.00%, 1.499 | runs/002-placement.rst |
| SLVT at most 35% of instances | 10.6% after placement | runs/002-placement.rst |
| Crossing rate 1,000 per mille | 1,000 | bench, `test=workload` |
| Lookup rate 1,000 per mille | 1,000 | bench, `test=workload` |
| Static IR drop at most 2% per rail | not measured yet | |
| Stage margins 30/15/0 ps after CTS | not reached yet | |
| Wire capacitance within 10% of extraction; routed WNS within 30 ps of post-CTS | not reached yet | |

## Using it

The tools are the machine's: OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys, Verilator, KLayout, and the `signoff` command, which is the project's sign-off. Nothing else is installed by the build.

| Command | What it does |
|---|---|
| `make ci` | The test command: `signoff run --only lock,design,bench,mutants`, the flow through placement, the floorplan and scan checks with their bad inputs, and `signoff run --early` on the placed database |
| `make place` | ORFS synthesis, then the project's stages: floorplan, macros, pins, taps, grid, scan, placement (each saves a database under build/flow) |
| `make check-floorplan` | Holds the placed design to the floorplan and scan targets |
| `make bench` | The testbench runs and mutants through the sign-off command |

`THREADS=N` sets the thread count (4 by default). A stage is redone when the content of its inputs changes.

## Layout of the repository

| Folder | Content |
|---|---|
| rtl/ | Verilog, one module per file; top `itp` |
| sim/ | Behavioural models of the two SRAM macros |
| model/ | Reference model used by the testbench |
| tb/ | Self-checking testbench; tb/pending lists its open items |
| constraints/ | SDC for the modes `func` and `shift` |
| flow/ | Technology set-up, ORFS synthesis settings and the project's OpenROAD stages |
| scripts/ | The project's own checks and the layout picture |
| signoff/ | Sign-off configuration; itp.limits.toml is the locked specification |
| doc/ | Plan (the specification), interface, design review, integration notes |
| runs/ | Run table and records |
| tests/cases/ | Bad inputs that show each of the project's checks failing |

## Open

- Clock tree, routing, extraction, GDS, hand-off views and the whole sign-off run are not done yet.
- IR drop has not been analysed; the grid is M1/M2 rails with M8/M9 straps.

# FEALE-ITP

FEALE-ITP is the nested-walk instruction-translation prefetcher in each core of a virtualized server CPU. It watches the branch predictor's fetch addresses, predicts the pages that fetch is about to cross into, walks their two-dimensional (guest and host) translations through three walk caches and the L2, and keeps the results in a 16-entry prefetch TLB that the iTLB probes on a miss. The L2's 552-bit instruction-fill bus passes through it in two flop stages. It is one flat level, `itp`, in the ASAP7 kit at 850 MHz, with about 46,000 placed cells and seven SRAM macros on a 218.8 x 147.4 um die.

![Placed design, cells coloured by unit](runs/002-placement.png)

## Targets and results

Figures come from commit 8953c09 (the flow to GDS) and its whole sign-off run, recorded in runs/003-first-route.rst; placement figures from runs/002-placement.rst. The sign-off verdict is SIGNOFF FAIL, so the block is **not signed off**: two router markers between stacked macros, 204 DRC markers of rule M8.S.1 in the grid, a 1.2 ps hold miss on one scan input, and no recorded run yet. Each is a row in signoff/pending.

| Target (the specification's) | Result | Met |
|---|---|---|
| Core clock 850 MHz at SS, 0.63 V, 100 C | setup slack +21.1 ps, extracted, func | yes |
| Hold at SS and FF | -1.2 ps at 1 of 18,043 endpoints (FF, `scan_in[1]`) | no |
| APB clock 100 MHz, scan shift 100 MHz | setup slack +443.6 ps in shift | yes |
| Uncertainty 35/8 ps, 5% derates (10% on the macros), port budgets from the mean clock arrival | sign-off sdc check passes in both modes | yes |
| Starting utilization 53%, aspect 1.5 | 53.00%, 1.499 (56.8% final) | yes |
| SLVT at most 35% of instances | 9.4% | yes |
| Static IR drop at most 2% per rail | 0.99% | yes |
| Stage margins 60/30/15/0 ps | +64.2, +37.1, +16.7, +21.1 ps | yes |
| Global-route wire capacitance within 10% of extraction for 90% of nets over 20 um | 47.2% | no |
| Post-route extracted WNS within 30 ps of post-CTS | 16 ps | yes |
| Crossing rate 1,000 per mille | 1,000 | yes |
| Lookup rate 1,000 per mille | 1,000 | yes |
| DRC and routing clean | 204 DRC markers (M8.S.1), 2 router markers (M4 spacing) | no |
| LVS, equivalence, gate-level simulation, crossings | pass | yes |

Timing through the macros rests on their typical-only Liberty with a 10% derate, so those figures are estimates.

## Using it

The tools are the machine's: OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys, Verilator, KLayout, and the `signoff` command, which is the project's sign-off. Nothing else is installed by the build.

| Command | What it does |
|---|---|
| `make ci` | The test command: `signoff run --only lock,design,bench,mutants`, the flow through placement, the floorplan and scan checks with their bad inputs, and `signoff run --early` on the placed database |
| `make place` | ORFS synthesis, then the project's stages: floorplan, macros, pins, taps, grid, scan, placement (each saves a database under build/flow) |
| `make check-floorplan` | Holds the placed design to the floorplan and scan targets |
| `make bench` | The testbench runs and mutants through the sign-off command |
| `make final` | Clock tree, global and detailed routing, ECO and GDS (build/flow/final.odb, final.gds) |
| `make views` | Hand-off views: LEF abstract, Liberty per corner, netlist, SPEF, SDC |
| `make signoff` | Everything above, `signoff run` in both modes at every corner, then the project's own scripts: scan shift simulation, four-state reset simulation, stage margins and SLVT share, wire-capacitance correlation |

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

- The walk-cache macros stand flush on each other, which leaves two M4 spacing markers; macros.tcl needs a gap between the stacked pairs.
- The M8 straps are too narrow for the via enclosures (rule M8.S.1); pdn.tcl needs wider straps. Both fixes need a rerun from the floorplan.
- One hold miss of 1.2 ps at FF on `scan_in[1]`, for the next ECO round.
- Global-route wire capacitance reads 6 to 30% high against extraction; 47.2% of nets are within 10%.
- runs/signoff.csv has no recorded run, and coverage is not yet part of CI (the RTL is not frozen).
- The hand-off views were written once from the final database and have not been rebuilt through make.

# FEALE-ITP

FEALE-ITP is the nested-walk instruction-translation prefetcher in each core of a virtualized server CPU. It watches the branch predictor's fetch addresses, predicts the pages that fetch is about to cross into, walks their two-dimensional (guest and host) translations through three walk caches and the L2, and keeps the results in a 16-entry prefetch TLB that the iTLB probes on a miss. The L2's 552-bit instruction-fill bus passes through it in two flop stages. It is one flat level, `itp`, in the ASAP7 kit at 850 MHz, with about 46,900 placed cells and seven SRAM macros on a 218.8 x 147.4 um die.

![Final layout of release 1.0, flops coloured by unit](runs/006-release-1.0.png)

## Status of release 1.0

Release 1.0 is the last commit on main. Its figures come from a clean clone of commit 4676a98, built from an empty folder with `make final views defaults THREADS=8`, whose views and defaults were then committed (a7941a0), and signed off at a716707 with `make signoff SIGNOFF_ARGS=--record THREADS=8`, which rebuilt no stage. The commits after 4676a98 change no stage's input, and those after a716707 change only documents, run records and the wording of the pending row. runs/006-release-1.0.rst records the run, and runs/signoff.csv its figures.

- The sign-off command's verdict is **SIGNOFF PASS**: 29 checks passed in both modes at every corner, including the comparison of the committed views and defaults with the ones the build made (not applicable: frozen, antenna, levels, faults, and record, which the run wrote).
- The project's own scripts: scan shift, reset outputs, stage margins and the timing-model check pass; the global-route capacitance correlation fails (46.8% of nets within 10%, against 90%).
- The block is therefore **not signed off**: by the specification, that needs both, and one target stays open in signoff/pending after three attempts.

## Targets and results

| Target (the specification's) | Release 1.0 | Met |
|---|---|---|
| Core clock 850 MHz at SS, 0.63 V, 100 C | setup slack +52.3 ps, extracted, func | yes |
| Hold at SS and FF | +7.9 ps at FF, +21.3 ps at SS | yes |
| APB clock 100 MHz, scan shift 100 MHz | setup slack +464.7 ps in shift | yes |
| Uncertainty 35/8 ps, 5% derates (10% on the macros), port budgets from the mean clock arrival | sign-off sdc check passes in both modes | yes |
| Starting utilization 53%, aspect 1.5, die at most 32,257 um2 | 53.00%, 1.499, 32,256.7 um2 (56.9% final) | yes |
| SLVT at most 35% of instances | 9.2% | yes |
| Static IR drop at most 2% per rail | 1.19% | yes |
| Stage margins 60/30/15/0 ps | +112.4, +35.5, +26.9, +52.3 ps | yes |
| Global-route wire capacitance within 10% of extraction for 90% of nets over 20 um | 46.8% | no |
| Post-route extracted WNS within 30 ps of post-CTS | 16.8 ps | yes |
| Crossing rate 1,000 per mille | 1,000 | yes |
| Lookup rate 1,000 per mille | 1,000 | yes |
| DRC and routing clean | 0 DRC markers in judged rules, 0 router markers | yes |
| LVS, equivalence, gate-level simulation, crossings, clocks, power (49.1 mW) | pass | yes |
| Coverage and mutants | 99.7% of lines, 99.3% of branches; 96.7% of mutants | yes |

Timing through the macros rests on their typical-only Liberty with a 10% derate, so those figures are estimates.

## Using it

The tools are the machine's: OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys, Verilator, KLayout, and the `signoff` command, which is the project's sign-off. Nothing else is installed by the build.

| Command | What it does |
|---|---|
| `make ci` | The test command: `signoff run --only lock,design,bench,mutants,coverage`, the flow through placement, the floorplan and scan checks with their bad inputs, and `signoff run --early` on the placed database |
| `make place` | ORFS synthesis, then the project's stages: floorplan, macros, pins, taps, grid, scan, placement (each saves a database under build/flow) |
| `make check-floorplan` | Holds the placed design to the floorplan and scan targets |
| `make bench` | The testbench runs, coverage and mutants through the sign-off command |
| `make check-bench-cases` | Builds the bench on faulty copies of the design (tests/cases/bench_*) and expects it to fail |
| `make final` | Clock tree, global and detailed routing, ECO rounds until one finds nothing to repair, and GDS (build/flow/final.odb, final.gds) |
| `make views` | Hand-off views: LEF abstract, Liberty per mode and corner, stand-alone SDC per mode, netlist, SPEF; `make views-commit` copies the committed ones to views/ |
| `make defaults` | Flow defaults for later blocks into build/defaults; `make defaults-commit` copies them to flow/defaults/ |
| `make check-views` | Reads each timing model back with its SDC and compares its port slacks with flat timing |
| `make signoff` | Everything above, `signoff run` in both modes at every corner, then the project's own scripts: scan shift simulation, four-state reset simulation, stage margins, post-route drift and SLVT share, wire-capacitance correlation with its split by cause, and the timing-model check. Every own script runs even if another fails. `SIGNOFF_ARGS=--record` renews runs/signoff.csv |
| `make check-signoff-cases` | Runs each own script on its bad input in tests/cases and expects it to fail |
| `make rc-study-neighbour`, `make rc-study-fill` | The two capacitance-correlation studies of runs/005 on the current build |

`THREADS=N` sets the thread count for synthesis and placement (4 by default; the recorded run and CI use 8); the stages from the clock tree on always use 8, so that they repeat exactly. A stage is redone when the content of its inputs changes. A full `make signoff` from an empty build folder takes about 75 minutes on 8 threads (release 1.0: synthesis 2, floorplan and placement 9, clock tree to GDS 40, views and defaults 5, sign-off 12, own scripts 7).

## Layout of the repository

| Folder | Content |
|---|---|
| rtl/ | Verilog, one module per file; top `itp` |
| sim/ | Behavioural models of the two SRAM macros |
| model/ | Reference model used by the testbench |
| tb/ | Self-checking testbench |
| constraints/ | SDC for the modes `func` and `shift` |
| flow/ | Technology set-up, ORFS synthesis settings, the project's OpenROAD stages, and the flow defaults for later blocks (flow/defaults/) |
| views/ | Hand-off abstract, timing models and stand-alone SDC, each generated by `make views` |
| scripts/ | The project's own checks, the capacitance studies and the layout picture |
| signoff/ | Sign-off configuration; itp.limits.toml is the locked specification, pending lists what is open |
| doc/ | Plan (the specification), interface, design review, integration notes, flow defaults, release notes |
| runs/ | Run table and records; signoff.csv holds the recorded figures, written by `signoff run --record` |
| tests/cases/ | Bad inputs that show each of the project's checks failing |

## Closed and open

Closed: the full-size design from RTL to GDS through the project's stages; a whole sign-off run that passes in both modes at every corner; the hand-off views and flow defaults, committed and compared by every sign-off run; hold at the L2 port, where the flow's estimate now agrees with sign-off within 1 ps (runs/005-capacitance-and-port-hold.rst); APB transfers back to back, covered by the bench. The RTL is frozen, and CI runs coverage with the bench.

Open:

- Global-route wire capacitance reads 46.8% of nets within 10% of extraction, against the specification's 90%. The estimate gives each layer one capacitance per um, and the extracted figure follows the neighbouring wires. A neighbour term that may only raise the estimate reached 47.7%, and grounded fill beside sparse wires 53.4% at a cost of 30 ps of setup (runs/005-capacitance-and-port-hold.rst). The block is not signed off while this row stays in signoff/pending.
- One drawn mutant survives. It changes only the U/S bit of an invalid walk-cache way, which no port can observe; the argument is in runs/004-clean-signoff.rst.
- The timing models carry no on-chip variation of their own and read up to 32 ps optimistic against flat timing at SS; doc/integration.rst says how to time the block at the top.
- `signoff run --release` on the same build also gives SIGNOFF PASS (30 checks, the record check included). The command's release bars judge only its own checks, so the open row, which belongs to the project's own scripts, does not show in its verdict.
- The flow does not repeat exactly from the clock tree on: `optimize_mirroring` breaks ties between mirrored orientations differently from run to run. A second clean build gave a slightly different layout (setup +33.6 ps, every other check passing), so its views differed from the committed ones and `rebuilt` failed there. Without that step two clock-tree runs from one placement were identical; the release keeps the stage as built (runs/006-release-1.0.rst).

# FEALE-ITP

FEALE-ITP is the nested-walk instruction-translation prefetcher in each core of a virtualized server CPU. It watches the branch predictor's fetch addresses, predicts the pages that fetch is about to cross into, walks their two-dimensional (guest and host) translations through three walk caches and the L2, and keeps the results in a 16-entry prefetch TLB that the iTLB probes on a miss. The L2's 552-bit instruction-fill bus passes through it in two flop stages. It is one flat level, `itp`, in the ASAP7 kit at 850 MHz, with about 45,600 placed cells, 105 clock gates and seven SRAM macros on a 218.8 x 147.4 um die.

![Final layout of release 1.1, flops coloured by unit](runs/011-release-1.1.png)

## Status of release 1.1

Release 1.1 is the last release on main. It clocks every enabled register bank of 12 bits or more through a gate of its own (105 gates), which cuts the power of logic and clock tree on the workload from 15.19 to 9.73 mW, 36%, with the same function, ports, die and constraints (doc/release_notes.rst, runs/011-release-1.1.rst). Its figures come from a clean clone of the release commit 3b2e850, which built every stage from an empty folder and was signed off with `make -j4 signoff SIGNOFF_ARGS=--record THREADS=8`. The commits after 3b2e850 change only documents, run records, and the timing-model check's no-margins bad input with the comment in flow/views.mk that names it. runs/signoff.csv holds the recorded figures.

- The sign-off command's verdict is **SIGNOFF PASS**: 29 checks passed in both modes at every corner, with `rebuilt` finding the 12 committed models, 6 stand-alone SDCs, the LEF abstract and 6 flow-defaults files equal to the ones the clean build made (not applicable: frozen, antenna, levels, faults, and record, which the run wrote). `signoff run --release` on the same build: SIGNOFF PASS, 30 checks, the record check included.
- Power: 43.66 mW against 49.12 mW in release 1.0.2, from the same power check on the same workload; `make power-split` gives clock tree 2.54 mW (4.35), registers 3.12 mW (7.29), combinational logic 4.07 mW (3.55), macros 33.93 mW (33.93).
- The project's own scripts: scan shift on all 8 chains, reset outputs, stage margins with the clock gates' slack in both modes, and the timing-model check pass; the global-route capacitance correlation fails (45.3% of nets within 10%, against 90%).
- The block is therefore **not signed off**: by the specification, that needs both, and one target stays open in signoff/pending after three attempts. The starting utilization of the kept outline is 50.5%, below the specification's 53% (Open, below).

## Targets and results

| Target (the specification's) | Release 1.1 | Met |
|---|---|---|
| Core clock 850 MHz at SS, 0.63 V, 100 C | setup slack +24.6 ps, extracted, func | yes |
| Hold at SS and FF | +7.9 ps at FF, +19.8 ps at SS | yes |
| APB clock 100 MHz, scan shift 100 MHz | setup slack +419.9 ps in shift | yes |
| Uncertainty 35/8 ps, 5% derates (10% on the macros), port budgets from the mean clock arrival | sign-off sdc check passes in both modes | yes |
| Starting utilization 53%, aspect 1.5, die at most 32,257 um2 | outline of RTL freeze kept: 1.499, 32,256.7 um2; 50.5% starting utilization in it (53.0% at freeze) | die and aspect yes; utilization no |
| SLVT at most 35% of instances | 9.9% | yes |
| Static IR drop at most 2% per rail | 1.27% | yes |
| Stage margins 60/30/15/0 ps, clock gates' setup included | +145.9, +37.8, +31.0, +24.6 ps | yes |
| Global-route wire capacitance within 10% of extraction for 90% of nets over 20 um | 45.3% | no |
| Post-route extracted WNS within 30 ps of post-CTS | 13.2 ps (extracted below the tree's) | yes |
| Crossing rate 1,000 per mille | 1,000 | yes |
| Lookup rate 1,000 per mille | 1,000 | yes |
| DRC and routing clean | 0 DRC markers in judged rules, 0 router markers | yes |
| LVS, equivalence, gate-level simulation, crossings, clocks, power (43.7 mW) | pass | yes |
| Coverage and mutants | 99.7% of lines, 99.3% of branches; 90.0% of mutants (95% in control logic) | yes |

Timing through the macros rests on their typical-only Liberty with a 10% derate, so those figures are estimates. Release 1.1's own targets: logic and clock-tree power down by a fifth (met, 36%), cells not up (45,581 against 46,882), die unchanged (met).

## Using it

The tools are the machine's: OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys, Verilator, KLayout, and the `signoff` command, which is the project's sign-off. Nothing else is installed by the build.

| Command | What it does |
|---|---|
| `make ci` | The test command: `signoff run --only lock,design,bench,mutants,coverage`, the flow through placement, the floorplan and scan checks with their bad inputs, and `signoff run --early` on the placed database |
| `make place` | ORFS synthesis, then the project's stages: floorplan, macros, pins, taps, grid, scan, placement (each saves a database under build/flow) |
| `make check-floorplan` | Holds the placed design to the floorplan and scan targets |
| `make bench` | The testbench runs, coverage and mutants through the sign-off command |
| `make check-bench-cases` | Builds the bench on faulty copies of the design (tests/cases/bench_*) and expects it to fail |
| `make final` | Clock tree, global and detailed routing, ECO rounds until one finds nothing to repair, and GDS (build/flow/final.odb, final.gds), with a shift-mode report of each stage |
| `make views` | Hand-off views: LEF abstract, early and late Liberty per mode and corner with the block's on-chip variation in their arcs, stand-alone SDC per mode and corner, netlist, SPEF; `make views-commit` copies the committed ones to views/ |
| `make defaults` | Flow defaults for later blocks into build/defaults; `make defaults-commit` copies them to flow/defaults/ |
| `make check-views` | Reads each pair of timing models back as the integration notes say, with its SDC, and compares every port's slack with the flat block's; `make views-probe` does the same at another load and driver |
| `make signoff` | Everything above, `signoff run` in both modes at every corner, then the project's own scripts: scan shift simulation, four-state reset simulation, stage margins, clock-gating slack in both modes, post-route drift and SLVT share, wire-capacitance correlation with its split by cause, and the timing-model check. Every own script runs even if another fails. `SIGNOFF_ARGS=--record` renews runs/signoff.csv |
| `make check-signoff-cases` | Runs each own script on its bad input in tests/cases and expects it to fail |
| `make rc-study-neighbour`, `make rc-study-fill` | The two capacitance-correlation studies of runs/005 on the current build |
| `make power-split` | Splits the sign-off power of build/signoff/full by group (clock tree, registers, logic, macros), by unit and by register bank, reconciled with report.json, into build/power/split.txt and split.tsv. `POWER_SIGNOFF` and `POWER_DB` name another sign-off folder and database |
| `make enable-activity` | Builds the bench with sim/enable_probe.sv bound into the RTL, runs the workload and writes how often each register bank's enable is active and its value changes, and each clock gate's enable, to build/power/enable_activity.txt and .tsv. `ENABLE_GATES_ONLY=1` keeps only the clock-gate probe |
| `make check-power-cases` | Runs both power reports on their bad inputs in tests/cases and expects them to fail |

`THREADS=N` sets the thread count for synthesis and placement (4 by default; the recorded run and CI use 8); the stages from the clock tree on always use 8, so that they repeat exactly. A stage is redone when the content of its inputs changes. A full `make -j4 signoff THREADS=8` from an empty build folder took 71 minutes in release 1.1 (synthesis, floorplan and placement 7, clock tree to GDS 50, of which the first ECO round's full reroute took 20, views 3, sign-off 10, own scripts 1, with `-j4` running the timing-model sessions side by side), and 52 minutes in release 1.0.2. Two builds at the same commit and thread count give the same layout and views.

## Layout of the repository

| Folder | Content |
|---|---|
| rtl/ | Verilog, one module per file; top `itp` |
| sim/ | Behavioural models of the two SRAM macros, and the enable-activity probe |
| model/ | Reference model used by the testbench |
| tb/ | Self-checking testbench |
| constraints/ | SDC for the modes `func` and `shift` |
| flow/ | Technology set-up, ORFS synthesis settings, the project's OpenROAD stages, and the flow defaults for later blocks (flow/defaults/) |
| views/ | Hand-off abstract, timing models and stand-alone SDC, each generated by `make views` |
| scripts/ | The project's own checks, the capacitance studies, the power reports and the layout picture |
| signoff/ | Sign-off configuration; itp.limits.toml is the locked specification, pending lists what is open |
| doc/ | Plan (the specification), interface, design review, integration notes, flow defaults, release notes |
| runs/ | Run table and records; signoff.csv holds the recorded figures, written by `signoff run --record` |
| tests/cases/ | Bad inputs that show each of the project's checks failing |

## Closed and open

Closed: the full-size design from RTL to GDS through the project's stages; a whole sign-off run that passes in both modes at every corner; the hand-off views and flow defaults, committed and compared by every sign-off run; a build that repeats: two clean builds at one commit gave equal layouts and views, and the sign-off of one compared its views with the other's (runs/007-release-1.0.1.rst), the clean build of release 1.0.2 gave release 1.0.1's layout again, and the clean build of release 1.1 gave its development build's layout and views (runs/011-release-1.1.rst); timing models that bound the block: early and late models whose arcs hold its own on-chip variation, read back at every port within 0.5 ps below the flat block, with a check that fails on models without margins, with too much margin or with a wrong budget (runs/008-release-1.0.2.rst); hold at the L2 port, where the flow's estimate agrees with sign-off within 1 ps (runs/005-capacitance-and-port-hold.rst); APB transfers back to back, covered by the bench; clock gating of every enabled bank of 12 bits or more, chosen from the power split and enable activity of runs/009-power-before.rst, with logic and clock-tree power down 36% and the gates' slack judged at every stage in both modes (runs/011-release-1.1.rst). The RTL changed after its freeze only for the clock gates (review finding F4), and CI runs coverage with the bench.

Open:

- Global-route wire capacitance reads 45.3% of nets within 10% of extraction on release 1.1 (47.3% on release 1.0.2), against the specification's 90%. The estimate gives each layer one capacitance per um, and the extracted figure follows the neighbouring wires. A neighbour term that may only raise the estimate reached 47.7%, and grounded fill beside sparse wires 53.4% at a cost of 30 ps of setup (runs/005-capacitance-and-port-hold.rst, on release 1.0's layout). The block is not signed off while this row stays in signoff/pending.
- The starting utilization is 50.5% in the outline set at RTL freeze (53.0% then), against the specification's 53%. Release 1.1 keeps the die, and the gated banks lost their hold multiplexers. The floorplan checks now hold the die to that outline and report the utilization, where they judged 53% +-1 before.
- The mutant score fell from 96.7% to 90.0% (control logic 100% to 95%), with three survivors besides the old one: a counter gate's test enable held at 1, which changes nothing; bit 18 of a counter's adder, which the workload never reaches; a lowest-match bit of the guest walk cache, which shows only with a tag in two ways. The testbench is locked, so no test was added (runs/011-release-1.1.rst). Line and branch coverage fell by 0.01 and 0.04 points, with the same items unreached, because the gated banks' hold branches left the count.
- Hold buffers rose from 3,987 to 9,569, because the gated branches part from the free-running tree near the root. Hold at FF has 7.9 ps, at a scan input in the prefetch TLB. Scan chains stitched by clock gate were not tried.
- The post-route drift is -13.2 ps: the extracted slack came out below the tree's, where release 1.0.2's was 29.8 ps above it. The cause of the change in sign was not analysed.
- The shift stand-alone SDCs take their reference arrival from a session that reads constraints/shift.sdc as it is, which leaves the registers behind the gates out of the mean; the timing-model check, which compares with the flat block, does not see it.
- The timing models' margins come from the same flat slacks that their check compares with, at the stand-alone SDC's driving cell and load, so there the check shows that the models are written and read as intended rather than measuring an independent error. `make views-probe` moved that point on release 1.1: with 10 fF loads the models read within 0.9 ps pessimistic, but with BUFx12f drivers 428 input hold slacks at SS read more than the check's 2 ps optimistic (up to 2.4 ps, at ports with 25 ps or more of hold), while FF stayed within 0.2 ps (runs/011-release-1.1.rst). On release 1.0.2 the same probe stayed within 0.2 ps optimistic. OpenSTA alone has read them, and no chip-level run has used them.
- The enable activity that chose the gated banks comes from an RTL simulation of the workload run, not from the gate-level simulation that the power check reads.
- The command's release bars judge only its own checks, so the open row, which belongs to the project's own scripts, does not show in the `--release` verdict.
- The repeat is shown at 8 threads only; a build at another thread count was not compared.

# FEALE-ITP

FEALE-ITP is the nested-walk instruction-translation prefetcher in each core of a virtualized server CPU. It watches the branch predictor's fetch addresses, predicts the pages that fetch is about to cross into, walks their two-dimensional (guest and host) translations through three walk caches and the L2, and keeps the results in a 16-entry prefetch TLB that the iTLB probes on a miss. The L2's 552-bit instruction-fill bus passes through it in two flop stages. It is one flat level, `itp`, in the ASAP7 kit at 850 MHz, with about 40,600 placed cells, 510 clock gates, 1,938 spare cells and seven SRAM macros on a 215.6 x 145.0 um die.

![Final layout of release 1.3, cells coloured by unit, spare cells black](runs/015-release-1.3.png)

## Status of release 1.3

Release 1.3 is the last release on main. It puts a fabric of spare cells into the base layers, so that a late change of function can be made in the metal layers alone, and adds the scripted metal-only ECO stage that builds such a change from the spares (doc/release_notes.rst, runs/014-spare-fabric-and-metal-eco.rst, runs/015-release-1.3.rst). The function, ports and constraints are release 1.2's. Its figures come from a clean clone of 4cecaea, which built every stage, the views and the flow defaults from an empty folder; the views and defaults it made were committed as the release commit 5f8c14d, where `make -j4 signoff SIGNOFF_ARGS=--record THREADS=8` in the same clone rebuilt no stage and ran the sign-off. A second clean clone of 5f8c14d built the layout again, and its final DEF has the same SHA-256 (9fad2479...). The commits after 5f8c14d change only documents, run records and the text of the pending row. runs/signoff.csv holds the recorded figures.

- The sign-off command's verdict is **SIGNOFF PASS**: 29 checks passed in both modes at every corner, with `rebuilt` finding the 12 committed models, 6 stand-alone SDCs, the LEF abstract and 8 flow-defaults files equal to the build's (not applicable: frozen, antenna, levels, faults, and record, which the run wrote). `signoff run --release` on the same build: SIGNOFF PASS, 30 checks, the record check included.
- The trial metal-only change (a new register in each walk context, 29 spare gates and 6 spare flops) passed `signoff run` with a `[frozen]` section against the release's final database: SIGNOFF PASS, 30 checks, frozen, equiv, rtl, gatesim, slack, drc and lvs among them, with no cell added, removed, moved or resized and 89 nets rerouted.
- Power: 44.17 mW on the workload (release 1.2: 43.95 mW); logic and clock tree 10.25 mW, 0.03 mW above the target of 10.22 mW (Open, below). `make power-split`: clock tree 3.25 mW, registers 3.15 mW, combinational logic 3.05 mW, hold buffers 0.79 mW, macros 33.93 mW, of which the spares draw 0.002 mW.
- The project's own scripts: scan shift on all 8 chains, reset outputs, stage margins with the clock gates' slack in both modes, the floorplan's 53%, the spare fabric's distances, the post-route drift (+1.5 ps) and the timing-model check pass; the global-route capacitance correlation fails (48.9% of nets within 10%, against 90%).
- The block is therefore **not signed off**: by the specification, that needs both, and one target stays open in signoff/pending.

## Targets and results

| Target (the specification's) | Release 1.3 | Met |
|---|---|---|
| Core clock 850 MHz at SS, 0.63 V, 100 C | setup slack +53.1 ps, extracted, func | yes |
| Hold at SS and FF | +8.0 ps at FF, +18.3 ps at SS | yes |
| APB clock 100 MHz, scan shift 100 MHz | setup slack +392.9 ps in shift | yes |
| Uncertainty 35/8 ps, 5% derates (10% on the macros), port budgets from the mean clock arrival | sign-off sdc check passes in both modes | yes |
| Starting utilization 53% with the spares, aspect 1.5, die at most 31,500 um2 | 53.00% at the floorplan (52.88% with the spares placement added), 1.502, 31,263.0 um2 (215.622 x 144.990 um) | yes |
| SLVT at most 35% of instances | 10.9% | yes |
| Static IR drop at most 2% per rail | 1.22% | yes |
| Stage margins 60/30/15/0 ps, clock gates' setup included | +115.9, +51.6, +51.6, +53.1 ps | yes |
| Global-route wire capacitance within 10% of extraction for 90% of nets over 20 um | 48.9% | no |
| Post-route extracted WNS within 30 ps of post-CTS | +1.5 ps (extracted above the tree's) | yes |
| Crossing rate 1,000 per mille | 1,000 | yes |
| Lookup rate 1,000 per mille | 1,000 | yes |
| DRC and routing clean | 0 DRC markers in judged rules, 0 router markers | yes |
| LVS, equivalence, gate-level simulation, crossings, clocks, power (44.2 mW) | pass | yes |
| Coverage and mutants | 99.7% of lines, 99.3% of branches; 90% of mutants (95% in control logic) | yes |

Timing through the macros rests on their typical-only Liberty with a 10% derate, so those figures are estimates.

## Release 1.3's own targets

| Target of release 1.3 | Release 1.3 (release 1.2) | Met |
|---|---|---|
| Spare fabric: mix, pitch and distances stated and measured, a check that fails on a bad input | 54 full and 40 logic clusters, 17.28 um pitch; farthest register from a spare flop 24.2 um, farthest cell from a full cluster 24.7 um (reach 25.92 um); the check fails on a fabric with a hole | yes |
| Metal-only ECO stage, tried on a change in a walk context with a new register and 20 to 50 gates | 6 new registers and 29 patch cells on 35 spares, farthest 20.2 um from its target; 84 nets routed by the stage, 89 rerouted in all; setup +53.1 to +48.6 ps, hold at FF +8.0 to +5.7 ps; 15.8 minutes; SIGNOFF PASS with `[frozen]` | yes |
| The stage stops on a change larger than the fabric near it | 96 new registers and 486 cells: stopped at the 15th register, the nearest free spare flop 35.6 um away against a reach of 34.6 um | yes |
| Release 1.3's final DEF repeats in a second clean build | SHA-256 9fad2479... in both | yes |
| Logic and clock-tree power at most 10.22 mW | 10.25 mW (10.02 mW) | no |
| Hold buffers at most 3,450 | 3,440 (3,286) | yes |
| Mean `clk` latency and skew at SS within 5 ps of release 1.2's | 292.2 ps (287.9 ps), 67.3 ps (60.8 ps) | mean yes, skew no |
| Setup at SS with every stage margin, drift within 30 ps | +53.1 ps; all stage checks pass; +1.5 ps | yes |

## Using it

The tools are the machine's: OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys, Verilator, KLayout, and the `signoff` command, which is the project's sign-off. Nothing else is installed by the build.

| Command | What it does |
|---|---|
| `make ci` | The test command: `signoff run --only lock,design,bench,mutants,coverage`, the flow through placement, the floorplan, scan and spare-fabric checks with their bad inputs, the ECO patch cases, and `signoff run --early` on the placed database |
| `make place` | ORFS synthesis, then the project's stages: floorplan, macros, pins, taps, grid, scan, placement (each saves a database under build/flow) |
| `make check-floorplan` | Holds the placed design to the floorplan and scan targets, and measures the spare fabric (scripts/check_spares.tcl) |
| `make bench` | The testbench runs, coverage and mutants through the sign-off command |
| `make check-bench-cases` | Builds the bench on faulty copies of the design (tests/cases/bench_*) and expects it to fail |
| `make limit-figures` | Builds the bench and runs the workload at walk limits 0, 1, 2 and 4 (`LIMITS` sets others), with the walks started and L2 reads per 10,000 cycles in build/tb/limit_figures/table.txt |
| `make final` | Clock tree, global and detailed routing, ECO rounds until one finds nothing to repair, and GDS (build/flow/final.odb, final.gds), with a shift-mode report of each stage |
| `make views` | Hand-off views: LEF abstract, early and late Liberty per mode and corner with the block's on-chip variation in their arcs, stand-alone SDC per mode and corner, netlist, SPEF; `make views-commit` copies the committed ones to views/ |
| `make defaults` | Flow defaults for later blocks into build/defaults; `make defaults-commit` copies them to flow/defaults/ |
| `make check-views` | Reads each pair of timing models back as the integration notes say, with its SDC, and compares every port's slack with the flat block's; `make views-probe` does the same with 10 fF loads, with BUFx12f and with BUFx3 on the data inputs |
| `make signoff` | Everything above, `signoff run` in both modes at every corner, then the project's own scripts: scan shift simulation, four-state reset simulation, stage margins, clock-gating slack in both modes, post-route drift and SLVT share, wire-capacitance correlation with its split by cause, and the timing-model check. Every own script runs even if another fails. `SIGNOFF_ARGS=--record` renews runs/signoff.csv |
| `make check-signoff-cases` | Runs each own script on its bad input in tests/cases and expects it to fail |
| `make rc-study-neighbour`, `make rc-study-fill` | The two capacitance-correlation studies of runs/005 on the current build |
| `make power-split` | Splits the sign-off power of build/signoff/full by group (clock tree, registers, logic, hold buffers, macros), by unit and by register bank, reconciled with report.json, into build/power/split.txt and split.tsv. `POWER_SIGNOFF` and `POWER_DB` name another sign-off folder and database |
| `make enable-activity` | Builds the bench with sim/enable_probe.sv bound into the RTL, runs the workload and writes how often each register bank's enable is active and its value changes, and each clock gate's enable, to build/power/enable_activity.txt and .tsv. `ENABLE_GATES_ONLY=1` keeps only the clock-gate probe |
| `make check-power-cases` | Runs both power reports on their bad inputs in tests/cases and expects them to fail |
| `make spare-mix` | Re-maps the fan-in cones of the control registers onto the spare types, the figures that the fabric's mix follows, into build/flow/reports/spare_mix.txt |
| `make eco-metal ECO_RTL=DIR` | The metal-only ECO stage: synthesizes the RTL in DIR, finds and proves the patch (scripts/eco_patch.py), builds it from spares on build/flow/final.odb, routes the changed nets, extracts and writes the database, GDS and views into build/eco. It stops with a message when the fabric near the change is too small |
| `make eco-signoff` | `signoff run` on build/eco with a `[frozen]` section against build/flow/final.odb (signoff/itp_eco.toml) |
| `make eco-trial` | Applies tests/eco_trial/trial.patch to a scratch copy of rtl/ and runs the stage on it |
| `make check-eco-too-large` | Runs the stage on tests/eco_trial/too_large.patch and expects it to stop for want of spares |
| `make check-eco-patch` | Runs scripts/eco_patch.py on its cases in tests/cases and expects each wrong patch to be refuted |
| `make hold-causes` | Splits the hold buffers of a final database by endpoint pin, by launching and capturing group (behind a gate, free-running, port register, macro, input port) and by the depth where launch and capture clocks part, into build/reports/hold_causes.txt. `ITP_HOLD_BUILD` names another build folder; `make check-hold-cases` runs it on its bad inputs |

`THREADS=N` sets the thread count for synthesis and placement (4 by default; the recorded run and CI use 8); the stages from the clock tree on always use 8, so that they repeat exactly. A stage is redone when the content of its inputs changes. In release 1.3, `make -j4 final views defaults own-stages THREADS=8` from an empty build folder took 60 minutes and the sign-off with the own scripts 14 more, with other runs on the machine beside them; release 1.2's took 47 and 13 alone. Two builds at the same commit and thread count give the same layout: release 1.2's and release 1.3's final DEFs each repeated in a second clean build in another folder.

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
| tests/cases/ | Bad inputs that show each of the project's checks failing, and the ECO patch cases |
| tests/eco_trial/ | The trial change of the metal-only ECO stage and a change too large for it |

## Closed and open

Closed: the full-size design from RTL to GDS through the project's stages; a whole sign-off run that passes in both modes at every corner; the hand-off views and flow defaults, committed and compared by every sign-off run; a build that repeats at a fixed thread count, shown for releases 1.0.1, 1.1, 1.2 and 1.3 (runs/015-release-1.3.rst); timing models that bound the block at the ports (runs/012-views-shift-and-input-transition.rst); hold at the L2 port (runs/005-capacitance-and-port-hold.rst); APB transfers back to back, covered by the bench; clock gating of every enabled bank of 12 bits or more (runs/011-release-1.1.rst); the specification's 53% starting utilization, with the outline sized for each release's netlist and spare fabric (review finding F5); a clock tree through the gates (F6, runs/013-release-1.2.rst); a spare-cell fabric in the base layers with its mix, pitch and distances stated and checked, and a metal-only ECO stage that builds a change from it, proven on a trial change signed off against the release's frozen layout (runs/014-spare-fabric-and-metal-eco.rst); an ECO stage that retries a stopped route without rerouting the block. The RTL changed after its freeze for the clock gates (F4) and for the one-way assertion (F7), which synthesis drops, and CI runs coverage with the bench.

Open:

- Global-route wire capacitance reads 48.9% of 5,199 nets within 10% of extraction on release 1.3 (49.7% on release 1.2), against the specification's 90%. The estimate gives each layer one capacitance per um, and the extracted figure follows the neighbouring wires (runs/005-capacitance-and-port-hold.rst). The block is not signed off while this row stays in signoff/pending.
- Logic and clock-tree power is 10.25 mW, 0.03 mW above release 1.3's target of 10.22 mW (release 1.2's 10.02 mW plus 2%) and 0.52 mW above release 1.1's 9.73 mW. Against release 1.2, the hold buffers draw 0.10 mW more (3,440 against 3,286) and the clock tree 0.10 mW more in the 1.7% larger die; the spares draw 0.002 mW. Fewer, larger gate copies were not tried.
- `clk` skew at SS is 67.3 ps, 6.5 ps above release 1.2's 60.8 ps against the 5 ps allowed. The early end is unchanged (256.4 ps at the host cache's capture flops); the late end moved from 316.1 to 323.6 ps, at the walk contexts' request and guest-page banks behind their gate copies in the west region, where the fabric is densest (18 full and 30 logic clusters).
- Port-register skew is 26.8 ps at SS at `response_pte_q[26]` (release 1.2: 25.4 ps at `l2_rsp_ready`; release 1.0.2: 21.6 ps; the limit is 58.8 ps). The flow balances gates and moves registers off branch nets, but does not balance free-running port registers.
- The remaining hold buffers are mostly at the inputs, whose budgets count from the reference register's clock; with the spares it ended between 3,440 and 3,551 in the builds that reached the end, and one variant of the tree had 3,712 after global routing alone (runs/014-spare-fabric-and-metal-eco.rst).
- The metal-only ECO stage was tried on one change. It cannot build a change that needs more spares of a type than lie within two pitches, fix setup other than by its choice of spares, or make an endpoint constant, and the router moves some wires of untouched nets (5 of 89 rerouted nets in the trial). A spare flop put to use is not scanned.
- Mutants: 90% of all (27 of 30) and 95% in control logic (19 of 20), the bars being 85% and 70%. Four survivors stay listed with their reasons: 7, which changes only the U/S bit of an invalid way (runs/004-clean-signoff.rst); 12, a counter gate's test enable held at 1, which only opens the gate in cycles where the counter adds 0; 29, a lowest-match bit of the guest walk cache, which shows only when two ways hold one key, and no sequence gives a set a repeated key (review finding F7, with the one-way assertion that the testbench now runs); 95, bit 18 of a 32-bit counter, which needs 262,144 events. The testbench is locked, so no test was added.
- The timing models' margins come from the same flat slacks that their check compares with. Input constraints are tables over the pin's transition between BUFx2 and BUFx12f at the block's pins; slower edges lie beyond the tables and were not measured. OpenSTA alone has read the models, and no chip-level run has used them.
- The flow's stage reports do not judge the clock pins' slew at TT; only sign-off's `clocks` check does (48.7 ps against 60 ps).
- The enable activity that chose the gated banks comes from an RTL simulation of the workload run, not from the gate-level simulation that the power check reads.
- The command's release bars judge only its own checks, so the open row, which belongs to the project's own scripts, does not show in the `--release` verdict.
- The repeat is shown at 8 threads only; a build at another thread count was not compared.

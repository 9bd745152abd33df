# FEALE-ITP

FEALE-ITP is the nested-walk instruction-translation prefetcher in each core of a virtualized server CPU. It watches the branch predictor's fetch addresses, predicts the pages that fetch is about to cross into, walks their two-dimensional (guest and host) translations through three walk caches and the L2, and keeps the results in a 16-entry prefetch TLB that the iTLB probes on a miss. The L2's 552-bit instruction-fill bus passes through it in two flop stages. A walk limit in `CTRL` lets system software bound its share of page-table reads. It is one flat level, `itp`, in the ASAP7 kit at 850 MHz, with about 40,600 placed cells, 510 clock gates, 1,938 spare cells (137 of them in use) and seven SRAM macros on a 215.6 x 145.0 um die.

![Final layout of release 1.3.1, cells coloured by unit, spare cells black, the spares that the walk limit uses in cyan](runs/016-release-1.3.1.png)

## Status of release 1.3.1

Release 1.3.1 is the last release on main. It adds `CTRL.WALK_LIMIT`, made in the metal layers alone on release 1.3's base layers: every cell, its place and the fill are release 1.3's, and only M1 to M7 and V1 to V6 change (doc/release_notes.rst, runs/016-release-1.3.1.rst). `make final` rebuilds release 1.3's layout from base/release-1.3, shows that its final DEF has release 1.3's SHA-256 (9fad2479...), and then builds the change with the metal-only stage. The figures come from a clean clone that built every stage from an empty folder; its views were committed at 3eb2f44. The release commit is 439f723, which adds to it only documents, the patch mode of the too-large check (`make check-eco-too-large`) and the order of the view targets; `make -j4 signoff SIGNOFF_ARGS=--record THREADS=8` ran at 439f723 in the same clone, rebuilt no stage, and `signoff run --release` followed. The commits after 439f723 change only documents and run records. runs/signoff.csv holds the recorded figures.

- The sign-off command's verdict is **SIGNOFF PASS**: 30 checks passed in both modes at every corner, with `[frozen]` holding the base layers, the placement, ports, pins, pin order, outline and M8, V8 and M9 to the rebuilt release 1.3 database (0 changes, 252 nets rerouted), `equiv` against the resynthesized netlist and `rtl` against the new RTL, and `rebuilt` finding the 12 models, 6 stand-alone SDCs, the LEF abstract and 8 flow-defaults files equal to the build's (not applicable: antenna, levels, faults, and record, which the run wrote). `signoff run --release` on the same build: SIGNOFF PASS, 31 checks, the record check included.
- The LEF abstract is byte for byte release 1.3's; the timing models are new, with no arc that release 1.3's lack.
- Power: 44.19 mW on the workload (release 1.3: 44.17 mW); logic and clock tree 10.26 mW. `make power-split`: clock tree 3.26 mW, registers 3.15 mW, combinational logic 3.06 mW, hold buffers 0.79 mW, macros 33.93 mW, of which the spares draw 0.010 mW.
- The project's own scripts: scan shift on all 8 chains, reset outputs, stage margins with the clock gates' slack in both modes (the final stage taken from the change, the drift measured against the base's tree), the floorplan's 53% and the timing-model check pass; the global-route capacitance correlation fails (48.9% of nets within 10%, against 90%), as in release 1.3, since the base's routing is release 1.3's.
- The block is therefore **not signed off**: by the specification, that needs both, and one target stays open in signoff/pending.

## Targets and results

| Target (the specification's) | Release 1.3.1 (release 1.3) | Met |
|---|---|---|
| Core clock 850 MHz at SS, 0.63 V, 100 C | setup slack +50.5 ps (+53.1 ps), extracted, func | yes |
| Hold at SS and FF | +3.8 ps at FF (+8.0 ps), +8.8 ps at SS (+18.3 ps) | yes |
| APB clock 100 MHz, scan shift 100 MHz | setup slack +351.1 ps in shift | yes |
| Uncertainty 35/8 ps, 5% derates (10% on the macros), port budgets from the mean clock arrival | sign-off sdc check passes in both modes | yes |
| Starting utilization 53% with the spares, aspect 1.5, die at most 31,500 um2 | release 1.3's: 53.00% at the floorplan, 1.502, 31,263.0 um2 (215.622 x 144.990 um) | yes |
| SLVT at most 35% of instances | 10.9% | yes |
| Static IR drop at most 2% per rail | 1.22% (1.22%) | yes |
| Stage margins 60/30/15/0 ps, clock gates' setup included | +115.9, +51.6, +51.6 ps (the base's), +50.5 ps (the change) | yes |
| Global-route wire capacitance within 10% of extraction for 90% of nets over 20 um | 48.9%, on the base's routing | no |
| Post-route extracted WNS within 30 ps of post-CTS | -1.1 ps, the change's extracted WNS against the base's tree | yes |
| Crossing rate 1,000 per mille | 1,000 (limit 0) | yes |
| Lookup rate 1,000 per mille | 1,000 (limit 0) | yes |
| DRC and routing clean | 0 DRC markers in judged rules, 0 router markers | yes |
| LVS, equivalence, gate-level simulation, crossings, clocks, power (44.2 mW) | pass | yes |
| Coverage and mutants | 99.7% of lines, 99.3% of branches; 90% of mutants (95% in control logic) | yes |

Timing through the macros rests on their typical-only Liberty with a 10% derate, so those figures are estimates.

## Release 1.3.1's own targets

| Target of release 1.3.1 | Release 1.3.1 | Met |
|---|---|---|
| `CTRL.WALK_LIMIT` in the specification, model, testbench and RTL, with an assertion of the rule in every cycle | bits 6:4, reset 0; the bound check's three assertions in every run; limits 0, 1, 2, 5, 6, 7, lowered and raised in flight, redirect, invalidate, `COUNT_CLEAR`, byte strobes; four planted faults caught | yes |
| Throughput at limit 0 stays 1,000; walks and L2 reads per 10,000 cycles at limits 0, 1, 2, 4 | 1,000 and 1,000; walks 386.6, 90.3, 196.1, 380.4 and L2 reads 604.8, 164.8, 314.1, 494.7 (seed 1; table below) | yes |
| Mutants and coverage at or above their bars | 90% and 95%; 99.74% and 99.31%; no mutant drawn in the new logic | yes |
| `make final` rebuilds release 1.3's layout, shows its DEF digest, and stops if it differs | 9fad2479... in the release build and in a second clean build; the stop is scripted (base_digest.txt) | yes |
| Built metal-only: no cell added, removed, moved or resized | `[frozen]`: 0 changes in base layers, placement, ports, pins, pin order, outline, M8, V8, M9; `make masks`: 0 placed cells differ | yes |
| The masks that change, with the compare shown failing on a bad input | M1 to M7 and V1 to V6 (13 masks); `make check-masks` fails on the base with one cell moved by a site | yes |
| Hold fixed with spare buffers, setup by the choice of spares, a stop on a change too large | no hold repair was needed (changed endpoints +159.8 ps at SS, +76.8 ps at FF on the global route); setup +50.5 ps; `make check-eco-too-large` stopped at the 19th of 96 new registers (nearest free spare flop 40.6 um away, reach 34.6 um), with its patch made endpoint by endpoint | yes |
| Release 1.3's misses, logic and clock-tree power 10.25 mW and `clk` skew 67.3 ps, lie in the base layers | 10.26 mW and 69.6 ps: the six new flops on the clock's leaf nets | listed |

Walks started and L2 reads per 10,000 cycles of the sustained workload (`make limit-figures`, seed 1, from COUNT_CLEAR to the last read, the drain included):

| `WALK_LIMIT` | Walks started | L2 reads | Crossing and lookup rate |
|---|---|---|---|
| 0 | 386.6 | 604.8 | 1,000 and 1,000 |
| 1 | 90.3 | 164.8 | 1,000 and 1,000 |
| 2 | 196.1 | 314.1 | 1,000 and 1,000 |
| 4 | 380.4 | 494.7 | 1,000 and 1,000 |

At limit 4 the figures move more with the seed than with the rule: over seeds 1 to 6 the means are 203.4 walks and 321.8 reads at limit 2, and 335.3 walks and 508.7 reads at limit 4.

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
| `make final` | The release's layout in every layer from rtl/, at the 1.0 GHz grade: `make place`, then clock tree, global and detailed routing, ECO rounds until one finds nothing to repair, and GDS into build/flow (final.odb, final.gds), with a shift-mode report of each stage |
| `make views` | Hand-off views of build/flow: LEF abstract, early and late Liberty per mode and corner with the block's on-chip variation in their arcs, stand-alone SDC per mode and corner at the specification's 1.176 ns (itp_MODE_CORNER.sdc) and at the grade's 1.000 ns (itp_1ghz_MODE_CORNER.sdc), netlist, SPEF. The timing models are one set, made at 1.176 ns. `make views-commit` copies the committed ones to views/ |
| `make defaults` | Flow defaults for later blocks into build/defaults; `make defaults-commit` copies them to flow/defaults/ |
| `make check-views` | Reads each pair of timing models back as the integration notes say, with its SDC, and compares every port's slack with the flat block's, once at each period (build/flow/check_views and check_views/1ghz); `make views-probe` does the same at 1.176 ns with 10 fF loads, with BUFx12f and with BUFx3 on the data inputs |
| `make signoff` | Everything above, then `signoff run` of signoff/itp.toml (the specification's 1.176 ns) into build/signoff/full and of signoff/itp_1ghz.toml (the grade's 1.000 ns) into build/signoff/grade, both modes at every corner, then the project's own scripts on build/flow: scan shift simulation, four-state reset simulation, stage margins, clock-gating slack in both modes, post-route drift and SLVT share, wire-capacitance correlation with its split by cause, and the timing-model check. Every run and own script goes ahead even if another fails, and build/signoff/status.txt lists their exit codes. `SIGNOFF_ARGS=--record` renews runs/signoff.csv for both configurations |
| `make check-signoff-cases` | Runs each own script on its bad input in tests/cases and expects it to fail |
| `make rc-study-neighbour`, `make rc-study-fill` | The two capacitance-correlation studies of runs/005 on the current build |
| `make power-split` | Splits the sign-off power of build/signoff/full by group (clock tree, registers, logic, hold buffers, macros), by unit and by register bank, reconciled with report.json, into build/power/split.txt and split.tsv. `POWER_SIGNOFF` and `POWER_DB` name another sign-off folder and database |
| `make enable-activity` | Builds the bench with sim/enable_probe.sv bound into the RTL, runs the workload and writes how often each register bank's enable is active and its value changes, and each clock gate's enable, to build/power/enable_activity.txt and .tsv. `ENABLE_GATES_ONLY=1` keeps only the clock-gate probe |
| `make check-power-cases` | Runs both power reports on their bad inputs in tests/cases and expects them to fail |
| `make spare-mix` | Re-maps the fan-in cones of the control registers onto the spare types, the figures that the fabric's mix follows, into build/flow/reports/spare_mix.txt |
| `make eco-trial` | Applies tests/eco_trial/trial.patch to a copy of rtl/ in build/eco-trial and builds it with the metal-only stage on build/flow/final.odb, with build/flow/synth.v as the old netlist: synthesis, the patch (scripts/eco_patch.py, points mode), spares rewired and the changed nets routed, extraction and GDS into build/eco-trial/eco. It then runs signoff/itp_1ghz_trial.toml on it into build/signoff/trial, at 1.000 ns and with `[frozen]` against build/flow/final.odb |
| `make masks` | Compares build/flow/final.gds with the trial's build/eco-trial/eco/final.gds layer by layer (scripts/mask_diff.py) and lists the masks to make again; fails if a layer outside M1 to M7 and V1 to V6 changed or a placed cell differs. `make check-masks` runs it on build/flow/final.gds with one cell moved and expects it to fail |
| `make eco-spares`, `make eco-unobserved` | The spares that the trial took, by type and by cluster, and the patch cells that only its new registers (outside the scan chains) read |
| `make check-eco-too-large` | Runs the stage on tests/eco_trial/too_large.patch, applied to a copy of rtl/ in build/eco-large, and expects it to stop for want of spares |
| `make check-eco-patch` | Runs scripts/eco_patch.py on its cases in tests/cases and expects each wrong patch to be refuted |
| `make hold-causes` | Splits the hold buffers of a final database by endpoint pin, by launching and capturing group (behind a gate, free-running, port register, macro, input port) and by the depth where launch and capture clocks part, into build/reports/hold_causes.txt. `ITP_HOLD_BUILD` names another build folder; `make check-hold-cases` runs it on its bad inputs |

`THREADS=N` sets the thread count for synthesis and placement (4 by default; the recorded run and CI use 8); the stages from the clock tree on always use 8, so that they repeat exactly. A stage is redone when the content of its inputs changes. Build the layout with `make final THREADS=8` without `-j`: from an empty folder, `-j4` once ran two of ORFS's synthesis steps at the same time. In release 1.3.1 the base took about 45 minutes, the change 15 (8.4 minutes in the metal stage), the views 5 and the sign-off with the own scripts 13, with other runs on the machine beside them. Two builds at the same commit and thread count give the same layout: release 1.2's, 1.3's and 1.3.1's final DEFs each repeated in a second build.

## Rebuilding earlier releases

An earlier release builds from its own commit in a clean clone, with the same tools. Check out the commit, run `make final THREADS=8` without `-j`, and compare `sha256sum` of the final DEF with the table. The recorded builds all ran at 8 threads. Those of releases 1.2 and 1.3 ran with `-j4`, which starts independent stages side by side but leaves each stage's thread count as it is.

| Release | Steps | Final DEF | SHA-256 of the final DEF |
|---|---|---|---|
| 1.3.1 | `git checkout 439f723`, then `make final THREADS=8` | build/eco/final.def | 3ad07c88619f04149126d5654d61a5ae3ea36ef902f1209fb569b6d84a2b2ba1 |
| 1.3 | `git checkout 5f8c14d`, then `make final THREADS=8` | build/flow/final.def | 9fad2479e1463e9c4a5bcce2a7c48eeaa01c9333ed4a095fed6d1f9cd6405a1b |
| 1.2 | `git checkout 3b19cff`, then `make final THREADS=8` | build/flow/final.def | 620503ed8c0ff0051ea04da49ff5ac29145cf4b664edbcc3e8b32d657f0c71f5 |

Release 1.3.1 is a metal-only change, so its `make final` first builds release 1.3's layout into build/flow from the copy of that release's RTL kept at 439f723, and stops unless that final DEF has release 1.3's SHA-256 above. It then builds the walk limit from rtl/ with the metal-only stage into build/eco. Each commit's own README lists its views and sign-off targets, and the sign-off needs the specification's lock beside the clone.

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
| tests/eco_trial/ | The trial change of the metal-only ECO stage and a change too large for it, both patches of rtl/ |

## Closed and open

Closed: the full-size design from RTL to GDS through the project's stages; a whole sign-off run that passes in both modes at every corner; the hand-off views and flow defaults, committed and compared by every sign-off run; a build that repeats at a fixed thread count, shown for releases 1.0.1, 1.1, 1.2, 1.3 and 1.3.1 (runs/016-release-1.3.1.rst); timing models that bound the block at the ports (runs/012-views-shift-and-input-transition.rst); hold at the L2 port (runs/005-capacitance-and-port-hold.rst); APB transfers back to back, covered by the bench; clock gating of every enabled bank of 12 bits or more (runs/011-release-1.1.rst); the specification's 53% starting utilization, with the outline sized for each release's netlist and spare fabric (review finding F5); a clock tree through the gates (F6, runs/013-release-1.2.rst); a spare-cell fabric in the base layers with its mix, pitch and distances stated and checked (runs/014-spare-fabric-and-metal-eco.rst); a walk limit made in the metal layers alone on release 1.3's rebuilt base, signed off with `[frozen]`, with the masks that change listed (runs/016-release-1.3.1.rst, review findings F9 to F12). The RTL changed after its freeze for the clock gates (F4), for the one-way assertion (F7) and the walk limit's bound check, which synthesis drops, and for the walk limit itself; CI runs coverage with the bench.

Open:

- Global-route wire capacitance reads 48.9% of 5,199 nets within 10% of extraction on release 1.3's routing, which release 1.3.1 keeps (49.7% on release 1.2), against the specification's 90%. The estimate gives each layer one capacitance per um, and the extracted figure follows the neighbouring wires (runs/005-capacitance-and-port-hold.rst). The block is not signed off while this row stays in signoff/pending.
- Logic and clock-tree power is 10.26 mW (release 1.3: 10.25 mW), above release 1.3's target of 10.22 mW (release 1.2's 10.02 mW plus 2%). The miss lies in the base layers: against release 1.2, the hold buffers draw 0.10 mW more and the clock tree 0.10 mW more in the 1.7% larger die. The change adds 0.01 mW, in the spares that it uses.
- `clk` skew at SS is 69.6 ps (release 1.3: 67.3 ps; release 1.2: 60.8 ps, with 5 ps allowed). The late end is release 1.3's, at the walk contexts' banks in the west region; the early end moved from 256.4 to 254.2 ps, and the six new flops hang on leaf nets of the base's tree, which a metal-only change cannot rebalance.
- Hold at FF is 3.8 ps (release 1.3: 8.0 ps), on the scan path from the clock's reset synchronizer into a walk context's request register behind its gate copy. The new flops on the tree's leaf nets and the rerouted nets moved it from 8.0 ps; how much each took was not traced. The clock-pin slew at TT is 56.4 ps at a used spare flop's clock pin, against 60 ps (release 1.3: 48.7 ps).
- Port-register skew is 27.0 ps at SS at `response_pte_q[26]` (release 1.3: 26.8 ps; the limit is 58.8 ps). The flow balances gates and moves registers off branch nets, but does not balance free-running port registers.
- The metal-only ECO stage has built two changes, the trial and the walk limit. Its points mode finds where a change begins only where the new logic meets the old at nets that the old netlist also has: a first form of the walk limit, which counted the busy contexts in the start's own cycle, fitted on 172 spares in a development build but missed setup by 473 ps, and release 1.3's endpoint-by-endpoint patch of it needed about 3,000 cells. On the change too large (tests/eco_trial/too_large.patch) its full check kept refuting the patch for eight rounds and the run was stopped, so `make check-eco-too-large` makes that patch endpoint by endpoint, as release 1.3 did; the cause was not found. The router moves some wires of untouched nets (252 rerouted against 250 routed). A spare flop put to use is not scanned: the six new registers are outside the chains, and 60 of the 131 patch cells feed only them, so their stuck-at faults are lost to scan test (`make eco-unobserved`).
- Mutants: 90% of all (27 of 30) and 95% in control logic (19 of 20), the bars being 85% and 70%. Four survivors stay listed with their reasons: 7, which changes only the U/S bit of an invalid way (runs/004-clean-signoff.rst); 12, a counter gate's test enable held at 1, which only opens the gate in cycles where the counter adds 0; 28 (29 in earlier runs' numbering), a lowest-match bit of the guest walk cache, which shows only when two ways hold one key, and no sequence gives a set a repeated key (review finding F7); 95, bit 18 of a 32-bit counter, which needs 262,144 events. No mutant was drawn in the walk limit's logic; 42 mutants of it made by hand, run without the bound check, were caught but for four that cannot change an output (bit 3 of a count that never reaches 8, and a reset value overwritten while the clear holds every start), which was reasoned and not proved.
- The timing models' margins come from the same flat slacks that their check compares with. Input constraints are tables over the pin's transition between BUFx2 and BUFx12f at the block's pins; slower edges lie beyond the tables and were not measured. OpenSTA alone has read the models, and no chip-level run has used them.
- The flow's stage reports do not judge the clock pins' slew at TT; only sign-off's `clocks` check does.
- The enable activity that chose the gated banks comes from an RTL simulation of the workload run, not from the gate-level simulation that the power check reads.
- The command's release bars judge only its own checks, so the open row, which belongs to the project's own scripts, does not show in the `--release` verdict.
- The repeat is shown at 8 threads only for the base; a build at another thread count was not compared for it.

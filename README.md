# FEALE-ITP

FEALE-ITP is the nested-walk instruction-translation prefetcher in each core of a virtualized server CPU. It watches the branch predictor's fetch addresses, predicts the pages that fetch is about to cross into, walks their two-dimensional (guest and host) translations through three walk caches and the L2, and keeps the results in a 16-entry prefetch TLB that the iTLB probes on a miss. The L2's 552-bit instruction-fill bus passes through it in two flop stages. A walk limit in `CTRL` lets system software bound its share of page-table reads. It is one flat level, `itp`, in the ASAP7 kit, signed off at the specification's 850 MHz and at a 1.0 GHz speed grade on one layout, with about 41,100 placed cells, 518 clock-gate copies, 1,938 spare cells and seven SRAM macros on a 215.6 x 145.0 um die.

![Final layout of release 1.5, cells coloured by unit, spare cells black](runs/018-release-1.5.png)

## Status of release 1.5

Release 1.5 is the last release on main. A walk now fails at a page-table entry that has a reserved bit set, as the x86-64 and EPT formats require (*FEALE-ITP interface*, section Walks and translations), and such an entry fills no cache. Ports, pins and outline are release 1.4's, and the block is built again in every layer from rtl/ at a core period of 1.000 ns (doc/release_notes.rst, runs/018-release-1.5.rst). The figures come from a clean clone of 640afaa that built every stage from an empty folder at 8 threads; a second clean clone gave the same final DEF (bfdad723...). The views and flow defaults of that build were committed at 973fb99, where `make -j4 signoff SIGNOFF_ARGS=--record THREADS=8` ran without rebuilding a stage. The release commit c51de68 adds documents and the recorded figures to it, and `signoff run --release` of both configurations ran there on the same build. The commits after c51de68 change documents only. runs/signoff.csv holds the recorded figures.

- Sign-off at the specification's 1.176 ns (signoff/itp.toml): **SIGNOFF PASS**, 28 checks in both modes at every corner (the lock was not yet beside the clone). `signoff run --release` at c51de68: SIGNOFF PASS, 30 checks, the lock and record checks included.
- Sign-off at the 1.0 GHz grade's 1.000 ns (signoff/itp_1ghz.toml): **SIGNOFF PASS**, 29 checks, the same database. `signoff run --release` at c51de68: SIGNOFF PASS, 30 checks.
- `rebuilt` found the 12 timing models, the 12 stand-alone SDCs of both periods, the LEF abstract and the 8 flow-defaults files equal to the build's. The LEF abstract keeps release 1.4's size and pins; only its obstruction ends at x = 213.647 um (213.899 um).
- The project's own scripts: scan shift on all 8 chains, reset outputs, the timing-model check at both periods and every stage margin pass. Two fail: the stage check, on the tree stage's own shift-mode hold estimate at FF (-1.0 ps at one fill-bus input, +7.3 ps at the final stage and in sign-off), and the global-route capacitance correlation (49.6% of nets within 10%, against 90%).
- The block is therefore **not signed off**: by the specification, that needs both, and one target stays open in signoff/pending.

## Targets and results

Release 1.4's figures are in brackets.

| Target (the specification's, and the grade's) | Release 1.5 (release 1.4) | Met |
|---|---|---|
| Core clock 850 MHz at SS, 0.63 V, 100 C | setup slack +191.6 ps (+214.1 ps), extracted, func | yes |
| Core clock 1.0 GHz at SS (the grade) | setup slack +15.6 ps (+38.1 ps) | yes |
| Hold at SS and FF | +7.3 ps at FF (+7.7 ps), +21.1 ps at SS (+19.8 ps) | yes |
| APB clock 100 MHz, scan shift 100 MHz | setup slack in shift +413.1 ps at 1.176 ns, +237.1 ps at 1.000 ns | yes |
| Uncertainty 35/8 ps, 5% derates (10% on the macros), port budgets in ns from the mean clock arrival, at both periods | sign-off sdc check passes in both modes of both configurations | yes |
| Outline and pins of release 1.4, starting utilization 53% plus or minus 1 with the spares | 215.622 x 144.990 um, pins unchanged; 53.07% at the floorplan (53.10%) | yes |
| SLVT at most 35% of instances | 7.4% (7.8%) | yes |
| Static IR drop at most 2% per rail | 1.42% at 1.0 GHz, 1.21% at 850 MHz (1.48%, 1.25%) | yes |
| Stage margins 60/30/15/0 ps at the grade's period, clock gates' setup included | +74.4, +39.3, +28.0, +15.6 ps (+81.4, +33.7, +33.2, +38.1 ps) | yes |
| Every stage meets hold in both modes (the project's stage check) | the tree stage's shift-mode estimate at FF is -1.0 ps at `u_fill_pipeline.stage1_data_q[391]/D`; every other stage and mode passes | no |
| Post-route extracted WNS within 30 ps of post-CTS | -23.7 ps (+4.4 ps) | yes |
| Logic and clock-tree power at 1.0 GHz at most 13.28 mW | 11.99 mW (11.70 mW); 10.23 mW at 850 MHz (9.99 mW) | yes |
| Global-route wire capacitance within 10% of extraction for 90% of nets over 20 um | 49.6% (50.3%) | no |
| Crossing rate and lookup rate 1,000 per mille | 1,000 and 1,000 | yes |
| Every register on a scan chain, every chain shifting | 8,578 scan flops and the 108 spare flops off the chains; all 8 chains shift | yes |
| DRC and routing clean | 0 DRC markers in judged rules, 0 router markers | yes |
| LVS, equivalence, gate-level simulation, crossings, clocks, power | pass in both configurations | yes |
| Coverage and mutants | 99.7% of lines, 99.3% of branches; 90% of mutants (95% in control logic) | yes |

Timing through the macros rests on their typical-only Liberty with a 10% derate, so those figures are estimates.

## Release 1.5's own targets

| Target of release 1.5 | Release 1.5 | Met |
|---|---|---|
| An entry with a reserved bit set fails the walk and fills nothing | `+test=walks` and `+test=walks +seed=2` pass, with the bench's section "walks: reserved bits"; on release 1.4's RTL both failed with 13 errors | yes |
| The rule stated in the interface | *FEALE-ITP interface*, section Walks and translations, table of reserved bits | yes |
| Every port keeps release 1.3.1's behaviour except where a reserved bit is set | `make check-port-cycles`: all twelve runs equal to 439f723's RTL with the same check; against 439f723 itself the ten other runs equal and the walks runs differing only from the section "walks: reserved bits" on. It fails on a port delayed by a cycle and on rtl/ without the check | yes |
| Ports, pins and outline kept | every pin of release 1.4's LEF; the macro channels are kept at release 1.4's and the stage stops if a unit outgrows one | yes |
| No timing exception added | 22 exceptions, as in release 1.4 | yes |
| Both sign-offs, `--release` and the own scripts | SIGNOFF PASS 28 and 29; `--release` SIGNOFF PASS 30 and 30; every own script passes but the stage check (tree stage's shift hold) and the capacitance correlation | no |
| The trial on the release's final database passes at the grade | `make eco-trial` stops at the detailed route with DRT-0218 on an untouched net, `_00168_` (cause not found) | no |
| `make check-eco-too-large` still stops | stopped at the 15th of 96 registers (nearest spare flop 36.7 um, reach 34.6 um) | yes |
| A second clean build gives the same final DEF | bfdad723... twice | yes |

## Using it

The tools are the machine's: OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys, Verilator, KLayout, and the `signoff` command, which is the project's sign-off. Nothing else is installed by the build.

| Command | What it does |
|---|---|
| `make ci` | The test command: `signoff run --only lock,design,bench,mutants,coverage`, the port comparison against release 1.3.1 (`make check-port-cycles`), the flow through placement, the floorplan, scan and spare-fabric checks with their bad inputs, the ECO patch cases, and `signoff run --early` on the placed database |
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
| `make eco-trial` | Applies tests/eco_trial/trial.patch to a copy of rtl/ in build/eco-trial and builds it with the metal-only stage on build/flow/final.odb, with build/flow/synth.v as the old netlist: synthesis, the patch (scripts/eco_patch.py, endpoint by endpoint), spares rewired and the changed nets routed, extraction and GDS into build/eco-trial/eco. It then runs signoff/itp_1ghz_trial.toml on it into build/signoff/trial, at 1.000 ns and with `[frozen]` against build/flow/final.odb |
| `make masks` | Compares build/flow/final.gds with the trial's build/eco-trial/eco/final.gds layer by layer (scripts/mask_diff.py) and lists the masks to make again; fails if a layer outside M1 to M7 and V1 to V6 changed or a placed cell differs. `make check-masks` runs it on build/flow/final.gds with one cell moved and expects it to fail |
| `make eco-spares`, `make eco-unobserved` | The spares that the trial took, by type and by cluster, and the patch cells that only its new registers (outside the scan chains) read |
| `make check-eco-too-large` | Runs the stage on tests/eco_trial/too_large.patch, applied to a copy of rtl/ in build/eco-large, and expects it to stop for want of spares |
| `make check-eco-patch` | Runs scripts/eco_patch.py on its cases in tests/cases and expects each wrong patch to be refuted |
| `make check-port-cycles` | Runs every bench run on release 1.3.1's RTL (extracted from 439f723 at run time), on the same with the reserved-bit check (tests/port_cycles/reserved_bits.patch) and on rtl/, records every port at every rising edge of `clk` and `pclk`, and fails on any difference but the walks runs' against release 1.3.1 itself, which must differ and only from the bench's section on reserved bits (tests/port_cycles/README.md); `make check-port-cycles-case` delays one output by a cycle, and takes the check out of rtl/, and expects the comparison to fail on each |
| `make leakage` | Leakage of build/flow/final.odb at SS by group and threshold flavour (scripts/leakage.tcl), into build/flow/reports/leakage.txt |
| `ITP_PROFILE_STAGE=place` (or cts, grt, final) with flow/scripts/timing_profile.tcl | The setup endpoints within 200 ps of the worst by unit and by start and end, and the worst paths by depth, cell and wire delay, into build/flow/reports/profile_STAGE.txt |
| `make hold-causes` | Splits the hold buffers of a final database by endpoint pin, by launching and capturing group (behind a gate, free-running, port register, macro, input port) and by the depth where launch and capture clocks part, into build/reports/hold_causes.txt. `ITP_HOLD_BUILD` names another build folder; `make check-hold-cases` runs it on its bad inputs |

`THREADS=N` sets the thread count for synthesis and placement (4 by default; the recorded run and CI use 8); the stages from the clock tree on always use 8, so that they repeat exactly. A stage is redone when the content of its inputs changes. Build the layout with `make final THREADS=8` without `-j`: from an empty folder, `-j4` once ran two of ORFS's synthesis steps at the same time. In release 1.5 the layout took about 55 minutes, the views 8 and both sign-offs with the own scripts 40, with other runs on the machine beside them. Two builds at the same commit and thread count give the same layout: release 1.2's, 1.3's, 1.3.1's, 1.4's and 1.5's final DEFs each repeated in a second build.

## Rebuilding earlier releases

An earlier release builds from its own commit in a clean clone, with the same tools. Check out the commit, run `make final THREADS=8` without `-j`, and compare `sha256sum` of the final DEF with the table. The recorded builds all ran at 8 threads. Those of releases 1.2 and 1.3 ran with `-j4`, which starts independent stages side by side but leaves each stage's thread count as it is.

| Release | Steps | Final DEF | SHA-256 of the final DEF |
|---|---|---|---|
| 1.4 | `git checkout 6c174bf`, then `make final THREADS=8` | build/flow/final.def | 6af6062e4f08706af855f8a5ff7344dd68b0af139b950e7378a07309d827475e |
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

Closed: the full-size design from RTL to GDS through the project's stages; whole sign-off runs that pass in both modes at every corner, at the specification's 1.176 ns and at the 1.0 GHz grade's 1.000 ns on one layout (runs/018-release-1.5.rst); the hand-off views and flow defaults, committed and compared by every sign-off run, with stand-alone SDCs for both grades; a build that repeats at a fixed thread count, shown for releases 1.0.1, 1.1, 1.2, 1.3, 1.3.1, 1.4 and 1.5; timing models that bound the block at the ports (runs/012-views-shift-and-input-transition.rst); hold at the L2 port (runs/005-capacitance-and-port-hold.rst); APB transfers back to back, covered by the bench; clock gating of every enabled bank of 12 bits or more (runs/011-release-1.1.rst); the specification's 53% starting utilization in a fixed outline (review finding F5); a clock tree through the gates (F6, runs/013-release-1.2.rst), with each gate copy's registers within 45 um; a spare-cell fabric in the base layers with its mix, pitch and distances stated and checked (runs/014-spare-fabric-and-metal-eco.rst), and a metal-only stage shown on the trial change at the grade on release 1.4; the walk limit (runs/016-release-1.3.1.rst, review findings F9 to F12), in the base layers and on the scan chains; entries with reserved bits set fail the walk (runs/018-release-1.5.rst). The RTL changed after its freeze for the clock gates (F4), for the one-way assertion (F7) and the walk limit's bound check, which synthesis drops, for the walk limit itself, in release 1.4 for timing, and in release 1.5 for the reserved bits, with every port's cycles compared against release 1.3.1 with and without that check (`make check-port-cycles`); CI runs coverage with the bench.

Open:

- Global-route wire capacitance reads 49.6% of 5,210 nets within 10% of extraction on release 1.5's routing (50.3% on release 1.4's), against the specification's 90%. The estimate gives each layer one capacitance per um, and the extracted figure follows the neighbouring wires (runs/005-capacitance-and-port-hold.rst). The block is not signed off while this row stays in signoff/pending.
- The stage check fails on the tree stage's own hold estimate in `shift` at FF: -1.0 ps at `u_fill_pipeline.stage1_data_q[391]/D`, a fill-bus input. The global route stage reads +4.7 ps there, the final stage +7.3 ps, and sign-off's hold in `shift` at FF is +7.3 ps. The tree stage's hold touch-up judges hold in `func` with the scan paths timed, to a 5 ps margin, and the setup touch-up that release 1.5 added before it swapped 44 cells to faster thresholds (runs/018-release-1.5.rst).
- `make eco-trial` stops at the detailed route on release 1.5 with DRT-0218 ("Guide is not connected to design") on `_00168_`, a net that the trial does not touch. The cause was not found, and a retry that routed that net again globally stopped the same way. The metal-only stage is therefore shown on release 1.4 (at 6c174bf) and not on release 1.5, and runs/signoff.csv still holds release 1.4's trial row. On release 1.4 the stage's points mode missed setup at the grade by 111.2 ps, so the trial's patch is made endpoint by endpoint; on the change too large its full check kept refuting the patch in release 1.3.1 (cause not found). The router moves some wires of untouched nets. A spare flop put to use is not scanned.
- The grade's margins are narrower than the specification's: setup +15.6 ps at 1.000 ns, from the host cache's captured frame (an `SDFHx1` across the macro field) to a walk context's request gate. Hold at FF is +7.3 ps. Run 018 gives the next step.
- Mutants: 90% of all (27 of 30) and 95% in control logic (19 of 20), the bars being 85% and 70%. Four survivors stay listed with their reasons, numbered 7, 12, 27 and 94 in this release's draw: 7, which changes only the U/S bit of an invalid way (runs/004-clean-signoff.rst); 12, a counter gate's test enable held at 1, which only opens the gate in cycles where the counter adds 0; 27, a lowest-match bit of the guest walk cache, which shows only when two ways hold one key, and no sequence gives a set a repeated key (review finding F7); 94, bit 18 of a 32-bit counter, which needs 262,144 events.
- The timing models are one set, made at 1.176 ns, and checked against the flat block at both periods. Their margins come from the same flat slacks that the check compares with. Input constraints are tables over the pin's transition between BUFx2 and BUFx12f at the block's pins; slower edges lie beyond the tables and were not measured. OpenSTA alone has read the models, and no chip-level run has used them. `make views-probe` ran at 1.176 ns only (model less flat -1.1 to -0.1 ps, runs/018-release-1.5.rst).
- The flow's stage reports do not judge the clock pins' slew at TT; only sign-off's `clocks` check does (54.4 ps against 60 ps).
- The enable activity that chose the gated banks comes from an RTL simulation of the workload run, not from the gate-level simulation that the power check reads.
- The command's release bars judge only its own checks, so the open rows, which belong to the project's own scripts, do not show in the `--release` verdict.
- The repeat is shown at 8 threads only.

Run 011: release 1.1, clock gating of the enabled banks
=======================================================

Run 009 showed that release 1.0.2 drew 15.2 mW in logic and clock tree on the workload, 7.3 mW of it in registers that were clocked in every cycle although their enables were active in 0.2 to 6% of cycles. Release 1.1 gates them and closes the block again. Logic and clock tree now draw 9.73 mW, 36% less, on the same workload with the same command.

.. image:: 011-release-1.1.png

Cells are coloured by unit as in run 002; tan cells are combinational cells and buffers without a unit prefix, among them 9,569 hold buffers. The picture was made from this run's final database by scripts/layout_dump.tcl and scripts/layout_picture.py.

What changed
------------

* RTL (827ff5e, 9a473ad): 97 new gates through ``itp_clock_gate``, 105 in all, each with its test enable on ``scan_en``. The gated banks lost their hold multiplexers. The banks, their enables and the ones left free-running are in the specification's Clock gating section. Synthesis went from 42,182 to 33,760 cells.
* Floorplan (987f8fb): the outline set at RTL freeze is kept rather than sized from each netlist. The starting utilization falls to 50.5%.
* Clock tree (8dbbec5): the tree builder clocked the gated banks up to 70 ps ahead of the free-running registers at SS, and the input port registers, mostly free-running, then missed hold by up to 68 ps against the mean arrival from which the port budgets count. The tree stage now puts ``BUFx4`` buffers in front of each gate until its registers' mean fast arrival meets the free-running registers' (102 buffers), and hold repair after the tree may add buffers up to 40% of the cells (its first try stopped with RSZ-0060 at 7,893). A macro clock tap may now join an ungated tree net near any of its loads (9a473ad): with the registers near the nested TLB gated, no ungated driver stood within 50 um of one macro's clock pin.
* Stage reports and their check (1077c6b, e23c55e, 6621b35, from run 010): gating slack in both modes at both corners at every stage, the registers behind the gates in ``shift``, and a per-gate tree report.
* Own checks (39e5138, 3b2e850): the floorplan checks hold the die to the outline of RTL freeze and report the utilization, with a bad input each.

How the run was made
--------------------

1. A development clone built the final RTL and flow (8dbbec5) with ``make final THREADS=8``, ran ``signoff run`` on it (SIGNOFF FAIL only on ``rebuilt`` and ``record``, since its views and figures were not yet committed), and ``make views defaults``. Its views and defaults were committed with the flow changes as 3b2e850.
2. A clean clone of 3b2e850, with the specification's lock beside it and an empty build folder, ran ``make -j4 signoff SIGNOFF_ARGS=--record THREADS=8`` in 71 minutes (03:30 to 04:41): synthesis, floorplan and placement to 03:37, clock tree to 03:40, global route to 03:43, detailed route to 03:55, two ECO rounds to 04:27 (the first rerouted every signal net after DRT-1231), views to 04:30, sign-off to 04:40, own scripts to 04:41.
3. Its place.def, route.def and final.def equal the development build's, and ``rebuilt`` found its views and defaults equal to the committed ones.
4. In the same clone, afterwards: ``signoff run --release --out build/signoff/release -j 8``, ``make check-signoff-cases``, ``make power-split``, ``make check-power-cases`` and ``make enable-activity ENABLE_GATES_ONLY=1``.

The ECO rounds::

  eco: round 1 from route, setup WNS 24.2 ps, hold WNS -17.3 ps (-17.3 ps with scan paths), 13 slew or load misses
  eco: 1596 cells added or resized, 3091 nets rerouted
  eco: incremental route stopped (DRT-1231), routing every signal net again
  eco: round 2 from final, setup WNS 24.6 ps, hold WNS -6.3 ps (-6.3 ps with scan paths), 0 slew or load misses
  eco: 79 cells added or resized, 158 nets rerouted

Sign-off
--------

The tool's closing lines::

  PASS  rebuilt      25 of 25 items passed, 16 s
  PASS  slack        36 of 36 items passed, 98 s
  PASS  power        4 of 4 items passed, 433 s
  PASS  clocks       16 of 16 items passed, 575 s
  PASS  drc          3 of 3 items passed, 629 s
          note: 22351 markers lie in 16 rules that stock blocks break too, and are not judged
  PASS  mutants      2 of 2 items passed, 681 s
          note: survivor 7 (all): rtl/itp_walk_cache.v:220: '~clear_load' stuck at 1 in 'user_c & ~clear_load', in the logic of u_walk_pipeline.u_guest_cache.gen_user.write_user
          note: survivor 12 (all): rtl/itp_clock_gate.v:10: u_walk_pipeline.gen_context[0].u_context.u_guest_gate.test_enable stuck at 1 at pin SE of u_registers.gen_counter[4].u_gate.u_icg
          note: survivor 29 (all): rtl/itp_walk_cache.v:147: bit 2 of '~(match - 4'd1)' stuck at 1, in the logic of u_walk_pipeline.u_guest_cache.lowest_match (Yosys's $not, pin Y, bit 2 of 4)
          note: survivor 95 (control): rtl/itp_registers.v:302: u_registers.gen_counter[1].count_q[18] stuck at 0 in 'count_q + {29'd0, step}', in the logic of u_registers.gen_counter[1].count_q (Yosys's $add, pin A, bit 18 of 32)
  PASS  goals        3 of 3 items passed, 0 s
  figures: bench_crossing_rate_permille=1000 bench_lookup_rate_permille=1000 synth_cells=33760 die_area_um2=32257 core_area_um2=30693 cell_area_um2=6795.1 wire_length_um=4.1813e+05 power_mw=43.657 period_ns=1.176 setup_slack_ns=0.02463 hold_slack_ns=0.007921 timed_endpoints=37648 exceptions=22 excepted_endpoints=4016 max_delays_ns=1.176
  SIGNOFF PASS itp: 29 passed; not applicable: frozen, antenna, levels, faults, record

The record rewrote runs/signoff.csv: power 49.1199 to 43.6574 mW, setup 62.1 to 24.6 ps, hold 6.5 to 7.9 ps, synthesis cells 42,182 to 33,760, cell area 6,930.5 to 6,795.1 um2. Items from build/signoff/full/report.json::

  slack | setup/func/SS | 0.02463 ns (at least 0), u_walk_pipeline.gen_context[2].u_context.state[2]$_SDFF_PP0_/QN to u_walk_pipeline.u_nested_tlb.u_tag_ram.u_macro/addr_in[4]
  slack | hold/func/SS | 0.019849 ns (at least 0), u_prefetch_tlb.probe_vpn_q[11]$_DFF_P_/QN to u_prefetch_tlb.gen_entry[1].vpn_q[13]$_DFF_P_/SI
  slack | hold/func/FF | 0.007921 ns (at least 0), u_prefetch_tlb.gen_entry[5].ppn_q[1]$_DFF_P_/QN to u_prefetch_tlb.gen_entry[7].ppn_q[10]$_DFF_P_/SI
  slack | setup/shift/SS | 0.41985 ns (at least 0), u_registers.held_addr_q[9]$_DFF_P_/QN to u_registers.gen_counter[9].u_gate.u_icg/ENA
  ir | drop/VSS | 1.2696 % (at most 2), 8.89 mV at clkbuf_3_7__f_clk_regs (110.214, 47.52)
  clocks | port_skew/func/SS/clk | 0.03805 ns (at most 0.0588), u_walk_pipeline.u_l2_port.response_pte_q[40]$_DFF_P_/CLK at 0.3411, mean 0.3792; 0 of 1391 port registers over
  clocks | slew/func/TT | 31.788 ps (at most 60), u_walk_pipeline.u_l2_port.response_pte_q[40]$_DFF_P_/CLK; 0 of 8566 pins over
  power | total | 43.66 mW on the run test=workload, mode func, corner TT

``signoff run --release`` on the same build, afterwards::

  PASS  rebuilt      25 of 25 items passed, 16 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS itp: 30 passed; not applicable: frozen, antenna, levels, faults

As before, the release bars judge the command's own checks; the capacitance row in signoff/pending has a key of the project's own and does not show in this verdict.

The project's own scripts::

  check_scan_shift: all 8 chains shift
  check_reset_outputs: all 7 control outputs known
  check_stages: PASS extracted WNS 24.6 ps within 30 ps of the tree's 37.8 ps (-13.2 ps)
  check_stages: NOTE floorplan utilization 50.46% in that outline (53% at RTL freeze)
  check_stages: all passed
  check_rc: FAIL 45.3% of 4970 nets within 10%, need 90%
  check_timing_model: pass, every model slack within 2.0 ps optimistic and 10.0 ps pessimistic of the flat block's, and no port fails against a model alone

``make signoff`` exits with an error, because the capacitance correlation fails. The scan chains hold 1,211 or 1,212 flops on ``clk`` and 88 on ``pclk``; every chain shifts its pattern with the gates in place and ``scan_en`` at 1.

Power, before and after
-----------------------

Both columns are ``make power-split`` on the sign-off run's power check (workload run ``test=workload``, mode ``func``, TT, extracted parasitics): release 1.0.2's clean build (run 008) and this one.

==================== ======== ======== ========== ==========
Group                Before   After    Cells      Cells
                     mW       mW       before     after
==================== ======== ======== ========== ==========
Clock tree           4.35     2.54     750        1,630
Registers            7.29     3.12     8,569      8,566
Combinational logic  3.55     4.07     37,563     35,385
Logic and tree       15.19    9.73
Macros               33.93    33.93    7          7
Total                49.12    43.66
==================== ======== ======== ========== ==========

The combinational cell counts leave out the fill, tap and decap cells. Logic and clock tree fell by 5.46 mW, 36%, against the target of a fifth (12.15 mW or less). Combinational power rose 0.52 mW, most of it in the fill pipeline's and the walk contexts' logic (+0.31 and +0.18 mW); the split does not separate hold buffers from other logic.

By unit, in mW (clock tree, registers, logic):

=============================== ===================== =====================
Unit                            Before                After
=============================== ===================== =====================
``u_prefetch_tlb``              0.84, 1.37, 0.45      0.23, 0.16, 0.46
``u_walk_pipeline`` contexts    0.63, 0.98, 0.40      0.19, 0.18, 0.57
``u_walk_pipeline`` own         0.51, 0.80, 0.33      0.14, 0.21, 0.31
``u_recent_pages``              0.44, 0.70, 0.31      0.25, 0.17, 0.30
``u_walk_pipeline.u_l2_port``   0.34, 0.59, 0.14      0.20, 0.20, 0.14
``u_registers``                 0.34, 0.57, 0.01      0.19, 0.06, 0.01
``u_crossing_queue``            0.09, 0.15, 0.01      0.03, 0.02, 0.02
``u_crossing_detector``         0.13, 0.26, 0.08      0.16, 0.26, 0.10
``u_fill_pipeline``             0.46, 1.24, 1.63      0.48, 1.24, 1.93
Walk caches and nested TLB      0.57, 0.63, 0.20      0.69, 0.63, 0.24
=============================== ===================== =====================

The two fill-bus stages are enabled in 60% of cycles and stay as they were; they are now the largest share of the logic's power (3.66 mW). The 97 new gates are enabled in 1.2% of cycles on average, weighted by their registers, and all 105 in 10.7% (``make enable-activity ENABLE_GATES_ONLY=1``; 0.0% for two L2-table entries and the ``ncr3`` registers, 15.1% for the two lookup counters).

Clock tree and cells
--------------------

============================================= ============== ==============
Figure                                        Release 1.0.2  Release 1.1
============================================= ============== ==============
Cells, fill and taps left out                 46,882         45,581
Cell area                                     6,930.5 um2    6,795.1 um2
Hold buffers                                  3,987          9,569
Clock gates                                   8              105
Clock-tree cells, gates included              750            1,630
Registers behind gates                        2,784          7,349
``clk`` latency at SS, sign-off               287.0 ps mean  379.2 ps mean
``clk`` skew at SS, sign-off                  53.8 ps        64.0 ps
Port-register skew from the mean, SS          21.6 ps        38.1 ps
============================================= ============== ==============

reports/cts_gates.txt gives each gate's subtree: 12 to 552 registers, 3 to 42 buffers (790 in all), the gate within 12.2 um of its registers' centroid, skew inside a subtree at most 14.4 ps at SS, and the subtree's mean from 16.8 ps below to 24.4 ps above the clock's mean at SS, and from 10.9 below to 12.3 above at FF, where the tree stage balanced them. The report also lists the ``pclk`` gate against ``clk``'s mean (-232.1 ps), which means nothing. The macro clock taps lead the earliest launching register by 15.6 to 32.4 ps at FF, with one hold buffer at a macro input (63 in release 1.0.2).

Timing by stage, slow corner (place, tree, global route, final): setup +145.9, +37.8, +31.0, +24.6 ps against 60, 30, 15 and 0; the clock gates' own setup +212.9, +46.2, +31.0, +24.8 ps, at a recent-page entry's gate; the drift -13.2 ps. The extracted slack now comes out below the tree's, not above it as in release 1.0.2. The worst path is a walk context's state into the nested TLB's tag macro, as before. Why the sign changed was not analysed further; the routed clock reaches the registers 26 ps earlier on average than the tree's estimate (405.3 to 379.2 ps at SS).

Bad inputs
----------

``make check-signoff-cases`` passed, each own check failing on its bad input. The timing-model check's no-margins case was release 1.0.1's SS model; against this layout it also failed, but not at input setup, where its grep looks, since that model belongs to another netlist. The case is now this release's own nominal SS model (tests/cases/check_timing_model_no_margins), which fails at all 2962 slacks, every one optimistic; of the ten listed of each kind, by up to 16.1 ps at input setup, 19.5 at input hold, 9.2 at output setup and 29.0 at output hold. The models with 20 ps more margin read 20.5 ps pessimistic, and the late redirect budget fails alone, as before. ``make check-power-cases`` failed on each of its four bad inputs.

Findings
--------

* The mutant score fell from 96.7% to 90.0% (all) and from 100% to 95% (control). Survivor 12 holds a counter gate's test enable at 1: the gate then opens in cycles where the counter adds 0, so nothing changes. Survivor 95 holds bit 18 of a counter's adder input at 0, which shows only after 262,144 events; the workload runs 62,066 cycles. Survivor 29 shows only when two ways of a guest-cache set hold the same tag. The testbench is locked, so no test was added.
* Coverage reads 99.73% of lines and 99.30% of branches (99.74% and 99.34% before). The two lines and two branches not reached are the same as before; the gated banks' hold branches, all reached, left the count.
* Hold buffers rose from 3,987 to 9,569. The gated banks hang on branches that part from the free-running tree near the root, so paths between them see the 5% derate on most of the clock path at both ends. Scan chains stitched by clock gate were not tried.
* The shift stand-alone SDCs take their reference arrival from a session that reads constraints/shift.sdc as it is, which leaves the registers behind the gates out of the mean (flow/scripts/handoff_arrival.tcl). The models' margins are measured against the flat block, so the timing-model check does not see this.

Probe away from the operating point
-----------------------------------

``make views-probe`` ran in the same clone afterwards, at ``func`` SS and FF:

============================ ================================== ===================================
Case                         SS, model minus flat               FF, model minus flat
============================ ================================== ===================================
10 fF on every output        -0.9 to -0.1 ps                    -0.9 to -0.1 ps
BUFx12f on every data input  -7.1 to +2.4 ps                    -2.6 to +0.2 ps
============================ ================================== ===================================

With the stronger driver, 428 input hold slacks at SS read more than the check's 2.0 ps optimistic, among them the fill bus's inputs (``fill_in_data[322]``, +2.4 ps), where the flat block keeps 25.1 ps of hold or more. Release 1.0.2's models stayed within 0.2 ps optimistic in the same probe. The models' input constraints are scalar, taken at BUFx4's slew, so a sharper slew moves the block's hold by more than they carry; why this release's ports move more was not analysed. The integration notes ask for 3 ps of hold margin at the inputs at SS with drivers much stronger than BUFx4.

What was not run
----------------

* The enable activity comes from an RTL simulation of the workload run, not from the gate-level simulation that the power check reads; the bench's summary line was equal.
* No build at a thread count other than 8, and no chip-level timing with the models.

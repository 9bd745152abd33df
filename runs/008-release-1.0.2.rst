Release 1.0.2: timing models that bound the block
=================================================

Release 1.0.1's timing models held none of the block's on-chip variation: OpenSTA's ``write_timing_model`` sets the SDC's derates aside, and each model had one clock-to-output value for each edge. Read as the new integration notes say, release 1.0.1's SS model reads up to 33 ps optimistic at input setup and 48 ps at output hold against the flat block. Its stand-alone SDC, one for each mode, took ``-max`` budgets from SS and ``-min`` budgets from FF, so at the other corners a model read ports up to 103 ps optimistic or pessimistic, and at SS an input (``scan_in[2]``) failed hold against its model while it passed flat.

Release 1.0.2 keeps the layout and changes the views and their check (commits 6d15b11 and 551ec6b):

* flow/scripts/handoff_sdc.tcl writes one stand-alone SDC for each mode and corner, from that corner's reference arrival, with four lines that take every derate off the models' cell.
* flow/scripts/views.tcl writes a nominal model for each mode and corner; flow/scripts/block_figures.tcl records the flat block's slack at every port and edge under the block's own SDC, and flow/scripts/model_readback.tcl the nominal model's under the stand-alone SDC. flow/scripts/model_margins.py adds the difference, plus 0.5 ps, to each input's setup and hold constraint, and to each output's clock-to-output delay: the setup shortfall in the late model and the hold shortfall in the early one.
* ``make check-views`` reads the early model with ``-min`` and the late one with ``-max``, with the stand-alone SDC of the same mode and corner, and compares every port with the flat block, taking no difference out (limits: 2 ps optimistic, 10 ps pessimistic, and no port failing against a model alone).
* ``make signoff`` builds from an empty folder: it used to stop for want of a rule for final.spef.

.. image:: 007-release-1.0.1.png

The layout is release 1.0.1's. The picture, made again from this run's final database by scripts/layout_dump.tcl and scripts/layout_picture.py, was byte-equal to run 007's, which is shown.

How the run was made
--------------------

1. The views were first built from the release 1.0.1 build of c837d45 (its clone brought to the new commits, so that make rebuilt no stage before the views), committed with the flow changes as 6d15b11, and the final.spef rule and ``make views-probe`` followed as 551ec6b.
2. A clean clone of 551ec6b, with an empty build folder, ran ``make -j4 signoff SIGNOFF_ARGS=--record THREADS=8`` on cores 0 to 7, in 52 minutes: synthesis to 23:10, floorplan and grid to 23:11, scan and placement to 23:16, clock tree to 23:18, global route to 23:20, detailed route to 23:33, two ECO rounds to 23:45, GDS at 23:45, views and defaults at 23:47, the sign-off command to 23:59, the own scripts to 00:01.
3. Its place.def, the clock-tree and global-route reports, grt_slow.spef, route.def and final.def were compared with the build of release 1.0.1 (run 007's second clone) and were equal; final.spef differs only in its ``*DATE`` line. Its views were equal to the committed ones, byte for byte.
4. In the same clone, ``signoff run --release --out build/signoff/release -j 8`` and ``make check-signoff-cases`` ran afterwards. ``make check-bench-cases`` and ``make views-probe`` ran on the build of step 1, at the content of 551ec6b.

The ECO rounds, as in release 1.0.1::

  eco: round 1 from route, setup WNS 62.0 ps, hold WNS -9.4 ps (-9.4 ps with scan paths), 21 slew or load misses
  eco: 601 cells added or resized, 1192 nets rerouted
  eco: round 2 from final, setup WNS 62.1 ps, hold WNS 7.4 ps (7.4 ps with scan paths), 0 slew or load misses
  eco: nothing to repair

Sign-off
--------

The tool's closing lines::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      25 of 25 items passed, 23 s
  PASS  slack        36 of 36 items passed, 109 s
  PASS  drc          3 of 3 items passed, 700 s
          note: 20945 markers lie in 16 rules that stock blocks break too, and are not judged
  PASS  mutants      2 of 2 items passed, 740 s
          note: survivor 7 (all): rtl/itp_walk_cache.v:220: '~clear_load' stuck at 1 in 'user_c & ~clear_load', in the logic of u_walk_pipeline.u_guest_cache.gen_user.write_user
  PASS  goals        3 of 3 items passed, 0 s
  figures: bench_crossing_rate_permille=1000 bench_lookup_rate_permille=1000 synth_cells=42182 die_area_um2=32257 core_area_um2=30693 cell_area_um2=6930.5 wire_length_um=4.381e+05 power_mw=49.12 period_ns=1.176 setup_slack_ns=0.062059 hold_slack_ns=0.006544 timed_endpoints=37467 exceptions=22 excepted_endpoints=3986 max_delays_ns=1.176
  SIGNOFF PASS itp: 29 passed; not applicable: frozen, antenna, levels, faults, record

``rebuilt`` now holds 25 items: the 12 models, the 6 stand-alone SDCs, the LEF abstract and the 6 flow-defaults files, each equal to the one just built. The record rewrote runs/signoff.csv with the same 15 figures as release 1.0.1's. Items from build/signoff/full/report.json::

  slack | setup/func/SS | 0.062059 ns (at least 0), u_walk_pipeline.gen_context[3].u_context.state[1]$_SDFF_PP0_/QN to u_walk_pipeline.u_host_cache.u_pointer_ram.u_macro/addr_in[1]
  slack | hold/func/SS | 0.014418 ns (at least 0), u_walk_pipeline.u_guest_cache.tag_c[1]$_DFF_P_/QN to u_walk_pipeline.u_guest_cache.gen_way[2].capture_frame[5]$_DFF_P_/SI
  slack | hold/func/FF | 0.006544 ns (at least 0), fetch_addr1[44] to u_crossing_detector.fetch_addr1_q[44]$_DFF_P_/D
  slack | setup/shift/SS | 0.4554 ns (at least 0), u_registers.held_addr_q[8]$_DFFE_PP_/QN to u_registers.counter_q[7][31]$_SDFF_PP0_/D
  ir | drop/VSS | 1.1563 % (at most 2), 8.09 mV at clkbuf_0_clk (110.214, 73.98)
  clocks | port_skew/func/SS/clk | 0.021553 ns (at most 0.0588), u_fill_pipeline.stage1_data_q[397]$_DFF_P_/CLK at 0.2654, mean 0.287; 0 of 1391 port registers over
  clocks | slew/func/TT | 35.074 ps (at most 60), u_fill_pipeline.stage1_data_q[309]$_DFF_P_/CLK; 0 of 8569 pins over

``signoff run --release`` on the same build, afterwards::

  PASS  rebuilt      25 of 25 items passed, 22 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS itp: 30 passed; not applicable: frozen, antenna, levels, faults

As before, the release bars judge the command's own checks; the capacitance row in signoff/pending has a key of the project's own and does not show in this verdict.

The project's own scripts::

  check_scan_shift: all 8 chains shift
  check_reset_outputs: all 7 control outputs known
  check_stages: PASS extracted WNS 62.1 ps within 30 ps of the tree's 32.3 ps (+29.8 ps)
  check_stages: all passed
  check_rc: FAIL 47.3% of 5505 nets within 10%, need 90%
  check_timing_model: pass, every model slack within 2.0 ps optimistic and 10.0 ps pessimistic of the flat block's, and no port fails against a model alone

``make signoff`` exits with an error, because the capacitance correlation fails.

The timing-model check
----------------------

Each model slack minus the flat block's, at SS and FF in ``func`` (build/flow/check_views/report.txt; TT and ``shift`` alike)::

  check_timing_model: func slow
  check_timing_model:   2962 slacks compared, 76 unchecked in both
  check_timing_model:   port   check  count  worst flat  worst model  most optimistic                 most pessimistic
  check_timing_model:   input  hold     796       +29.5        +29.0    -0.5 at fill_in_data[476]         -0.5 at fill_in_data[117]
  check_timing_model:   input  setup    790       +65.7        +65.2    -0.5 at apb_pwdata[6]             -0.5 at apb_paddr[4]
  check_timing_model:   output hold     692       +85.8        +85.2    -0.5 at fill_out_data[73]         -0.5 at fill_out_data[82]
  check_timing_model:   output setup    684      +287.6       +287.1    -0.5 at l2_req_valid              -0.5 at fill_out_data[100]
  check_timing_model: func fast
  check_timing_model:   2962 slacks compared, 76 unchecked in both
  check_timing_model:   port   check  count  worst flat  worst model  most optimistic                 most pessimistic
  check_timing_model:   input  hold     796        +6.5         +6.0    -0.5 at itlb_req_vpn[25]          -0.5 at apb_paddr[8]
  check_timing_model:   input  setup    790      +246.0       +245.5    -0.5 at apb_pwdata[6]             -0.5 at apb_paddr[11]
  check_timing_model:   output hold     692       +39.2        +38.7    -0.5 at fill_out_data[75]         -0.5 at fill_out_data[100]
  check_timing_model:   output setup    684      +385.5       +385.0    -0.5 at itlb_rsp_ppn[23]          -0.5 at fill_out_data[100]

Every compared slack of every model, in both modes at every corner, reads 0.5 ps below the flat block's, the guard that the margins add. The 76 unchecked slacks are the scan ports' setup and the resets' hold, false in ``func``, the test controls, held by case analysis, and ports that the logic leaves unread or drives constant (``apb_paddr[1:0]``, ``apb_penable``, ``apb_pprot``, nine ``l2_rsp_pte`` bits, ``l2_req_addr[2:0]``).

The margins of the ``func`` SS models (build/flow/handoff/margins_func_slow.txt)::

  model_margins: func slow setup  1580 tables, margin    +7.3 ps at apb_pwdata[20] rise to  +253.2 ps at rst_n fall; nominal model over the flat block +3.7 to +252.7 ps and stand-alone SDC over the block's -0.0 to +3.7 ps
  model_margins: func slow hold   1592 tables, margin   +10.4 ps at apb_pwdata[20] rise to   +27.1 ps at scan_in[0] fall; nominal model over the flat block +6.7 to +22.9 ps and stand-alone SDC over the block's +3.1 to +3.7 ps
  model_margins: func slow late   1368 tables, margin    +0.6 ps at apb_prdata[14] rise to   +15.6 ps at l2_req_valid fall; nominal model over the flat block +0.2 to +15.4 ps and stand-alone SDC over the block's -0.7 to +0.0 ps
  model_margins: func slow early  1384 tables, margin   -56.7 ps at l2_req_valid rise to   -26.4 ps at apb_prdata[21] fall; nominal model over the flat block +25.9 to +56.8 ps and stand-alone SDC over the block's -0.5 to +0.1 ps

Apart from ``rst_n`` and ``presetn``, the input setup margins run to +33.6 ps (``l2_req_ready``). The largest margins, +253.2 ps on ``rst_n`` and +54.6 ps on ``presetn``, are the clock insertion that their ``set_max_delay -ignore_clock_latency`` bound leaves out of the flat slack while the model's setup arc holds it.

The three bad inputs (``make check-signoff-cases``), at ``func`` SS:

* Release 1.0.1's SS model, renamed as the early and the late model: 2962 findings, every one optimistic (by +7.3 to +33.0 ps at input setup without the resets, +10.1 to +26.6 ps at input hold, +8.9 to +23.0 ps at output setup, +18.1 to +47.7 ps at output hold).
* The models with 20 ps more on every margin: 2962 findings, each pessimistic by 20.5 ps, none optimistic.
* The stand-alone SDC with the ``redirect_*`` setup budget 20 ps late: one finding, ``FAIL func slow input setup redirect_valid: model 277.6 ps, flat 298.1 ps, pessimistic by 20.5 ps (bound 10.0 ps)``.

``make views-probe`` changed both SDCs alike and ran the check at ``func`` SS and FF. With 10 fF on every output in place of 3, the models read 0.1 to 0.9 ps below the flat block; with ``BUFx12f_ASAP7_75t_R`` on every data input in place of BUFx4, from 6.2 ps below (input setup at ``fill_in_data[540]``, SS) to 0.2 ps above (output setup, SS). Both passed the check's limits.

Findings
--------

* The margins come from the same flat slacks that the check compares with, at the same operating point. There, the check shows that the models are written, named and read as the notes say, and that the stand-alone SDCs give the block's budgets; it is not an independent measure of the models' error. The probe is the only look away from that point, at one load and one driver.
* The nominal models' clock-to-output values came out 7.8 to 10.7 ps larger than release 1.0.1's, on the same layout, when only the stand-alone SDC's ``-min`` delays had changed (from FF's arrival to each corner's own). Their setup and hold constraints were unchanged. The cause in ``write_timing_model`` was not found; the margins take the nominal model as read back, so the delivered models do not depend on it.
* In ``shift``, ``rst_n`` has setup arcs to both clocks, and both take the margin of its worse check.

What was not run
----------------

* No chip-level timing with the models, and no timer but OpenSTA read them.
* The repeat of the layout was shown against one earlier build at 8 threads.
* The DRC deck ran on the 66 windows that sign-off drew, not on all 330.

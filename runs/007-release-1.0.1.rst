Release 1.0.1: a build that repeats
===================================

Release 1.0 did not repeat from the clock tree on: a second clean build of its commit made a slightly different layout, so its views differed from the committed ones and the sign-off command's ``rebuilt`` check failed there (runs/006-release-1.0.rst). The cause was ``optimize_mirroring`` after the clock tree's legalization, which broke ties between mirrored orientations differently from run to run. Commit c837d45 drops that one step from flow/scripts/cts.tcl and changes nothing else. This run built the release twice from empty build folders at that commit, committed the views and defaults of the first build, and signed off the second.

.. image:: 007-release-1.0.1.png

Colours as in the placement record.

How the run was made
--------------------

1. Two clean clones of c837d45, each with an empty build folder, ran ``make final views defaults THREADS=8`` side by side, the first on cores 0 to 7 and the second on cores 8 to 14 (``taskset``). The first took 38 minutes: synthesis to 19:53, floorplan and grid to 19:54, scan and placement to 19:59, clock tree to 20:02, global route to 20:04, detailed route to 20:15, two ECO rounds to 20:25, GDS at 20:26, views and defaults at 20:30.
2. The two builds were compared file by file. Equal: place.def, the clock-tree and global-route reports, grt_slow.spef, route.def, final.def, the layout picture, the LEF abstract, the six timing models, both stand-alone SDCs, the gate netlist and the six flow-defaults files. final.spef and itp.spef differ only in their ``*DATE`` line, and final.gds in its time stamps.
3. In the first clone, ``make views-commit defaults-commit`` copied its views and defaults, which were committed as e4ec67f with no other change.
4. The second clone was brought to e4ec67f and ran ``make signoff SIGNOFF_ARGS=--record THREADS=8``. Make rebuilt no stage, since no stage's input had changed. ``rebuilt`` therefore compared the views and defaults of one build with the committed ones of the other.
5. ``signoff run --release --out build/signoff/release -j 8`` ran afterwards in the second clone. In the first clone, ``make check-views-case check-signoff-cases`` and ``make check-bench-cases`` ran on the same commit.

The ECO rounds, equal in both builds::

  eco: round 1 from route, setup WNS 62.0 ps, hold WNS -9.4 ps (-9.4 ps with scan paths), 21 slew or load misses
  eco: 1 ports without a buffer, 1 tie cells shared by macros and cells
  eco: 601 cells added or resized, 1192 nets rerouted
  eco: 0 violations
  eco: round 2 from final, setup WNS 62.1 ps, hold WNS 7.4 ps (7.4 ps with scan paths), 0 slew or load misses
  eco: nothing to repair

Sign-off
--------

The tool's closing lines::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      15 of 15 items passed, 2 s
  PASS  drc          3 of 3 items passed, 598 s
          note: 20945 markers lie in 16 rules that stock blocks break too, and are not judged
  PASS  mutants      2 of 2 items passed, 672 s
          note: survivor 7 (all): rtl/itp_walk_cache.v:220: '~clear_load' stuck at 1 in 'user_c & ~clear_load', in the logic of u_walk_pipeline.u_guest_cache.gen_user.write_user
  PASS  goals        3 of 3 items passed, 0 s
  figures: bench_crossing_rate_permille=1000 bench_lookup_rate_permille=1000 synth_cells=42182 die_area_um2=32257 core_area_um2=30693 cell_area_um2=6930.5 wire_length_um=4.381e+05 power_mw=49.12 period_ns=1.176 setup_slack_ns=0.062059 hold_slack_ns=0.006544 timed_endpoints=37467 exceptions=22 excepted_endpoints=3986 max_delays_ns=1.176
  SIGNOFF PASS itp: 29 passed; not applicable: frozen, antenna, levels, faults, record

Items from build/signoff/full/report.json::

  slack | setup/func/SS | 0.062059 ns (at least 0), u_walk_pipeline.gen_context[3].u_context.state[1]$_SDFF_PP0_/QN to u_walk_pipeline.u_host_cache.u_pointer_ram.u_macro/addr_in[1]
  slack | hold/func/SS | 0.014418 ns (at least 0), u_walk_pipeline.u_guest_cache.tag_c[1]$_DFF_P_/QN to u_walk_pipeline.u_guest_cache.gen_way[2].capture_frame[5]$_DFF_P_/SI
  slack | hold/func/FF | 0.006544 ns (at least 0), fetch_addr1[44] to u_crossing_detector.fetch_addr1_q[44]$_DFF_P_/D
  slack | setup/shift/SS | 0.4554 ns (at least 0), u_registers.held_addr_q[8]$_DFFE_PP_/QN to u_registers.counter_q[7][31]$_SDFF_PP0_/D
  ir | drop/VDD | 1.06 % (at most 2), 7.42 mV at clkbuf_leaf_285_clk_regs (127.224, 24.57)
  ir | drop/VSS | 1.1563 % (at most 2), 8.09 mV at clkbuf_0_clk (110.214, 73.98)
  clocks | port_skew/func/SS/clk | 0.021553 ns (at most 0.0588), u_fill_pipeline.stage1_data_q[397]$_DFF_P_/CLK at 0.2654, mean 0.287; 0 of 1391 port registers over
  clocks | slew/func/TT | 35.074 ps (at most 60), u_fill_pipeline.stage1_data_q[309]$_DFF_P_/CLK; 0 of 8569 pins over

The project's own scripts::

  check_scan_shift: all 8 chains shift
  check_reset_outputs: all 7 control outputs known
  check_stages: PASS extracted WNS 62.1 ps within 30 ps of the tree's 32.3 ps (+29.8 ps)
  check_stages: PASS SLVT 4334 of 46882 instances, 9.2% <= 35%
  check_stages: all passed
  check_rc: FAIL 47.3% of 5505 nets within 10%, need 90%
  check_timing_model: pass, every residual within 3.0 ps

The split by cause (build/flow/reports/rc_causes.txt)::

  5505 nets judged, 2900 (52.7%) outside the band
  85.1% of them within 10% of the same per-layer figures on their detailed-route wires
  coupling      1620    55.9%     +16.8%      53.8%
  over_macro     444    15.3%     +65.6%      36.5%
  route            2     0.1%      -2.0%      65.3%
  stub           834    28.8%     +37.5%      46.7%

The timing-model check at SS in ``func`` (model minus flat, the known differences, and the residual)::

  port   check  clock  count  model-flat  SDC corner  model derates  median  worst residual
  input  hold   clk      747      -64.7      -89.7         +22.9    +7.7    +1.2 at itlb_req_vpn[10]
  input  setup  clk      740      +33.0       +0.0         +32.2   exact    +1.0 at fill_in_data[204]
  output hold   clk      657     +110.3      +89.7         +24.9    -3.8    -0.4 at scan_out[3]
  output setup  clk      650       -0.5       +0.0          +0.0   exact    -0.5 at fill_out_data[117]

``make signoff`` exits with an error, because the capacitance correlation fails. On the first clone, ``make check-signoff-cases`` saw every own script fail on its bad input (for example ``FAIL func slow input setup redirect_valid: ... off by -19.2 ps`` for the timing-model check), and ``make check-bench-cases`` saw the bench catch all 12 planted faults and the early squash case.

========================== ============ ============ ==============
Stage (setup WNS at SS)    Margin       Release 1.0  Release 1.0.1
========================== ============ ============ ==============
Placement, ideal clocks    60 ps        +112.4 ps    +112.4 ps
Clock tree                 30 ps        +35.5 ps     +32.3 ps
Global route               15 ps        +26.9 ps     +41.1 ps
Final, extracted           0            +52.3 ps     +62.1 ps
Hold at FF (sign-off)      0            +7.9 ps      +6.5 ps
========================== ============ ============ ==============

The placement is the same as release 1.0's (equal place.def). Without the mirroring step the tree reads 3.2 ps lower, as the two trial runs in run 006 showed, and the later stages read higher. The post-route drift is +29.8 ps against the specification's 30 ps: the final slack is higher than the tree's, and a route that gains 0.2 ps more would break the drift target while timing improves. The fast-corner hold is at an input port (fetch_addr1[44]), 6.5 ps, down from 7.9 ps.

``signoff run --release`` on the same build, afterwards::

  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS itp: 30 passed; not applicable: frozen, antenna, levels, faults

As in release 1.0, the release bars judge the command's own checks; the capacitance row in signoff/pending has a key of the project's own and does not show in this verdict.

What was not run
----------------

* The repeat was shown for two builds on one machine, both at 8 threads. No build at another thread count was compared.
* The DRC deck ran on the 66 windows that sign-off drew, not on all 330.
* No chip-level timing with the views.

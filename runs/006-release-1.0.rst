Release 1.0
===========

This run built the release from an empty build folder and signed it off. Its layout differs from run 004's in the ECO only: the ECO now reads the extraction before the port budgets and repairs hold below 5 ps to 8 ps (runs/005-capacitance-and-port-hold.rst), and the clock tree takes its cells from the set-up's list, which gave the same tree. The hand-off views, the stand-alone SDC and the flow defaults are new.

.. image:: 006-release-1.0.png

Colours as in the placement record.

How the run was made
--------------------

1. A clean clone of commit 4676a98, with an empty build folder, ran ``make final views defaults THREADS=8``: synthesis to 16:29, floorplan and grid to 16:31, scan and placement to 16:38, clock tree to 16:41, global route to 16:43, detailed route to 16:57, three ECO rounds to 17:16, GDS at 17:18, views and defaults at 17:23 (55 minutes in all).
2. ``make views-commit defaults-commit`` copied the abstract, the six timing models, the two stand-alone SDCs and the defaults, and they were committed as a7941a0 with no other change to a stage's input.
3. The clone was brought to a716707, whose further changes are the capacitance-study scripts, and ran ``make signoff SIGNOFF_ARGS=--record THREADS=8``. Make rebuilt no stage, since no stage's input had changed, and ran ``signoff run`` and the project's own scripts. The later commits up to the release change only documents and this record.

The ECO rounds::

  eco: round 1 from route, setup WNS 52.7 ps, hold WNS -10.0 ps (-10.0 ps with scan paths), 64 slew or load misses
  eco: 540 cells added or resized, 1067 nets rerouted
  eco: 0 violations
  eco: 24 cells added or resized, 47 nets rerouted
  eco: round 3 from final, setup WNS 52.3 ps, hold WNS 8.0 ps (8.0 ps with scan paths), 0 slew or load misses
  eco: nothing to repair

Sign-off
--------

The tool's closing lines::

  PASS  rebuilt      15 of 15 items passed, 2 s
  PASS  slack        36 of 36 items passed, 106 s
  PASS  drc          3 of 3 items passed, 649 s
          note: 20902 markers lie in 17 rules that stock blocks break too, and are not judged
  PASS  mutants      2 of 2 items passed, 696 s
          note: survivor 7 (all): rtl/itp_walk_cache.v:220: '~clear_load' stuck at 1 in 'user_c & ~clear_load', in the logic of u_walk_pipeline.u_guest_cache.gen_user.write_user
  PASS  goals        3 of 3 items passed, 0 s
  figures: bench_crossing_rate_permille=1000 bench_lookup_rate_permille=1000 synth_cells=42182 die_area_um2=32257 core_area_um2=30693 cell_area_um2=6932.7 wire_length_um=4.3856e+05 power_mw=49.149 period_ns=1.176 setup_slack_ns=0.052282 hold_slack_ns=0.007857 timed_endpoints=37467 exceptions=22 excepted_endpoints=3986 max_delays_ns=1.176
  SIGNOFF PASS itp: 29 passed; not applicable: frozen, antenna, levels, faults, record

The project's own scripts::

  check_scan_shift: all 8 chains shift
  check_reset_outputs: all 7 control outputs known
  check_stages: PASS extracted WNS 52.3 ps within 30 ps of the tree's 35.5 ps (+16.8 ps)
  check_stages: all passed
  check_rc: FAIL 46.8% of 5512 nets within 10%, need 90%
  check_timing_model: pass, every residual within 3.0 ps

The split by cause from the same run (build/flow/reports/rc_causes.txt)::

  5512 nets judged, 2931 (53.2%) outside the band
  84.4% of them within 10% of the same per-layer figures on their detailed-route wires
  coupling      1642    56.0%     +17.1%      53.9%
  over_macro     424    14.5%     +64.6%      35.5%
  route            2     0.1%     -12.3%      57.4%
  stub           863    29.4%     +37.6%      46.6%

The timing-model check at SS in ``func`` (model minus flat, the known differences, and the residual)::

  port   check  clock  count  model-flat  SDC corner  model derates  median  worst residual
  input  hold   clk      747      -65.0      -89.5         +22.9    +7.4    +1.1 at itlb_req_vpn[10]
  input  setup  clk      740      +32.2       +0.0         +32.1   exact    -0.9 at itlb_req_vpn[10]
  output hold   clk      657     +111.2      +89.5         +25.5    -3.7    -0.3 at scan_out[3]
  output setup  clk      650       +0.4       +0.0          +0.0   exact    +0.4 at l2_req_id[0]

``make signoff`` exits with an error, because the capacitance correlation fails. On the same build, ``make check-signoff-cases`` saw every own script fail on its bad input (for example ``FAIL func slow input setup redirect_valid: ... off by -19.7 ps`` for the timing-model check), and ``make check-bench-cases`` saw the bench catch all 12 planted faults.

========================== ============ ============ ============
Stage (setup WNS at SS)    Margin       Run 004      Release 1.0
========================== ============ ============ ============
Placement, ideal clocks    60 ps        +112.4 ps    +112.4 ps
Clock tree                 30 ps        +35.5 ps     +35.5 ps
Global route               15 ps        +26.9 ps     +26.9 ps
Final, extracted           0            +46.6 ps     +52.3 ps
Hold at FF (sign-off)      0            +1.6 ps      +7.9 ps
========================== ============ ============ ============

``signoff run --release --out build/signoff/release -j 8`` on the same build, afterwards::

  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS itp: 30 passed; not applicable: frozen, antenna, levels, faults

The release bars judge the command's own checks. The open row in signoff/pending has a key of the project's own, so the capacitance target, which only the project's script measures, does not show in this verdict.

A second clean build
--------------------

A clean clone of a7941a0 ran the whole ``make signoff SIGNOFF_ARGS=--record THREADS=8`` in parallel with step 3. Its clock-tree database differed from the first build's in the orientation of 6 cells, and everything after it differed a little. Its first ECO round stopped on DRT-1231 in the incremental route and routed every signal net again (49 violations, cleared by the second round), and the final setup slack was +33.6 ps rather than +52.3 ps. It passed every check but one::

  SIGNOFF FAIL itp (not signed off): 28 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults, record

``rebuilt`` failed on 10 of 15 items, because the committed views and defaults come from the first build: for example ``itp/apb_pready/timing/cell_rise/values (264.80099 against 258.59338)`` in itp_slow.lib, and the correlation table (46.7% of 5,501 nets against 46.8% of 5,512).

The cause was found by running the clock-tree stage twice on the same placed database of the first build, at 8 threads: the two results differed in the orientation of 3 cells (for example ``_40151_`` N against FN). ``optimize_mirroring`` after the tree's legalization breaks ties between mirrored orientations differently from one run to the next. The placement stage, which also mirrors, gave identical databases in both builds, and the global-route stage run twice on the same clock-tree database gave identical reports. The flow therefore does not repeat exactly from the clock tree on, and a fresh build's views do not equal the committed ones. This is open, and the record check of the second build was not run (``not applicable: record``, with ``rebuilt`` failing).

After the release, the clock-tree stage was run twice more from the same placed database at 4 threads, in scratch copies of the scripts: with ``optimize_mirroring`` the two results differed in 3 cells again, and without it they were identical, at a cost of 3.2 ps of setup at the tree (+32.3 ps against +35.5 ps, margin 30 ps). The release keeps the stage as it was built. Dropping the step, and a clean build and sign-off at a single commit to show that the views then repeat, are the next work.

What was not run
----------------

* No clean build after a change to the clock-tree stage, so repeatability is not shown for any version of the flow.
* The DRC deck ran on the 66 windows that sign-off drew, not on all 330.

Clock gates in both modes, and the drift after the tree
=======================================================

The next release adds several dozen clock gates, one for each register bank, each an ``ICGx1_ASAP7_75t_R`` behind ``itp_clock_gate`` with its test enable on ``scan_en``. This run readies the flow for them on release 1.0.2's design, which has eight. The studies ran on copies of release 1.0.2's databases (build of 551ec6b), in sessions of their own under build folders outside the repository, and the last section on a clean build of the branch. Sign-off's own timing logs of release 1.0.2 served as the reference. Nothing in the RTL or the constraints changed.

Registers behind the gates in shift mode
----------------------------------------

OpenSTA passes no rising edge through an ICG whose SE is held at 1. Read as it is, constraints/shift.sdc leaves the 2,784 registers behind the eight gates without a clock in a flow session, as launch and as capture, and out of the mean clock arrival from which ``at_mean_arrival`` picks the port budgets' reference register. The enable checks (ENA against CLK) are timed either way. Sign-off times every one of these registers: its shift timing lists 8,481 clock sinks on ``clk`` and 5,568 setup and hold endpoints (D and SI) behind the gates.

Before this run, the flow's stage sessions loaded func only. The placement report (report.tcl) held the scan flops' SE pins at 1 after reading the SDC, and the repairs time the gated registers' scan paths with func constraints and ``scan_en`` free, which keeps the gates open. Sessions on final.odb with final.spef, both corners loaded, in shift mode:

================================== ================== ================== ==================
Figure (ps)                        Flow, shift.sdc    Flow, its own copy Sign-off
================================== ================== ================== ==================
Registers in the ``clk`` mean      5,697              8,481              8,481
Mean ``clk`` arrival, SS / FF      287.7 / 181.1      287.0 / 179.3      287.0 / 179.3
Setup WNS, SS                      +455.4             +455.4             +455.4
Hold WNS, SS / FF                  +24.7 / +8.0       +14.4 / +7.4       +14.4 / +6.5
Gated registers' hold, SS / FF     untimed            +14.4 / +7.4       +14.4 / +7.4
Gated registers' setup, SS         untimed            +9035.9            +9035.9
Gating setup, SS                   +9012.0            +9012.9            +9012.7
Gating hold, SS / FF               +211.2 / +116.4    +211.2 / +116.4    +211.2 / +116.4
================================== ================== ================== ==================

The block's worst shift hold at SS lies behind a gate (``u_walk_pipeline.u_guest_cache.gen_way[2].capture_frame[5]``, SI), and sign-off's reference register at FF (``u_host_cache.gen_way[0].write_tag[14]``) is one of the gated registers. The flow's copy of the SDC (build/flow/sdc/shift.sdc, written by flow/scripts/common.tcl) moves the case analysis on ``scan_en`` to the scan flops' SE pins and times nothing from ``scan_en``, so the gates stay open. The remaining 0.9 ps at FF is the known difference of a reference register picked with both corners loaded (run 005).

Gating slack at every stage
---------------------------

Each stage report now gives the gating figures in func, and flow/scripts/stage_shift.tcl writes a shift report for each stage from the stage's database, with the parasitics that the stage's own report used. The func figures of these sessions equal the released cts.txt, grt.txt, route.txt and final.txt. On release 1.0.2's databases (setup / hold, ps):

====== ====== ================== ================== ================== ================== ================== ==================
Stage  Corner Gating, func       Gating, shift      Gated registers    Sign-off gating    Sign-off gating    Sign-off gated
                                                    in shift           func               shift              registers, shift
====== ====== ================== ================== ================== ================== ================== ==================
place  SS     +464.2 / +28.6     +9288.2 / +28.6    +9098.6 / +12.3
place  FF     +511.5 / +12.3     +9335.5 / +12.3    +9346.5 / +0.3
cts    SS     +174.5 / +203.2    +8998.5 / +203.2   +9062.1 / +9.2
cts    FF     +344.0 / +109.3    +9168.0 / +109.3   +9270.4 / +4.9
grt    SS     +171.9 / +212.9    +8995.9 / +212.9   +9025.0 / +6.8
grt    FF     +342.9 / +116.2    +9166.9 / +116.2   +9268.3 / +5.1
route  SS     +188.9 / +210.9    +9012.9 / +210.9   +9035.2 / +14.5
route  FF     +352.7 / +116.3    +9176.7 / +116.3   +9267.7 / +2.3
final  SS     +188.9 / +211.2    +9012.9 / +211.2   +9035.9 / +14.4    +188.7 / +211.2    +9012.7 / +211.2   +9035.9 / +14.4
final  FF     +352.6 / +116.4    +9176.6 / +116.4   +9267.7 / +7.4     +351.3 / +116.4    +9175.3 / +116.4   +9266.4 / +7.4
====== ====== ================== ================== ================== ================== ================== ==================

Placement times ideal clocks, so the gated registers' hold there is not judged. scripts/check_stages.py passed every line on these reports, failed on tests/cases/check_stages_gating with exactly one line::

  check_stages: FAIL cts shift fast clock gating hold WNS -2.4 ps >= 0 ps

and still failed tests/cases/check_stages_margin on ``grt slow setup WNS 9.0 ps`` alone.

Drift after the tree
--------------------

Release 1.0.2 ended the tree at +32.3 ps and the extraction at +62.1 ps (+29.8 ps, against the 30 ps allowed). The clk setup slack of every endpoint at the tree, global route and detailed route, from sessions that reproduce each stage's report:

====================================== ============== ============ ============== ============== ==============
Endpoints                              Route - tree   Grt - tree   Route - grt    Required time  Arrival time
                                       (median)       (median)     (median)       (route - tree) (route - tree)
====================================== ============== ============ ============== ============== ==============
40 worst at the tree                   +21.0          -7.2         +28.1          -28.5          -49.1
40 worst at route                      +20.8          -9.3         +27.9          -28.1          -48.7
All 4,833 in the first 5,000 of each   -6.3           -29.4        +26.2          -32.3          -24.1
====================================== ============== ============ ============== ============== ==============

The worst paths run from registers into the SRAM inputs. The placement estimate with the set-up's RC puts the clock 31 ps later on average (mean latency 318.3 ps at the tree, 286.9 ps routed) and the data later too, so these paths read about 21 ps pessimistic. The set-up may raise that RC but never lower it, so this part stays. The rest came from global route's repair. The tree left ``u_guest_cache.u_pointer_ram`` ``ce_in`` at +32.3 ps, just above its 30 ps margin. Global route's estimate read it at -1.4 ps (WNS -1.4 ps before its repair, in a session that repeats grt.tcl up to its repair), and the repair lifted it to +46.5 ps, so the routed block's worst became another endpoint, +41.0 ps at the tree and +62.0 ps routed.

The tree's repair therefore now aims 30 ps above its margin. From a copy of place.odb, each stage run as flow.mk runs it (the tree at 4 threads, the rest at 3):

====================== ======= ======= ======= ======= ======== ============ ==========
Tree repair target     Tree    Grt     Route   Final   Drift    Final cells  SLVT
====================== ======= ======= ======= ======= ======== ============ ==========
30 ps (release 1.0.2)  +32.3   +41.1   +62.0   +62.1   +29.8    46,882       9.2%
60 ps                  +64.6   +45.9   +86.0   +64.5   -0.1     46,763       9.3%
====================== ======= ======= ======= ======= ======== ============ ==========

The tree gained 32.3 ps for one more cell, and global route then had no setup to repair (WNS +45.9 ps before its repair). After routing, the ECO's hold buffers took the routed +86.0 ps back to +64.5 ps on ``l2_req_ready`` into ``l2_req_addr[44]``, whose input they delay, the group of endpoints (``l2_req_addr``) that stood next at +65.9 ps in release 1.0.2's final. Both the tree and the final figure now sit near +65 ps.

Many clock gates
----------------

The tree builder builds a sub-tree for every net behind a gate and moves each gate to the root of its sub-tree. On release 1.0.2's place.odb the gates stood up to about 80 um from their registers' centroid (the fill bus's first-stage gate 78 um across and 3 um up), and within 12 um after ``clock_tree_synthesis``, so the flow adds no move of its own. cts.tcl now writes reports/cts_gates.txt with each gate's registers, tree buffers, distance from the centroid, skew and mean latency at both corners.

A study copy of place.odb got 30 more gates by odb, each in front of a register bank of 20 to 163 registers (prefetch-TLB entries, recent-page entries, walk contexts, counters, L2 response and others) and placed 45 um from the bank, with its enable from one of the bank's registers and its test enable on ``scan_en``'s net. The tree stage as of e80c832 (with the 30 ps repair target), at one thread, against release 1.0.2's tree:

================================= =============== ====================
Figure at the tree, SS            8 gates         38 gates
================================= =============== ====================
Gated registers                   2,784           4,592
Gates within 12 um of centroid    8               36 (16.5, 41.2 um)
Gate sub-tree skew, median / max  12.3 / 40.5 ps  2.2 / 40.4 ps
Gated means around the clock's    -12.6 to +17.0  -39.5 to +21.6 ps
Clock latency mean, skew          318.3, 61.1 ps  387.6, 68.4 ps
Port registers, worst off mean    +22.9 ps        +22.8 ps
Setup WNS, hold WNS               +32.3, +9.2 ps  +30.5, +15.2 ps
Hold buffers                      3,274           6,565
================================= =============== ====================

The tree builder balances gated against free branches only coarsely, and the clock's mean insertion rose by 69 ps at SS. The hold buffers doubled, mostly at scan inputs: 595 on SI pins with 8 gates, 3,360 with 38, where the chains, stitched by location, step between banks clocked up to 60 ps apart. ``-balance_levels`` is obsolete in this OpenROAD and changed nothing. The port registers kept their spread. The macro taps did not keep their 20 ps lead at the fast corner over the earliest register that launches into the macro: three macros ended at 9.2, 0.2 and -0.2 ps (release 1.0.2: 15.2 ps at least), because no net of the ungated tree within 50 um of their clock pins arrived early enough, and the nested TLB's macros took 54 hold buffers at their inputs (63 in release 1.0.2). The study ran the tree only, and not global route, detailed route or sign-off.

Clean build of the branch
-------------------------

A clone of the branch at e1dc96a, with an empty build folder, ran ``make final own-stages THREADS=4 ITP_LATE_THREADS=4`` from 02:28 to 03:26 (synthesis to 02:29, floorplan to 02:30, placement to 02:34, tree to 02:37, global route to 02:39, detailed route to 03:02, two ECO rounds to 03:16, GDS at 03:18, the four shift sessions to 03:21, the placement reports to 03:22, then check_stages.py). Its place.def equals release 1.0.2's, and its final.def the 60 ps study's above, so the tables hold for it. check_stages.py passed all 56 lines, among them::

  check_stages: PASS cts slow setup WNS 64.6 ps >= margin 30 ps
  check_stages: PASS final slow setup WNS 64.5 ps >= margin 0 ps
  check_stages: PASS extracted WNS 64.5 ps within 30 ps of the tree's 64.6 ps (-0.1 ps)
  check_stages: PASS SLVT 4367 of 46763 instances, 9.3% <= 35%
  check_stages: PASS final shift slow gated registers hold WNS 12.9 ps >= 0 ps
  check_stages: PASS final shift fast gated registers hold WNS 7.4 ps >= 0 ps

The ECO rounds::

  eco: round 1 from route, setup WNS 86.0 ps, hold WNS -9.4 ps (-9.4 ps with scan paths), 23 slew or load misses
  eco: 488 cells added or resized, 967 nets rerouted
  eco: round 2 from final, setup WNS 64.5 ps, hold WNS 6.6 ps (6.6 ps with scan paths), 0 slew or load misses
  eco: nothing to repair

Not done
--------

* flow/scripts/handoff_arrival.tcl reads constraints/shift.sdc as it is, so the shift stand-alone SDCs take their reference arrival without the 2,784 gated registers (SS 287.7 ps against sign-off's 287.0 ps, FF 181.1 against 179.3). views.tcl and block_figures.tcl patch the case analysis after reading. They were left as they are, because a change would change the committed views, which sign-off's rebuilt check compares.
* The repairs still load func only, with ``scan_en`` free for hold: shift's own constraints (10 ns period, ``test_mode`` at 1) are reported and judged, not repaired.
* Scan stitching by clock gate, which the 38-gate study points to, was not tried, nor a wider tap search for the macros' clock pins.
* Sign-off, the views and ``make check-signoff-cases`` as a whole were not run on the branch. Both check_stages.py cases ran through the same commands as that target.

What release 1.1 kept
---------------------

Release 1.1 kept the flow's shift copy, the gating lines of every stage report and their judgement, and the per-gate tree report. It did not keep the tree's repair 30 ps past its margin. With release 1.1's 105 gates the extracted slack came out below the tree's rather than above it (tree +37.8 ps, extracted +24.6 ps, drift -13.2 ps, on the development build of the release RTL), so a higher target at the tree would have widened the drift past 30 ps. The tree stage of release 1.1 instead delays each gate's input until its registers meet the free-running registers' mean fast arrival, which the 38-gate study above shows was missing. The release record gives its figures.

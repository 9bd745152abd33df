Run 014: the spare fabric and the metal-only ECO stage
======================================================

Release 1.2 had no spare cells, so a late change of function would have needed every mask again. This record follows the spare fabric from its first development build to the one in release 1.3, and the metal-only ECO stage from its first dry run to its trial on release 1.3's layout. The release build itself is *Release 1.3* (a run record).

The fabric
----------

The mix follows the control logic. ``make spare-mix`` takes the fan-in cones of the 3,027 control registers of release 1.2's netlist (walk contexts, registers and counters, crossing detector, recent-page table, L2 port, squash logic; 13,287 cells as synthesized) and re-maps them onto the spare types with ABC:

::

   spare_mix: re-mapped onto the spare types, 14505 cells
     AND2x2_ASAP7_75t_L         2504   17.3%
     AOI21x1_ASAP7_75t_L        1717   11.8%
     AO22x1_ASAP7_75t_L         1633   11.3%
     OAI21x1_ASAP7_75t_L        1424    9.8%
     NOR2x1_ASAP7_75t_L         1414    9.7%
     INVx1_ASAP7_75t_L          1382    9.5%
     OAI22x1_ASAP7_75t_L        1151    7.9%
     OR2x2_ASAP7_75t_L           974    6.7%
     NAND2x1_ASAP7_75t_L         926    6.4%
     XNOR2x1_ASAP7_75t_L         904    6.2%
     XOR2x1_ASAP7_75t_L          267    1.8%
     AOI22x1_ASAP7_75t_L         209    1.4%

Each unit's cones alone gave different shares (the registers and counters 26% ``AOI21`` and 20% each ``AND2`` and ``OR2``; the recent-page filter 28% ``AND2`` and 16% ``XNOR2`` for its compares; the walk contexts 20% ``OAI21`` and 12.5% ``AO22``), which the full cluster's 21 gates cover together. The first fabric had no ``AOI22``; ABC stopped with status B when re-mapping a patch without it in its library, so each full cluster got one.

Development builds, at 8 threads from the clock tree on:

========================================= ======== ======== ======== ========= ======== ===========================================
Build                                     Tree SS  Hold     Final    Logic and Clock    Decision
                                          skew ps  buffers  setup ps tree mW   tree mW
========================================= ======== ======== ======== ========= ======== ===========================================
Release 1.2 (no spares)                   66.2     3,286    +55.2    10.02     3.15
Spare gates as sinks of the tree          102.6    3,551    +71.8    10.52     3.45     three registers on branch nets, 36 ps early
                                                                                        at FF, set the skew
Same, registers moved off branch nets,    62.5     3,448    +28.9    --        --       the stage check failed on a shift hold of
``AOI22`` added (first release candidate)                                               -1.7 ps at the tree (below)
Spare gates tied off, touch-up at 5 ps    64.9     3,440    +53.1    10.25     3.25
(the release)
========================================= ======== ======== ======== ========= ======== ===========================================

The tree at 4 threads on one placement, each idea judged at the tree stage:

=================================================== ========= ======= ====== ========= ==================================
Tree stage                                          SS mean,  Hold    Tree   Clock mW  Note
                                                    skew ps   buffers cells  (stage)
=================================================== ========= ======= ====== ========= ==================================
Spare gates as sinks (first development placement)  317.9,    3,095   --     --
                                                    102.6
Every register on a branch net moved to a leaf net  319.2,    2,947   --     --        kept; worst port register -51.5
                                                    66.7                               to -22.2 ps at SS
Same, on the release candidate's placement          319.5,    2,942   346    3.55
                                                    62.5
Spare gates hung on the nearest leaf net after the  314.0,    3,090   326    3.42      not kept: 0.13 mW back, and the
tree                                                62.4                               global route then added 622 hold
                                                                                       buffers
=================================================== ========= ======= ====== ========= ==================================

The release ties every pin of the spare gate low, its clock pin too, so the fabric adds no sink to the tree and draws no clock power. The flow's placement check then found the 108 spare flops unclocked and stopped, so it now lets the spare flops, and only they, stay unclocked, and fails on any other unclocked register (seen once on a register whose clock pin was taken off). Sign-off's ``constrained``, ``clocks``, ``structure``, ``sdc`` and ``exceptions`` passed on the development layout with its 54 spare gates' clock pins tied low in the same way.

The first release candidate, with the spare gates still on the tree, failed the stage check in shift mode: the tree stage read a scan-in hop at -1.7 ps at FF in shift mode, after the tree stage's hold touch-up to 2 ps in the functional mode with the test controls free. The touch-up now repairs to the global-route stage's 5 ps.

A whole ``signoff run`` of the first development build, with the spare gates on the tree, passed every check but ``rebuilt`` (no views were built) and ``record`` (cell area 6,464.9 um2 against the recorded 6,215): structure, equivalence, gate-level simulation, LVS, DRC and timing all passed with the spares in place, with no entry for them.

The ECO stage, first dry run
----------------------------

On a copy of the first release candidate's final database, the trial change below went through ``make eco-trial`` at 4 threads while two builds ran beside it: 29 patch cells and 6 new registers on 35 spares, the farthest 20.2 um from where its nets pull it; 84 nets routed with no violation; setup at SS +28.9 to +30.7 ps, hold at FF +8.0 ps before and after; 15.1 minutes. Its ``signoff run`` with ``[frozen]`` passed frozen, equiv, gatesim, slack, drc and lvs, and failed ``rtl``, because that clone's rtl/ did not carry the change, with ``rebuilt`` and ``record``.

The trial change
----------------

tests/eco_trial/trial.patch changes the walk context only (its README gives the reasoning). A walk that ends on the range check of its guest physical page (bits 51:48 set) now masks its user bit: a new register ``range_fault`` in each of the six contexts is set with ``fault`` on that check and cleared when the context takes a new page, and ``done_user`` becomes ``user & ~range_fault``. The fill register loads ``done_user`` with every finished walk, so ``fill_user`` no longer carries the user bit of a walk that was never translated. The locked testbench passes all 12 runs with the change, because the prefetch TLB writes ``fill_user`` only with ``fill_valid``, which a faulted walk never raises.

``scripts/eco_patch.py`` against release 1.3's netlist::

  eco_patch: registers: 8566 matched (0 by the name without suffix), 6 new, 0 removed
  eco_patch: rectify: 131 of 138 candidates proven unchanged, dropped
  eco_patch: rectify: re-mapped to 29 spare cells, proven equal to the new cones with the old cones on the endpoint leaves
  eco_patch: full check: the patched old netlist equals the new one on every endpoint
  eco_patch: endpoint u_walk_pipeline.fill_user$_DFF_P_/D: patched with 17 cells (cone)
  eco_patch: patch cells AO22x1_ASAP7_75t_L 1, INVx1_ASAP7_75t_L 12, NAND2x1_ASAP7_75t_L 5, OAI21x1_ASAP7_75t_L 4, OAI22x1_ASAP7_75t_L 4, OR2x2_ASAP7_75t_L 3
  eco_patch: done in 28.1 s

The six ``range_fault`` registers take 1 to 3 cells each and ``fill_user`` 17. An earlier version of the change, which held a range-faulted walk in RESPONSE for a cycle through the same register, changed the state register's next-state functions in every context and needed 203 spare cells, and the first version of the tool, which rebuilt every changed endpoint's whole cone, needed 780 for it. The tool's cases (``make check-eco-patch``) include a patch that it must refute.

The trial on release 1.3's layout
---------------------------------

A development clone of the release commit 5f8c14d took the release build's setup and final database (final DEF SHA-256 9fad2479...) and ran ``make eco-trial THREADS=4 ECO_THREADS=4`` with the release's second build and sign-off running beside it. The metal-only stage took 15.8 minutes of it (synthesis of the changed RTL and the patch before it, the GDS and views after it):

============================ ============================================ =========================================
Item                         Trial                                        Note
============================ ============================================ =========================================
Spares used                  6 ``SDFHx1``, 12 ``INVx1``, 5 ``NAND2x1``,   35 of 1,938; in 5 full and 7 logic
                             4 ``OAI21x1``, 4 ``OAI22x1``, 3 ``OR2x2``,   clusters of the west region
                             1 ``AO22x1``
Distance from the target     0.3 to 20.2 um                               reach 34.56 um
New registers' clocks        4 leaf nets of the ``clk`` tree, 2.5 to      a used flop joins the nearest leaf net
                             5.8 um from their buffers
Nets routed by the stage     84                                           the patch's nets, the leaves' nets, the
                                                                          clusters' tie nets and the clock leaves
Nets rerouted (frozen)       89                                the router also moved neighbours
Hold delays                  0                                            changed endpoints at +33.5 ps at FF on
                                                                          the global route
Setup at SS                  +53.1 ps before, +48.6 ps after              extracted, whole block
Hold at FF                   +8.0 ps before, +5.7 ps after                extracted, whole block
Detailed route               0 violations
============================ ============================================ =========================================

The sign-off of the change
--------------------------

On the same clone the trial change was then put into rtl/ (the bench and model needed no change), the change's views replaced the committed ones, and ``make eco-signoff SIGNOFF_ARGS=--record`` ran ``signoff run signoff/itp_eco.toml -D flow=build/eco``, whose ``[frozen]`` section starts from build/flow/final.odb, the release's final database, and keeps the base layers, placement, ports, pins, pin order, outline and the M8, V8 and M9 layers. These commits stay on that clone. The tool's lines::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      27 of 27 items passed, 31 s
  PASS  structure    7 of 7 items passed, 54 s
  PASS  bench        16 of 16 items passed, 119 s
  PASS  slack        36 of 36 items passed, 122 s
  PASS  frozen       9 of 9 items passed, 159 s
  PASS  equiv        6 of 6 items passed, 169 s
  PASS  lvs          7 of 7 items passed, 236 s
  PASS  rtl          6 of 6 items passed, 492 s
  PASS  gatesim      24 of 24 items passed, 619 s
  PASS  drc          3 of 3 items passed, 725 s
  PASS  mutants      2 of 2 items passed, 773 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  figures: bench_crossing_rate_permille=1000 bench_lookup_rate_permille=1000 synth_cells=33773 die_area_um2=31263 core_area_um2=29724 cell_area_um2=6459.2 wire_length_um=4.2461e+05 power_mw=44.186 period_ns=1.176 setup_slack_ns=0.048569 hold_slack_ns=0.005671 timed_endpoints=38470 exceptions=22 excepted_endpoints=4116 max_delays_ns=1.176
  SIGNOFF PASS itp-eco: 30 passed; not applicable: antenna, levels, faults, record

Items from build/signoff/eco/report.json::

  frozen | base_layers, placement, ports, pins, pin_order, outline, layer/M8, layer/V8, layer/M9 | 0 changes each
  frozen | figures | cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 89
  equiv | registers | 8572 of 8572 registers' next states proved equal to the synthesised netlist
  rtl | registers | 8777 of 8777 registers' next states proved equal to the RTL
  gatesim | 24 runs | the 12 bench runs on files.synth and on the final netlist, each from seed1, seed2, seed3 and ones
  slack | setup/func/SS | 0.048569 ns, u_walk_pipeline.gen_context[1].u_context.state[2]$_SDFF_PP0_/QN to u_walk_pipeline.u_nested_tlb.u_tag_ram.u_macro/addr_in[6]
  slack | hold/func/FF | 0.005671 ns
  drc | deck | 0 violations in the judged rules
  lvs | opens, shorts | 0 of 41038 nets open, 0 shorts

No check failed, so none is listed here. The sign-off holds the change's logic to its own resynthesized netlist and to the changed RTL, and its layout to the release's base layers: no cell was added, removed, moved or resized, and the router touched 89 nets, 5 more than the 84 that the stage took the wires off.

A change too large
------------------

tests/eco_trial/too_large.patch adds a 16-bit counter of the cycles that a context waits in READ, which ends the walk with a fault at 65,535: 96 new registers and, after rectification, 486 spare cells. ``make check-eco-too-large`` ran it on the same clone. The stage placed 14 of the counter registers and then stopped::

  STOP: no free spare SDFHx1_ASAP7_75t_L within 34.6 um of (33.1, 83.8) for patch register u_walk_pipeline.gen_context[0].u_context.read_wait[8]$_SDFF_PP0_ (the nearest is 35.6 um away). The change is larger than the fabric near it.

The full check of that patch refuted two rounds of its random matching on a state register's next state, and the third round passed.

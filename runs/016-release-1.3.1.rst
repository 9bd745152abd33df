Run 016: release 1.3.1, a walk limit in the metal layers alone
==============================================================

Release 1.3.1 adds ``CTRL.WALK_LIMIT``, which bounds the number of busy walk contexts, and builds it in the metal layers alone on release 1.3's base layers. Every cell, its place and the fill are release 1.3's; M1 to M7 and V1 to V6 change.

.. image:: 016-release-1.3.1.png

Cells are coloured by unit as in run 002, the spare cells are black, and the 137 spares that the walk limit uses are marked in cyan (drawn 1.2 um larger than the cells, to be seen at this scale). They lie in the west region, around the walk contexts and the registers. The picture was made from the release build's final database by scripts/layout_dump.tcl and scripts/layout_picture.py.

How the release was made
------------------------

A clean clone of the development branch at 657708c, with the specification's lock beside it, ran ``make base THREADS=8`` from an empty build folder. It built release 1.3's layout from base/release-1.3 and wrote::

    base: final DEF 9fad2479e1463e9c4a5bcce2a7c48eeaa01c9333ed4a095fed6d1f9cd6405a1b, release 1.3's

The same clone then moved to later commits, which changed no input of the base's stages, and ran ``make final THREADS=8`` and ``make -j4 views defaults THREADS=8``; each base stage was found up to date by its content stamp. The views were committed at 3eb2f44. The release commit 439f723 adds to it only documents, the patch mode of ``make check-eco-too-large`` (below) and the order of the view targets, and ``make -j4 signoff SIGNOFF_ARGS=--record THREADS=8`` ran in the same clone at 439f723, rebuilding no stage, then ``signoff run signoff/itp.toml --release``. At 342444a the same command had passed sign-off, but its own scripts had started two sub-makes of the views at once, which raced on one file, so the scan-shift and reset-output checks did not run; the view targets now follow ``make views``. A first ``make base`` with ``-j4`` stopped in ORFS's synthesis, where two steps had run at once on one file (``JSONDecodeError`` in mem_dump.py); it was run again without ``-j``.

The first release build failed the project's scan-shift check on chain 3 (``expected 110111010000..., saw 11x111x1xxxx...``). The point at ``ctrl_q[0]`` moved the register's output to a net of its own and drove the old net with the gated enable, and the next flop's ``SI`` was one of that net's loads, so the chain shifted the gated value. The patch is proven in functional mode only and does not see scan. The metal stage now keeps a point's scan loads (an ``SI``, or a buffer to a ``scan_out`` port) on the old value: one ``SI`` here. The release commit holds that fix, and the views, sign-off and figures below come from the build made with it.

The change
----------

The walk limit compares a registered count of the busy contexts, plus the walk started in the cycle before, with the limit (*FEALE-ITP interface*, Walks and translations). A first form counted the busy contexts of the start's own cycle. In a development build it fitted on 172 spares, with the enable gated at ``ctrl_q[0]``, but missed setup by 473 ps::

    startpoint u_walk_pipeline.gen_context[0].u_context.state[0] (clk)
    _38927_/Y AND3x1   fanout 18   266.4 ps    718.3
    11 spare gates, the count, the compare and the gate on WALK_EN    1291.1 at _38930_/Y (release 1.3's cell)
    u_crossing_queue.gen_entry[1].u_gate.u_icg_1/ENA   arrival 1795.4, required 1322.2, slack -473.2 ps

The count of the cycle before keeps the adder on a register-to-register path, and the start's own path gains one gate on ``WALK_EN``.

The patch
---------

Release 1.3's stage patches each changed register. On the first form of the change that gave 422 changed endpoints and 3,027 cells, more than the whole fabric of 1,938. The patch tool's points mode (specification, Spare cells and metal-only changes) holds the new registers at reset, finds where the new logic meets the old, and replaces the old nets there::

    eco_patch: register _00759_ gated (or) by _18857_: 2 endpoints after it miss, 356 without it
    eco_patch: round 1: 6 points where the change begins, 0 cell inputs mended (0 keep a point's old value), 1 points gated by the new logic, 0 endpoint nets with two new functions
    eco_patch: full check: the patched old netlist equals the new one on every endpoint
    eco_patch: point _00759_: driven by u_registers.ctrl_q[0]$_SDFFE_PP0P_/QN, takes the new function of _18857_

============================== ==========================================================================
Point                          New function
============================== ==========================================================================
``ctrl_q[0]`` output (QN)      ``WALK_EN`` gated by the limit, one ``OR2`` on the kept limit net
``ctrl_q[0]`` D net            the ``CTRL`` write, whose strobe now also writes bits 6:4
``read_data[0]``               ``CTRL`` read-back of ``WALK_EN``, from the register's own value
``read_data[4]`` to ``[6]``    ``CTRL`` read-back of ``WALK_LIMIT``
============================== ==========================================================================

The six new registers are ``walk_limit_q[2:0]`` and ``busy_count_q[2:0]``. The patch has 131 cells, re-mapped with each type costing more the scarcer it is in a cluster, and ABC proves the old netlist with the patch equal to the new one.

Spares, routing and timing
--------------------------

``make eco-spares`` (scripts/eco_spares_used.py on the stage's report)::

    137 spares: 6 flops, 131 gates, in 23 clusters
    farthest 29.7 um from its target: cell eco_118 on spare_f018_nor2x1_1

=================== ===== =========== ======================================================
Type                Used  In the die  Clusters (spares used)
=================== ===== =========== ======================================================
``AND2x2``          31    242         full 12 (3), 17 (9), 18 (2), 22 (15), 23 (13), 27 (8),
``NOR2x1``          23    148         28 (10); logic 0 (5), 1 (1), 3 (7), 4 (6), 6 (3), 8 (3),
``INVx1``           21    148         9 (4), 14 (6), 17 (1), 20 (7), 21 (4), 29 (4), 31 (6),
``OAI21x1``         21    148         32 (3), 35 (9), 37 (8)
``AOI21x1``         18    148
``OAI22x1``         10    94
``SDFHx1``          6     108
``XNOR2x1``         3     94
``AO22x1``          2     148
``NAND2x1``         1     94
``OR2x2``           1     54
=================== ===== =========== ======================================================

No type ran out within reach (two pitches, 34.6 um), so no gate of another type stood in, and no spare buffer was needed for hold. The stage's report::

    6 points moved to nets of their own, 0 inputs keep the old values, 1 scan inputs keep the old values
    250 nets to route
    changed endpoints at slow on the global route: hold WNS 159.8 ps, setup WNS 525.2 ps
    changed endpoints at fast on the global route: hold WNS 76.8 ps, setup WNS 831.6 ps
    0 spare buffers used as hold delays
    route attempt 1 finished, 0 violations
    after: setup WNS 50.5 ps at slow, hold WNS 3.8 ps (slow 8.8, fast 3.8)
    run time 8.4 min

=============================== ============================ ============================== ===========================
Figure                          Release 1.3.1                Trial on release 1.3           Release 1.3
=============================== ============================ ============================== ===========================
New registers, patch cells      6, 131                       6, 29                          --
Spares used, farthest           137, 29.7 um                 35, 20.2 um                    --
Nets routed by the stage        250                          84                             --
Nets rerouted (``frozen``)      252                          89                             --
Setup at SS                     +50.5 ps                     +48.6 ps                       +53.1 ps
Hold at FF, at SS               +3.8, +8.8 ps                +5.7, +18.1 ps                 +8.0, +18.3 ps
Drift against the base's tree   -1.1 ps                      --                             +1.5 ps
``clk`` mean and skew at SS     292.4, 69.6 ps               292.2, 71.2 ps                 292.2, 67.3 ps
Clock-pin slew at TT            56.4 ps (a used spare flop)  --                             48.7 ps
Power on the workload           44.19 mW                     --                             44.17 mW
Clock, registers, logic, hold   3.26, 3.15, 3.06, 0.79 mW    --                             3.25, 3.15, 3.05, 0.79 mW
Spares                          0.010 mW                     --                             0.002 mW
IR drop                         1.22%                        --                             1.22%
Metal stage run time            8.4 min                      15.8 min                       --
=============================== ============================ ============================== ===========================

The power split comes from ``make power-split`` on the sign-off folder; every group equals the sign-off tool's. Release 1.3's two misses, logic and clock-tree power (now 10.26 mW against 10.22 mW) and ``clk`` skew (now 69.6 ps against 60.8 + 5 ps), lie in the base layers. The skew grew by 2.3 ps where the six new flops hang on leaf nets of release 1.3's tree, which a metal-only change cannot rebalance.

The masks that change
---------------------

``make masks`` (scripts/mask_diff.py, 24 s)::

    Layer      GDS       Only base Only changed      XOR um2
    M1         19/0            163          229     0.071985
    M2         20/0            853         1262    11.321874
    V1         21/0            544          673     0.394308
    V2         25/0           1197         2130     1.077948
    M3         30/0            625         1567    27.646074
    V3         35/0            225         1232     0.629424
    M4         40/0            121          877    36.057672
    V4         45/0             45          603     0.373248
    M5         50/0             19          373    30.085200
    V5         55/0              2          173     0.134400
    M6         60/0              1           91    10.923744
    V6         65/0              0           14     0.014336
    M7         70/0              0            7     0.718656
    Masks to make again: M1 M2 V1 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7
    Placed cells: 114579 in base, 114579 in changed, 0 differ
    PASS every changed layer is in the allowed set M1-M7,V1-V6 and no placed cell changed

The M1 change is the landing pads of new V1 vias; V7, M8, V8, M9 and every base layer are unchanged. The counts are pieces of the XOR, not the drawn shapes. ``make check-masks`` moves one cell of the base by a site and expects the compare to fail::

    FAIL placed cell _29959_ moved: NAND2x1_ASAP7_75t_R (43.416, 63.72) N to (43.47, 63.72) N
    FAIL layers changed outside the allowed set M1-M7,V1-V6: WELL (1/0), WELL.PIN (1/251), FIN (2/0), ...

Scan
----

The six new registers are spare flops outside the chains, with SI and SE tied low. ``make eco-unobserved`` lists the 60 of 131 patch cells whose outputs reach only their D inputs: the busy count's adder and the limit register's write logic (16 ``AND2``, 12 ``AOI21``, 11 ``OAI21``, 8 ``INV``, 7 ``NOR2``, 3 ``XNOR2``, 2 ``AO22``, 1 ``NAND2``). Scan observes none of their stuck-at faults. The other 71 cells feed the start logic and the read-back, which scanned registers capture. The chains are release 1.3's: the scan-shift check passes on all 8 (``check_scan_shift: all 8 chains shift``), with chain 3's ``SI`` after ``ctrl_q[0]`` kept on the register's own output.

Sign-off
--------

The tool's closing lines (``make -j4 signoff SIGNOFF_ARGS=--record THREADS=8`` at 439f723)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      27 of 27 items passed, 40 s
    PASS  frozen       9 of 9 items passed, 142 s
    PASS  equiv        6 of 6 items passed, 162 s
    PASS  rtl          6 of 6 items passed, 484 s
    PASS  gatesim      24 of 24 items passed, 574 s
    PASS  drc          3 of 3 items passed, 633 s
    PASS  mutants      2 of 2 items passed, 680 s
    SIGNOFF PASS itp: 30 passed; not applicable: antenna, levels, faults, record

The frozen items, against the rebuilt release 1.3 database (build/flow/final.odb)::

    base_layers 0 changes, placement 0 changes, ports 0 changes, pins 0 changes,
    pin_order 0 changes, outline 0 changes, layer/M8 0 changes, layer/V8 0 changes,
    layer/M9 0 changes; cells added, removed, resized, moved 0; nets rerouted 252

``equiv`` proved 687 outputs and 8,572 registers' next states equal to the resynthesized netlist, and ``rtl`` 687 outputs and 8,778 registers equal to the new RTL. ``rebuilt`` found the 12 committed models, 6 stand-alone SDCs, the LEF abstract (byte for byte release 1.3's) and 8 flow-defaults files equal to the build's.

``signoff run signoff/itp.toml --release`` on the same build::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS itp: 31 passed; not applicable: antenna, levels, faults

The project's own scripts (``make signoff-own``): ``check_scan_shift: all 8 chains shift``, ``check_reset_outputs: all 7 control outputs known``, ``check_stages: all passed`` (the final stage from build/eco, with ``extracted WNS 50.5 ps within 30 ps of the tree's 51.6 ps (-1.1 ps)``), and ``check_timing_model: pass, every model slack within 2.0 ps optimistic and 10.0 ps pessimistic of the flat block's``. The capacitance correlation fails as before, on the base's routing: ``check_rc: FAIL 48.9% of 5199 nets within 10%, need 90%`` (signoff/pending).

The change too large
--------------------

``make check-eco-too-large`` applies tests/eco_trial/too_large.patch (96 new registers in the walk contexts) to release 1.3's RTL and expects the stage to stop::

    eco_patch: rectify: re-mapped to 605 spare cells, proven equal to the new cones with the old cones on the endpoint leaves
    STOP: no free spare SDFHx1_ASAP7_75t_L within 34.6 um of (20.7, 93.2) for patch register
      u_walk_pipeline.gen_context[1].u_context.read_wait[11]$_SDFF_PP0_ (the nearest is 40.6 um away).
      The change is larger than the fabric near it.
    eco: the change too large stopped the stage

It stopped at the 19th register (release 1.3's run: the 15th, with a patch of 486 cells re-mapped without the type weights). The check makes this patch endpoint by endpoint, as release 1.3's stage did (``ECO_PATCH_MODE=rectify``). In points mode the patch tool found no point for this change and its full check kept refuting it, at a walk context's ``fault`` register and then its ``state`` register, for eight rounds, while the simulation with each counterexample added did not show the difference again. Two changes to the tool that patched such an endpoint with its own cone did not end the loop, and were not kept; the run was stopped and the cause was not found. The walk limit's patch passed its full check in the first round.

Views probe and hold causes
---------------------------

Neither ran on release 1.3. On 1.3.1, ``make views-probe`` reads the SS and FF models in ``func`` with 10 fF on every output, with ``BUFx12f`` and with ``BUFx3`` on every data input, against the flat block under the same change::

    views-probe: load, 10 fF, BUFx4_ASAP7_75t_R, check exit 0
    views-probe: drive, 3 fF, BUFx12f_ASAP7_75t_R, check exit 0
    views-probe: weak, 3 fF, BUFx3_ASAP7_75t_R, check exit 0

In every case every slack reads 0.3 to 1.1 ps below flat. The worst input hold at FF is 8.4 ps flat and 7.8 ps in the models with BUFx4 (load case), 7.0 and 6.5 ps with BUFx12f, and 7.9 and 7.5 ps with BUFx3.

``make hold-causes`` splits the 3,440 hold buffers, all release 1.3's, by cause on the 1.3.1 database: 2,342 on input ports into gated port registers, 779 into free-running port registers, 181 on scan hops, and the rest between banks. The worst hold at FF among them is 8.1 ps; the 3.8 ps of the sign-off lies on a path with no hold buffer.

The second build
----------------

A second clean clone, of 3eb2f44 in another folder with the lock beside it, ran ``make final THREADS=8`` from an empty build folder::

    base: final DEF 9fad2479e1463e9c4a5bcce2a7c48eeaa01c9333ed4a095fed6d1f9cd6405a1b, release 1.3's
    eco: after: setup WNS 50.5 ps at slow, hold WNS 3.8 ps (slow 8.8, fast 3.8)

=========================== ================================================================
File                        SHA-256, both builds
=========================== ================================================================
build/flow/final.def        9fad2479e1463e9c4a5bcce2a7c48eeaa01c9333ed4a095fed6d1f9cd6405a1b
build/eco/final.def         3ad07c88619f04149126d5654d61a5ae3ea36ef902f1209fb569b6d84a2b2ba1
=========================== ================================================================

The base and the change repeat. The synthesized netlists differ only in the source paths that Yosys writes into them, the patch files only in the patch tool's run time, and the SPEF and GDS files in their dates. Before the scan fix, a development build of the change, made on a copy of release 1.3's own build with the metal stage at 6 threads, and the first release build, at 8 threads, gave the same final DEF (b3e1f353...), so the metal stage also repeats at another thread count. Since the patch file holds the tool's run time, any rerun of the patch tool reruns the metal stage, with the same result.


What was not run
----------------

The change was not simulated with delays, and no chip-level run has read its views. ``make enable-activity`` was not run. The second build used the same thread count; no build at another count was compared. The sign-off draw held no mutant of the walk limit's logic; the 42 made by hand ran outside the sign-off command, and the four that survived were judged unable to change an output by reasoning, not by proof. The points mode failed to converge on the change too large, for a reason not found.

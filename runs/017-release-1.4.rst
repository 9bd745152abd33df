Run 017: release 1.4, the 1.0 GHz grade in every layer
======================================================

Release 1.4 keeps release 1.3.1's function, ports and outline and is built again in every layer, from rtl/, at a core period of 1.000 ns. The same final database is signed off at the specification's 1.176 ns (signoff/itp.toml) and at the grade's 1.000 ns (signoff/itp_1ghz.toml). The walk limit is now in the base layers, and its six registers are on the scan chains.

.. image:: 017-release-1.4.png

Cells are coloured by unit as in run 002 and the spare cells are black. The picture was made from the release build's final database by scripts/layout_dump.tcl and scripts/layout_picture.py.

Measured first
--------------

Release 1.3.1's RTL was synthesized and placed at 1.000 ns (flow/config.mk's ``ITP_CLK_PERIOD``; the SDCs read it) in a development clone. The netlist was the same size as at 1.176 ns (33,771 cells, 5,055.6 um2, 17.1% SLVT before placement), so synthesis does not follow the period here. ``flow/scripts/timing_profile.tcl`` read the placed database at SS in ``func``, with scan flops, the clock gates, OCV, uncertainty and the port budgets in, and ideal clocks::

    profile place func slow: setup WNS 51.8 ps; 3352 endpoints within 200 ps of it

========================================== ======== ========================================== ========
Unit (endpoints within 200 ps)             Count    Unit                                       Count
========================================== ======== ========================================== ========
``u_recent_pages`` and its entries         729      ``u_walk_pipeline`` (its own registers)    84
``u_walk_pipeline.gen_context``            595      ``u_crossing_queue`` entries               117
``u_walk_pipeline.u_l2_port``              371      ``u_prefetch_tlb`` and its entries         100
``u_walk_pipeline.gen_queue``              360      ``fill_out_data`` and other output ports   153
``u_walk_pipeline.u_guest_cache``          335      ``u_fill_pipeline`` stage-1 gates          30
``u_walk_pipeline.u_nested_tlb``           268
``u_walk_pipeline.u_host_cache``           206      ``u_registers``, ``u_crossing_detector``,  4
                                                    ``redirect_q``
========================================== ======== ========================================== ========

By start and end: 3,049 register to register, 153 register to port, 95 port to register and 55 register to a macro pin. No path from a macro's outputs came within 200 ps: the macros' clock-to-output arcs have more than 250 ps to spare. The worst paths ended on the guest cache's address pins, with the L2 port's address registers behind them::

    slack  start                                          end                                        cells  cell ps  wire ps
     51.8  u_host_cache.write_w                           u_guest_cache.u_pointer_ram addr_in[0]     14     694.2    92.5
     66.5  gen_context[2].u_context.state[0]              u_guest_cache.u_pointer_ram addr_in[1]     14     695.3    58.4
     72.6  l2_req_ready (input, 650 ps budget)            u_l2_port.l2_req_addr[49]                  5      191.7    26.7

The first path goes from a cache's write slot (``write_w``) through the slot hold (170 ps), the round-robin pick of the six contexts' lookup requests and its fanout of 41, the 6:1 key mux, the guest/fill key select and the cache's own address mux, then two buffers (125 ps) to the macro's pins. The second starts at a context's ``state`` and decodes ``state == LOOKUP`` before the same pick. The caches' enables follow the fill queue's head pointer through the head entry's mux and the compares against the fills in flight (+88.8 ps at the guest cache's ``ce_in``). The repair at placement reached 61.9 ps with 51 resizes (49 of them Vt swaps) and legalization took it to 51.8 ps, under the stage's 60 ps.

What was changed, and why
-------------------------

* RTL, keeping every port's cycle (``make check-port-cycles`` compares every port at every edge of both clocks in all twelve bench runs with release 1.3.1's RTL, extracted from 439f723, and finds them equal):

  * Each walk context holds ``state == LOOKUP`` in a register of its own (``lookup_wait``), so the slot arbiter starts from a flop.
  * The caches' keys are steered by the pick before the slot hold is applied. A cache that the hold stops has its enable low, and the fakeram macro does nothing with its address while its enable is low, so the hold leaves the address path. Global placement's worst slack went from 29.0 to 44.3 ps with these two changes, which were made together.

  Neither is a change of microarchitecture: no transfer moves, and no unit or pipeline stage is added, so the design review has no new rows.

* Placement repairs setup to 20 ps above its margin (81.4 ps after legalization), and the tree stage to 10 ps above its margin. Without it the first tree stage at 1.0 ns ended at 23.7 ps against 30 ps, after its repair had reached 29.2 ps.
* The tree stage's hold touch-up repeats, up to three rounds, until its route estimate finds no hold miss at either corner. One round had ended at -11.5 ps at FF once the buffers were legalized and routed again.
* Each clock-gate copy's registers lie within 45 um (``tech(gate_span)``). The first full build at 1.0 ns, a development build, passed every check of the logic, timing and layout groups of both sign-offs but ``clocks``: 66.95 ps of clock-pin slew at TT on five registers of the nested TLB's capture gate, whose copy ``u_icg_5`` drove 15 registers at two macro edges 40 um apart. The span cuts such a group at its widest gap, which gave 9 more copies (519 ``ICGx5``); the slew at TT is now 46.3 ps.

Not needed: useful skew (the macros still tap the register tree 20 ps ahead of their earliest launching register at FF, as in release 1.3.1), placement bounds, and more SLVT. The repairs met every margin with 7.8% SLVT against 10.9% in release 1.3.1. No timing exception was added for the grade.

How the release was made
------------------------

A clean clone of 44879ec (the development branch), with the specification's lock beside it, ran ``make cts route gds`` and the shift and placement reports (the stages of ``make final``) with ``THREADS=8`` from an empty build folder. A second clean clone of 44879ec in another folder ran the same at the same time. The first clone then moved to later commits, which change no input of any stage, and ``make final THREADS=8`` rebuilt nothing (at 4b71091, and again at the release commit 6c174bf). At 4b71091 ``make -j4 views defaults THREADS=8`` wrote the views and flow defaults, committed as e3ced68, and at e3ced68 ``make -j4 signoff SIGNOFF_ARGS=--record THREADS=8`` ran both sign-offs and the project's own scripts. The trial, the change too large, the power split, ``make leakage`` and ``make hold-causes`` ran on the same build afterwards, and ``signoff run --release`` of both configurations on the release commit.

The build's stage check, at 1.000 ns::

    check_stages: PASS place slow setup WNS 81.4 ps >= margin 60 ps
    check_stages: PASS cts slow setup WNS 33.7 ps >= margin 30 ps
    check_stages: PASS grt slow setup WNS 33.2 ps >= margin 15 ps
    check_stages: PASS final slow setup WNS 38.1 ps >= margin 0 ps
    check_stages: PASS extracted WNS 38.1 ps within 30 ps of the tree's 33.7 ps (+4.4 ps)
    check_stages: PASS SLVT 3189 of 40902 instances, 7.8% <= 35%
    check_stages: PASS floorplan utilization 53.10% in 52..54%

TNS is 0 at every stage and corner, and the clock gates' enable checks pass each stage's margin in both modes. The ECO stage took two rounds: the first from the route at +38.1 ps and -1.5 ps of hold, the second found nothing to repair.

Sign-off
--------

::

    SIGNOFF PASS itp: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS itp_1ghz: 29 passed; not applicable: frozen, antenna, levels, faults, record

``record`` was not applicable because these runs wrote runs/signoff.csv. The figures were committed with the documents as the release commit 6c174bf, and ``signoff run --release`` of both configurations ran there on the same build, comparing with them::

    SIGNOFF PASS itp: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS itp_1ghz: 30 passed; not applicable: frozen, antenna, levels, faults

 ``rebuilt`` found the 12 timing models, the 12 stand-alone SDCs of both periods, the LEF abstract and the 8 flow-defaults files equal to the build's. The own scripts: all 8 chains shift (7 on ``clk``, 1,212 or 1,213 flops each, and 88 flops on ``pclk``), the 7 control outputs are known after reset, every stage passes, and the timing models pass at both periods (every model slack within 2.0 ps optimistic and 10.0 ps pessimistic of the flat block's). The capacitance correlation fails as in every release, ``check_rc: FAIL 50.3% of 5278 nets within 10%, need 90%`` (signoff/pending).

============================================ ================================ ================================
Figure                                       Release 1.4                      Release 1.3.1
============================================ ================================ ================================
Setup at SS, 1.000 ns (itp_1ghz)             +38.1 ps                         -125.5 ps (a)
Setup at SS, 1.176 ns (itp)                  +214.1 ps                        +50.5 ps
Hold at FF, at SS                            +7.7, +19.8 ps                   +3.8, +8.8 ps
Stage WNS: place, tree, grt, final           +81.4, +33.7, +33.2, +38.1 ps    +115.9, +51.6, +51.6, +50.5 ps
                                             at 1.000 ns (b)                  at 1.176 ns (c)
Drift, extracted against the tree            +4.4 ps                          -1.1 ps
``clk`` mean latency and skew at SS          282.1, 58.3 ps                   292.4, 69.6 ps
Port-register skew at SS                     20.0 ps                          27.0 ps
Clock-pin slew at TT                         46.3 ps                          56.4 ps
SLVT                                         7.8% (3,189 of 40,902)           10.9%
Placed cells, cell area                      40,902, 6,500.7 um2              40,618, 6,459 um2 (c)
Synthesized cells                            33,997                           33,771
Utilization at the floorplan                 53.10%                           53.00% (c)
Hold buffers                                 3,296                            3,440
Clock-gate copies                            519                              510
Power on the workload at 1.0 GHz             48.44 mW                         --
Logic and tree at 1.0 GHz                    11.70 mW (limit 13.28 mW)        --
Power on the workload at 850 MHz             43.92 mW                         44.19 mW
Logic and tree at 850 MHz                    9.99 mW                          10.26 mW
Leakage at SS, logic and tree                0.531 mW                         0.593 mW
IR drop at 1.0 GHz, at 850 MHz               1.48%, 1.25%                     --, 1.22%
Throughput (crossing, lookup)                1,000 and 1,000                  1,000 and 1,000
============================================ ================================ ================================

(a) signoff/itp_1ghz.toml run on a copy of release 1.3.1's build. (b) TNS 0 at each. (c) Release 1.3's stages and layout, which release 1.3.1 keeps; its final stage is release 1.3.1's own.

``make power-split`` on each sign-off folder, at TT on the workload:

================ ============= ============= ===========================
Group            1.0 GHz       850 MHz       Release 1.3.1, 850 MHz
================ ============= ============= ===========================
Clock tree       3.687 mW      3.145 mW      3.26 mW
Registers        3.700 mW      3.168 mW      3.15 mW
Combinational    3.532 mW      3.015 mW      3.06 mW
Hold buffers     0.778 mW      0.661 mW      0.79 mW
Macros           36.747 mW     33.928 mW     33.93 mW
Spares           0.002 mW      0.002 mW      0.010 mW
================ ============= ============= ===========================

``make leakage`` (scripts/leakage.tcl) at SS, 0.63 V, 100 C: registers 0.235 mW, combinational 0.256 mW, clock 0.040 mW, macros 0.902 mW; release 1.3.1's: 0.235, 0.317, 0.042 and 0.902 mW. Release 1.4 has 15,634 LVT, 22,079 RVT and 3,189 SLVT logic cells, against 15,576, 20,616 and 4,426.

The ten worst paths at 1.000 ns, from the final database and its extraction (``ITP_PROFILE_STAGE=final``)::

    slack  start                                   end                                                   cell arcs  wire ps
     38.1  u_crossing_detector.cand_vpn0_q[25]     u_recent_pages.gen_entry[12].u_gate.u_icg_2/ENA       11         28.9
     38.9  u_crossing_detector.cand_vpn0_q[25]     u_recent_pages.gen_entry[12].u_gate.u_icg_1/ENA       11         28.4
     40.5  gen_context[2].u_context.lookup_wait    u_nested_tlb.u_tag_ram addr_in[6]                     14         58.7
     44.7  u_crossing_detector.cand_vpn0_q[25]     u_recent_pages.gen_entry[12].u_gate.u_icg/ENA         11         27.7
     47.5  gen_context[2].u_context.lookup_wait    u_nested_tlb.u_tag_ram addr_in[4]                     14         60.9
     48.0  u_crossing_detector.cand_vpn0_q[25]     u_recent_pages.gen_entry[8].u_gate.u_icg/ENA          11         29.2
     48.3  u_crossing_detector.cand_vpn0_q[25]     u_recent_pages.gen_entry[8].u_gate.u_icg_1/ENA        11         28.9
     48.7  u_walk_pipeline.walk_end_vpn[12]        u_prefetch_tlb.gen_entry[3].u_gate.u_icg_3/ENA        11         36.9
     50.5  l2_req_ready (650 ps budget)            u_l2_port.l2_req_addr[38]                             6          16.9
     51.7  l2_req_ready (650 ps budget)            u_l2_port.l2_req_addr[14]                             6          20.2

Of the 4,045 endpoints within 200 ps of the worst, 925 are in the walk contexts and the fill queue, 1,219 in the three caches and the L2 port, 732 in the recent-page filter and 588 in the fill pipeline's bus registers and stage gates, whose input ports hold 590 ps of the period. What would be tried next: compare the candidate page with the recent-page entries one stage earlier, so that an entry's gate enable starts from a flop; register the arbiter's pick of the next cycle, so that the nested TLB's address starts from a flop as well; and give the repairs a larger margin, since the SLVT share is 7.8% against 35%. The ``l2_req_ready`` paths are set by the 650 ps input budget and can only move by a cycle, which the ports may not.

Outline, pins and spares
------------------------

The floorplan fixes release 1.3.1's core, 211.302 x 140.670 um, in a die of 215.622 x 144.990 um, and this netlist fills it to 53.10%. The LEF abstract has release 1.3.1's size and every pin as it was, byte for byte. The only other difference is the obstruction on its 15 layers (the six threshold implants and M1 to M9), which ends at x = 213.899 um against 213.791 um, 0.108 um further east. The spare fabric is placed again with release 1.3's design: 54 full and 40 logic clusters on the same 17.28 um grid. On the final database the farthest register from a spare flop is 24.3 um and the farthest cell from a full cluster 24.5 um, against a reach of 25.92 um (scripts/check_spares.tcl). Every register of the RTL is on a chain, the walk limit's six included: 8,578 scan flops, and the 108 spare flops outside.

The metal-only stage on release 1.4
-----------------------------------

The trial change (tests/eco_trial/trial.patch, rebased onto this RTL) ran through ``make eco-trial`` on the release's final database, and ``signoff/itp_1ghz_trial.toml`` signed it off at 1.000 ns with ``[frozen]`` against build/flow/final.odb. Its patch is now made endpoint by endpoint, as release 1.3's was. In points mode, on the first 1.4 build, the patch tool met the new netlist inside the contexts' state logic, put 120 spare cells on the response-to-state paths and missed setup by 111.2 ps (``response_id_q[2]`` to ``gen_context[1].state[2]``).

=============================== ==================================== ==============================
Figure                          Trial on release 1.4, 1.000 ns       Trial on release 1.3, 1.176 ns
=============================== ==================================== ==============================
New registers, patch cells      6, 37                                6, 29
Spares used, farthest           43, 24.4 um                          35, 20.2 um
Nets routed by the stage        93                                   84
Nets rerouted (``frozen``)      95                                   89
Setup at SS (stage, sign-off)   +38.1 ps, +38.1 ps                   +48.6 ps
Hold at FF                      +7.7 ps                              +5.7 ps
Metal stage run time            11.7 min                             15.8 min
=============================== ==================================== ==============================

``signoff run signoff/itp_1ghz_trial.toml --record`` (``make eco-trial SIGNOFF_ARGS=--record``)::

    SIGNOFF PASS itp_1ghz_trial: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``frozen`` found 0 changes in the base layers, placement, ports, pins, pin order, outline, M8, V8 and M9, and 95 nets rerouted. ``equiv`` and ``rtl`` prove the trial's netlist against its resynthesized netlist and its RTL. The trial's own paths are not among the worst: setup stays at the base's +38.1 ps, and the changed endpoints had 291.7 ps on the stage's global route.

``make check-eco-too-large`` still stops: the 96 counter registers need 658 patch cells, and the stage placed 12 of them before ``STOP: no free spare SDFHx1_ASAP7_75t_L within 34.6 um of (11.7, 66.3) for patch register u_walk_pipeline.gen_context[0].u_context.read_wait[6]`` (the nearest 35.5 um away).

Views probe
-----------

``make views-probe`` at 1.176 ns, model slack less flat slack over every port and check at SS and FF: -1.1 to 0.0 ps with 10 fF loads, -0.6 to -0.5 ps with BUFx12f on the data inputs, and -0.7 to -0.4 ps with BUFx3. Every case passes.

Hold causes
-----------

``make hold-causes`` splits the 3,296 hold buffers: 1,960 on input ports into gated port registers, 681 into free-running port registers, 374 at the macros' inputs behind gates, 143 on scan hops, and the rest between banks. The worst hold at FF among them is 7.8 ps.

The second build
----------------

The second clean clone of 44879ec gave the same final DEF::

    6af6062e4f08706af855f8a5ff7344dd68b0af139b950e7378a07309d827475e  build/flow/final.def

Both logged the same stage figures and ECO rounds. The release commit differs from 44879ec in documents, make files, the sign-off configurations and the views, none of which is an input of a stage.

What failed or went unchecked
-----------------------------

* The capacitance correlation (50.3%) stays in signoff/pending.
* The first full build at 1.0 ns failed sign-off's clock-pin slew at TT (66.95 ps); the clock-gate span fixed it in the release build.
* The trial's points-mode patch missed setup at the grade by 111.2 ps; the trial now uses the endpoint patch. Points mode is kept for changes whose new logic meets the old at few nets, and has not been tried on this release with such a change.
* The timing models are one set, made at 1.176 ns; the check compares them with the flat block at both periods. The grade's stand-alone SDCs differ from the specification's only in the clock and the four bounds.
* ``make views-probe`` ran at 1.176 ns only. ``make enable-activity`` was not run. No delay simulation was run.
* The second build was of 44879ec, not of the release commit; the later commits change no input of a stage.

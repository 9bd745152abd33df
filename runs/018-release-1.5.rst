Run 018: release 1.5, reserved bits of page-table entries
=========================================================

Release 1.5 makes the walker fail a page-table entry that has a reserved bit set, as the x86-64 and EPT formats require, and is built again in every layer from rtl/ at 1.000 ns. The ports, pins and outline are release 1.4's. The same final database is signed off at the specification's 1.176 ns and at the 1.0 GHz grade's 1.000 ns.

.. image:: 018-release-1.5.png

Cells are coloured by unit as in run 002 and the spare cells are black. The picture was made from the release build's final database by scripts/layout_dump.tcl and scripts/layout_picture.py.

The change of function
----------------------

The L2 port's response check tested only P, NX and A of a guest entry and R, X and A of a host entry. Its result, ``entry_ok``, also qualifies every walk-cache and nested-TLB fill, so an entry with a reserved bit set ended the walk as a pass, filled the prefetch TLB and could be reached again through a cache hit. The locked bench's new section "walks: reserved bits" shows it: on release 1.4's RTL ``+test=walks`` and ``+test=walks +seed=2`` each ended with ``BENCH FAIL (13 errors)``, the probes of those pages hitting.

``itp_l2_port`` now folds the reserved bits into ``entry_ok`` by the entry's level and whether it maps the page: guest level 4 bit 7, guest 1 GiB bits 29:13 and 2 MiB bits 20:13, EPT level 4 bits 7:3, EPT table pointers bits 6:3, EPT 1 GiB bits 29:12 and 2 MiB bits 20:12, and an EPT leaf's memory type of 2, 3 or 7. ``signoff run --only lock,design,bench`` then passed all 16 bench items, and with mutants and coverage the figures stayed at 90% and 95% of mutants (the same four survivors, 7, 12, 27 and 94) and 99.7% of lines, 99.3% of branches. The sign-off's ``structure`` check then found three ``[[allow]]`` names for unread inputs, ``l2_rsp_pte[3]``, ``[4]`` and ``[6]``, that the check now reads, and they left the list.

``make check-port-cycles`` compares against two versions of release 1.3.1: as released, and with the same check (tests/port_cycles/reserved_bits.patch). Against the mended one every run is equal. Against release 1.3.1 itself the ten runs other than the walks runs are equal, and the walks runs first differ after the section starts::

    test=walks         l2_req_addr differs at 16345.301 ns (pclk cycle 1635); the section starts at 16287.100 ns
    test=walks,seed=2  fetch_addr0 differs at 16464.588 ns (clk cycle 14001); the section starts at 16407.000 ns
    PASS port cycles, 12 runs, 102 s

``make check-port-cycles-case`` now has two bad inputs. The delayed ``apb_pslverr`` still fails every run at that port. rtl/ with the check taken out fails the four walks comparisons only, and the other 20 are equal.

The first build moved the pins
------------------------------

A clean build of the mended RTL (01d37e3) closed at 1.000 ns with +23.3 ps, and a second clean build gave the same final DEF (07b60ef2...). Its LEF abstract, though, moved 1,321 of the pins by up to 0.24 um. The macro stage sized each channel of the macro field from its unit's cells, the guest cache's cone came out 9 um2 smaller (467.9 against 476.9 um2), its channel lost one 0.432 um step, and the field and the pins spread against its west edge moved with it. The stage now keeps release 1.4's channels (15.984 um of rows in each walk-cache channel, 14.256 um in the nested-TLB channel) and stops if a unit needs more than its channel has. This netlist needs 15.552 and 14.256 um. With that, every pin of the pin stage's database equalled release 1.4's (1,521 pin shapes), and ``check-flow-cases`` shows the stop on cache rows of 14.040 um.

The tree stage missed its margin
--------------------------------

Two clean builds with the kept field (a2ae3e9) both ended the tree stage at 21.8 ps against its 30 ps margin. Its setup repair had reached 40.5 ps on the global route estimate, and the 3,156 hold buffers that followed, placed on placement's estimate, took the rest. The global route stage read 24.5 ps, led by ``fill_head`` to the nested TLB's ``ce_in`` and by ``l2_req_ready`` to ``l2_req_addr``, each path with a hold buffer in it. The stage now repairs setup once more on the route estimate when the slow corner ends under the margin plus 10 ps, without removing buffers, and touches up hold again::

    cts: hold touch-up round 1, worst hold 3.6 ps
    cts: setup after the hold repair 21.8 ps
    cts: hold touch-up round 1, worst hold 4.8 ps
    cts: setup after the touch-up 39.3 ps

The touch-up resized 48 cells, 44 of them threshold swaps. It cost the tree stage's shift-mode hold at the fast corner, which is now -1.0 ps at ``u_fill_pipeline.stage1_data_q[391]/D``, a fill-bus input (see below).

How the release was made
------------------------

A clean clone of 640afaa built every stage from an empty folder with ``make final THREADS=8`` (its placement at a2ae3e9, whose placement inputs 640afaa keeps). A second clean clone, of 783a424 and then 640afaa, built the same in another folder, side by side. Both gave the same final DEF::

    bfdad7237314be85c079e7620f89ea45e3a29618f8fc152d5b6ec3a9f16c5c9d  build/flow/final.def

In the first clone ``make -j4 views defaults THREADS=8`` wrote the views and flow defaults, committed as 973fb99, where ``make final THREADS=8`` rebuilt nothing and ``make -j4 signoff SIGNOFF_ARGS=--record THREADS=8`` ran both sign-offs and the own scripts. ``make power-split`` on both sign-off folders, ``make leakage`` and ``make hold-causes`` ran on the same build afterwards, and ``signoff run --release`` of both configurations on the release commit. ``make eco-trial`` and ``make check-eco-too-large`` ran in the second clone.

The build's stage check, at 1.000 ns::

    check_stages: PASS place slow setup WNS 74.4 ps >= margin 60 ps
    check_stages: PASS cts slow setup WNS 39.3 ps >= margin 30 ps
    check_stages: PASS grt slow setup WNS 28.0 ps >= margin 15 ps
    check_stages: PASS final slow setup WNS 15.6 ps >= margin 0 ps
    check_stages: PASS extracted WNS 15.6 ps within 30 ps of the tree's 39.3 ps (-23.7 ps)
    check_stages: PASS SLVT 3055 of 41074 instances, 7.4% <= 35%
    check_stages: PASS floorplan utilization 53.07% in 52..54%
    check_stages: FAIL cts shift fast gated registers hold WNS -1.0 ps >= 0 ps
    check_stages: 1 failed

The shift-mode hold miss is the tree stage's own estimate. The global route stage reads +4.7 ps there and the final database +7.3 ps, and sign-off's hold in ``shift`` at FF is +7.3 ps. The tree stage's hold touch-up checks hold in ``func`` with the scan paths timed, to a 5 ps margin, and its worst after the setup touch-up was 4.8 ps; in ``shift`` this endpoint reads less. The ECO stage took two rounds: the first from the route at +15.3 ps and +2.0 ps of hold, the second found nothing to repair.

Sign-off
--------

::

    SIGNOFF PASS itp: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
    SIGNOFF PASS itp_1ghz: 29 passed; not applicable: frozen, antenna, levels, faults, record

The specification's lock was copied beside the clone only after the first run had started, so its ``lock`` check was not applicable; the grade's run and both ``--release`` runs compared it. ``record`` was not applicable because these runs wrote runs/signoff.csv. The figures were committed with the documents as the release commit c51de68, and ``signoff run --release`` of both configurations ran there on the same build, comparing with them::

    SIGNOFF PASS itp: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS itp_1ghz: 30 passed; not applicable: frozen, antenna, levels, faults

CI (``.ci/run``) on a clean clone of main at c51de68: bench, check-port-cycles, place, check-floorplan, check-flow-cases, check-eco-patch and early, ``ci: 7 passed, 0 failed``.

``rebuilt`` found the 12 timing models, the 12 stand-alone SDCs of both periods, the LEF abstract and the 8 flow-defaults files equal to the build's. The own scripts: all 8 chains shift (7 on ``clk``, 1,213 or 1,214 flops each, and 88 flops on ``pclk``), the 7 control outputs are known after reset, and the timing models pass at both periods. The stage check fails on the tree stage's shift hold above. The capacitance correlation fails as in every release, ``check_rc: FAIL 49.6% of 5210 nets within 10%, need 90%`` (signoff/pending).

============================================ ================================ ================================
Figure                                       Release 1.5                      Release 1.4
============================================ ================================ ================================
Setup at SS, 1.000 ns (itp_1ghz)             +15.6 ps                         +38.1 ps
Setup at SS, 1.176 ns (itp)                  +191.6 ps                        +214.1 ps
Hold at FF, at SS                            +7.3, +21.1 ps                   +7.7, +19.8 ps
Stage WNS: place, tree, grt, final           +74.4, +39.3, +28.0, +15.6 ps    +81.4, +33.7, +33.2, +38.1 ps
Drift, extracted against the tree            -23.7 ps                         +4.4 ps
``clk`` mean latency and skew at SS          287.6, 50.3 ps                   282.1, 58.3 ps
Port-register skew at SS                     27.6 ps                          20.0 ps
Clock-pin slew at TT                         54.4 ps                          46.3 ps
SLVT                                         7.4% (3,055 of 41,074)           7.8% (3,189 of 40,902)
Placed cells, cell area                      41,074, 6,513.9 um2              40,902, 6,500.7 um2
Synthesized cells                            33,921                           33,997
Utilization at the floorplan                 53.07%                           53.10%
Hold buffers                                 3,561                            3,296
Clock-gate copies                            518                              519
Power on the workload at 1.0 GHz             48.74 mW                         48.44 mW
Logic and tree at 1.0 GHz                    11.99 mW (limit 13.28 mW)        11.70 mW
Power on the workload at 850 MHz             44.16 mW                         43.92 mW
Logic and tree at 850 MHz                    10.23 mW                         9.99 mW
Leakage at SS, logic and tree                0.523 mW                         0.531 mW
IR drop at 1.0 GHz, at 850 MHz               1.42%, 1.21%                     1.48%, 1.25%
Throughput (crossing, lookup)                1,000 and 1,000                  1,000 and 1,000
============================================ ================================ ================================

``make power-split`` on each sign-off folder, at TT on the workload:

================ ============= ============= ===========================
Group            1.0 GHz       850 MHz       Release 1.4, 1.0 GHz
================ ============= ============= ===========================
Clock tree       3.811 mW      3.251 mW      3.687 mW
Registers        3.706 mW      3.174 mW      3.700 mW
Combinational    3.526 mW      3.008 mW      3.532 mW
Hold buffers     0.945 mW      0.802 mW      0.778 mW
Macros           36.747 mW     33.928 mW     36.747 mW
Spares           0.002 mW      0.002 mW      0.002 mW
================ ============= ============= ===========================

``make leakage`` (scripts/leakage.tcl) at SS, 0.63 V, 100 C: registers 0.235 mW, combinational 0.248 mW, clock 0.041 mW, macros 0.902 mW, against release 1.4's 0.235, 0.256, 0.040 and 0.902 mW. Release 1.5 has 15,634 LVT, 22,385 RVT and 3,055 SLVT logic cells, against 15,634, 22,079 and 3,189.

The ten worst paths at 1.000 ns, from the final database and its extraction (``ITP_PROFILE_STAGE=final``)::

    slack  start                                   end                                                   cell arcs  wire ps
     15.6  u_host_cache.frame[36]                  gen_context[3].u_context.u_request_gate.u_icg_1/ENA   8          39.9
     16.7  u_host_cache.frame[36]                  gen_context[3].u_context.u_request_gate.u_icg/ENA     8          38.7
     22.6  u_host_cache.frame[36]                  gen_context[3].u_context.u_request_gate.u_icg_2/ENA   8          40.7
     25.1  u_host_cache.frame[36]                  gen_context[3].u_context.lookup_wait                  10         37.6
     29.9  u_host_cache.frame[36]                  gen_context[3].u_context.req_tag[16]                  10         46.4
     33.4  l2_req_ready (650 ps budget)            u_l2_port.l2_req_addr[45]                             6          22.1
     33.9  l2_req_ready (650 ps budget)            u_l2_port.l2_req_addr[44]                             6          22.0
     34.2  l2_req_ready (650 ps budget)            u_l2_port.l2_req_addr[30]                             6          21.7
     34.3  l2_req_ready (650 ps budget)            u_l2_port.l2_req_addr[51]                             6          21.5
     35.0  u_crossing_detector.cand_vpn1_q[29]     u_recent_pages.gen_entry[2].u_gate.u_icg_1/ENA        11         20.0

The worst path leaves the host cache's captured frame, a scan flop of the weakest drive (``SDFHx1``, 230 ps of slew into 18 fF), in the walk-cache channel and crosses the macro field to a context in the west region. Its capture is a clock gate, clocked 75 ps ahead of the launching flop. Only five endpoints lie within 30 ps of the worst, and 3,828 within 200 ps. No path through the reserved-bit check is among the ten. What would be tried next: a stronger copy of the host cache's frame register for the contexts, or a buffer at the channel's west edge, by ECO on the routed database.

Outline, pins and spares
------------------------

The core is release 1.3.1's, 211.302 x 140.670 um, in a die of 215.622 x 144.990 um, and this netlist fills it to 53.07%. The LEF abstract has release 1.4's and 1.3.1's size and every pin as it was. Its obstruction on the 15 layers ends at x = 213.647 um (213.899 um in release 1.4). Every register of the RTL is on a chain: 8,578 scan flops, and the 108 spare flops outside.

Hold causes
-----------

``make hold-causes`` splits the 3,561 hold buffers (3,296 in release 1.4): 2,321 on input ports into gated port registers, 823 into free-running port registers, 261 at the macros' inputs behind gates, 130 on scan hops, and the rest between banks. The worst hold at FF among them is 8.0 ps.

Views probe
-----------

``make views-probe`` at 1.176 ns, on the release build after the release commit, model slack less flat slack over every port and check at SS and FF: -1.1 to -0.1 ps with 10 fF loads, -0.5 ps with BUFx12f on the data inputs, and -0.7 to -0.3 ps with BUFx3. Every case passes.

The metal-only stage on release 1.5
-----------------------------------

``make eco-trial SIGNOFF_ARGS=--record`` did not finish. The patch took 46 spares, the farthest 21.8 um from its target, and the changed endpoints had 76.5 ps of hold and 307.7 ps of setup at SS on the global route. The detailed route then stopped while reading the guides::

    [ERROR DRT-0218] Guide is not connected to design for net _00168_
    Error: eco_metal.tcl, 741 the route stopped and named no pin to clear (DRT-0218)

``_00168_`` is a net that the trial does not touch, a counter's scan hop (``gen_counter[6].count_q[31]`` QN to ``count_q[30]`` SI and two gates); its stored guide covers all four pins' cells. A trial of the stage that re-routed the named net globally in a new session, after taking its wire off and reconnecting one of its pins, stopped on the same net twice, so it was not kept. The cause was not found. runs/signoff.csv still holds release 1.4's trial row (itp_1ghz_trial).

``make check-eco-too-large`` still stops: the 96 counter registers need 653 patch cells, and the stage placed 14 of them before ``STOP: no free spare SDFHx1_ASAP7_75t_L within 34.6 um of (17.7, 91.9) for patch register u_walk_pipeline.gen_context[0].u_context.read_wait[8]`` (the nearest 36.7 um away).

What failed or went unchecked
-----------------------------

* The tree stage's shift-mode hold at FF, -1.0 ps on its own estimate at one fill-bus input, fails the stage check. Later stages and sign-off pass there.
* ``make eco-trial`` stops at the detailed route with DRT-0218 on an untouched net.
* The capacitance correlation (49.6%) stays in signoff/pending.
* Setup at the grade is +15.6 ps, 22.5 ps less than release 1.4's.
* ``make enable-activity`` and ``make limit-figures`` were not run on this build, and ``make views-probe`` ran at 1.176 ns only.

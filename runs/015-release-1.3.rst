Run 015: release 1.3, a spare-cell fabric in the base layers
============================================================

Release 1.2 had no spare cells. Release 1.3 adds a fabric of 54 full and 40 logic clusters (1,938 cells, 229.7 um2) to the base layers and a metal-only ECO stage that builds a late change from it. The function, the ports and the constraints are release 1.2's. How the fabric was chosen and the trial of the stage on this release's layout are in *The spare fabric and the metal-only ECO stage* (a run record).

.. image:: 015-release-1.3.png

Cells are coloured by unit as in run 002; tan cells are combinational cells and buffers without a unit prefix, and the spare cells are black. The picture was made from the release build's final database by scripts/layout_dump.tcl and scripts/layout_picture.py.

What changed
------------

* Spare fabric: full clusters at the centres of a 17.28 um grid on the rows and clear of the macros, and 40 logic clusters where the control registers lie thickest, added after global placement, tied low and legalized with the rest (specification, section Spare cells and metal-only changes). Every pin of the spare clock gates is tied low, and the spare flops sit out of the scan chains.
* Outline: the floorplan reserves the fabric's area (266.7 um2, predicted) and sizes the core at 53% of the netlist's cells, the reserve and the macros: a core of 211.302 x 140.670 um and a die of 215.622 x 144.990 um (31,263 um2, under the ceiling of 31,500 um2), 1.7% more than release 1.2's. With the 229.7 um2 that placement added, the start is at 52.88%.
* The tree stage moves every register that the tree builder hung on a branch net to the nearest leaf net, and its hold touch-up repairs to 5 ps, the global-route stage's margin.
* The placement's constraint check lets the 108 spare flops, and only they, stay unclocked.
* ``make power-split`` shows the spares as a group, the flow defaults carry the spare and ECO settings (flow/defaults/spares.tcl), and ``make eco-metal``, ``make eco-signoff``, ``make eco-trial`` and ``make check-eco-too-large`` run the stage.

How the release was made
------------------------

1. Development builds chose the fabric and its clock (*The spare fabric and the metal-only ECO stage*).
2. A clean clone of 4cecaea, with the specification's lock beside it and an empty build folder, ran ``make -j4 final views defaults own-stages THREADS=8`` from 13:49 to 14:49, with other runs beside it: synthesis, floorplan and placement, clock tree, global route, detailed route, three ECO rounds (the first added 154 hold buffers, the second 2, the third nothing), then the views, defaults and stage checks.
3. Its views and flow defaults were committed as 5f8c14d, the release commit, after a commit that changed documents and the ECO stage's sign-off file only. In the same clone at 5f8c14d, ``make -j4 signoff SIGNOFF_ARGS=--record THREADS=8`` rebuilt no stage and ran the sign-off command and the project's own scripts (14:50 to 15:04).
4. Afterwards in the same clone: ``signoff run --release --out build/signoff/release -j 8``, ``make power-split``, ``make check-signoff-cases``, ``make check-flow-cases`` and ``make check-eco-patch``, and scripts/check_spares.tcl on the final database.
5. A second clean clone of 5f8c14d, in another folder, ran ``make -j4 final THREADS=8`` from an empty build folder (14:50 to 15:49, with the sign-off, the trial and the release run beside it).

The build's own stage check::

  check_stages: PASS place slow setup WNS 115.9 ps >= margin 60 ps
  check_stages: PASS cts slow setup WNS 51.6 ps >= margin 30 ps
  check_stages: PASS grt slow setup WNS 51.6 ps >= margin 15 ps
  check_stages: PASS final slow setup WNS 53.1 ps >= margin 0 ps
  check_stages: PASS extracted WNS 53.1 ps within 30 ps of the tree's 51.6 ps (+1.5 ps)
  check_stages: PASS floorplan utilization 53.00% in 52..54%
  check_stages: all passed

The fabric on the final database (scripts/check_spares.tcl)::

  check_spares: pass every cluster holds its kind's cells (54 full, 40 logic)
  check_spares: pass cluster cells lie within 4.0 um of their centre (half a pitch)
  check_spares: pass every spare input is tied low in its cluster (0 not)
  check_spares: pass spare gate outputs are open (0 connected)
  check_spares: pass spare gates and ties are dont_touch (0 not)
  check_spares: pass spare flops hang on their cluster's gate, whose pins are tied low (0 not)
  check_spares: pass farthest register from a spare flop 24.2 um at u_walk_pipeline.gen_queue\[6\].tag_q\[12\]$_DFF_P_ (8566 registers, reach 25.92 um)
  check_spares: pass farthest cell from a full cluster 24.7 um at _30468_ (38678 cells, reach 25.92 um)
  check_spares: 8 passed, 0 failed

The floorplan check reads 52.88% with the 229.7 um2 of spares. The same check on a copy of the placed database with 12 full clusters of the west region removed fails, as it must: ``FAIL farthest register from a spare flop 51.4 um`` (``make check-flow-cases``).

Sign-off
--------

The tool's closing lines::

  PASS  gatesim      24 of 24 items passed, 514 s
  PASS  clocks       16 of 16 items passed, 626 s
  PASS  drc          3 of 3 items passed, 694 s
  PASS  mutants      2 of 2 items passed, 740 s
          note: survivor 7 (all): rtl/itp_walk_cache.v:220: '~clear_load' stuck at 1 in 'user_c & ~clear_load', in the logic of u_walk_pipeline.u_guest_cache.gen_user.write_user
          note: survivor 12 (all): rtl/itp_clock_gate.v:10: u_walk_pipeline.gen_context[0].u_context.u_guest_gate.test_enable stuck at 1 at pin SE of u_registers.gen_counter[4].u_gate.u_icg
          note: survivor 29 (all): rtl/itp_walk_cache.v:147: bit 2 of '~(match - 4'd1)' stuck at 1, in the logic of u_walk_pipeline.u_guest_cache.lowest_match (Yosys's $not, pin Y, bit 2 of 4)
          note: survivor 95 (control): rtl/itp_registers.v:302: u_registers.gen_counter[1].count_q[18] stuck at 0 in 'count_q + {29'd0, step}', in the logic of u_registers.gen_counter[1].count_q (Yosys's $add, pin A, bit 18 of 32)
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  figures: bench_crossing_rate_permille=1000 bench_lookup_rate_permille=1000 synth_cells=33760 die_area_um2=31263 core_area_um2=29724 cell_area_um2=6459.2 wire_length_um=4.2398e+05 power_mw=44.174 period_ns=1.176 setup_slack_ns=0.053118 hold_slack_ns=0.008011 timed_endpoints=38458 exceptions=22 excepted_endpoints=4116 max_delays_ns=1.176
  SIGNOFF PASS itp: 29 passed; not applicable: frozen, antenna, levels, faults, record

Items from build/signoff/full/report.json::

  slack | setup/func/SS | 0.053118 ns (at least 0), u_walk_pipeline.gen_context[1].u_context.state[2]$_SDFF_PP0_/QN to u_walk_pipeline.u_nested_tlb.u_tag_ram.u_macro/addr_in[6]
  slack | hold/func/SS | 0.018277 ns (at least 0), u_clk_reset_sync.stage2_q$_DFF_P_/QN to u_walk_pipeline.gen_context[5].u_context.req_low[5]$_DFF_P_/SI
  slack | hold/func/FF | 0.008011 ns (at least 0), u_walk_pipeline.u_nested_tlb.gen_way[2].capture_page[16]$_DFF_P_/QN to u_walk_pipeline.u_nested_tlb.gen_way[2].capture_page[10]$_DFF_P_/SI
  slack | setup/shift/SS | 0.39287 ns (at least 0), u_registers.held_addr_q[9]$_DFF_P_/QN to u_registers.gen_counter[3].u_gate.u_icg_1/ENA
  ir | drop/VDD | 1.2173 % (at most 2), 8.52 mV at input5870 (213.219, 4.59)
  clocks | port_skew/func/SS/clk | 0.026758 ns (at most 0.0588), u_walk_pipeline.u_l2_port.response_pte_q[26]$_DFF_P_/CLK at 0.2654, mean 0.2922; 0 of 1391 port registers over
  clocks | slew/func/TT | 48.66 ps (at most 60), u_prefetch_tlb.gen_entry[11].ppn_q[7]$_DFF_P_/CLK; 0 of 8566 pins over
  power | total | 44.17 mW on the run test=workload, mode func, corner TT
  coverage | lines | 99.732 % (at least 90), 745 of 747 covered
  mutants | all | 90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 1 set aside)

``signoff run --release`` on the same build::

  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS itp: 30 passed; not applicable: frozen, antenna, levels, faults

The project's own scripts: ``check_scan_shift: all 8 chains shift``, ``check_reset_outputs: all 7 control outputs known``, the stage check above, and the timing-model check (``pass, every model slack within 2.0 ps optimistic and 10.0 ps pessimistic of the flat block's``) pass. The capacitance correlation fails as in every release: ``check_rc: FAIL 48.9% of 5199 nets within 10%, need 90%`` (signoff/pending).

``make power-split`` (build/power/split.txt)::

  group                     cells          mW     tool mW    diff mW
  clock                       838      3.2517      3.2517    +0.0000
  registers                  8674      3.1476      3.1476    +0.0000
  combinational            101620      3.0531
  hold buffers               3440      0.7937
    both                   105060      3.8468      3.8468    +0.0000
  macros                        7     33.9283     33.9283    +0.0000
  total                    114579     44.1744     44.1744    -0.0000
  spares                     1938      0.0021
    clock                       0      0.0000
    registers                 108      0.0003
    combinational            1830      0.0018

The second build
----------------

``sha256sum build/flow/final.def`` in the release build's clone and in the second build's, each written by the ECO stage::

  release build   9fad2479e1463e9c4a5bcce2a7c48eeaa01c9333ed4a095fed6d1f9cd6405a1b  build/flow/final.def
  second build    9fad2479e1463e9c4a5bcce2a7c48eeaa01c9333ed4a095fed6d1f9cd6405a1b  build/flow/final.def

The two are equal, so release 1.3's final database, the start of every metal-only change of this release, can be rebuilt from the release commit 5f8c14d and shown to be the released layout by this digest. The second build logged the same ECO rounds as the first (round 1 from the route at +53.5 ps and -11.0 ps, round 2 at +53.1 ps and 8.0 ps). The same was done for release 1.2: a second clean build of 3b19cff in another folder gave a final DEF of SHA-256 620503ed8c0ff0051ea04da49ff5ac29145cf4b664edbcc3e8b32d657f0c71f5, release 1.2's own. The synthesized netlists differ only in the source paths that Yosys writes into them, and the SPEF and GDS files in the dates written into them (the SPEF's header, the GDS's library and cell records).

Figures against release 1.2
---------------------------

Each figure comes from the same command on both releases.

========================================== =============================== ============================== ============================================
Figure                                     Release 1.3                     Release 1.2                    Target
========================================== =============================== ============================== ============================================
Die                                        31,263 um2                      30,750 um2                     at most 31,500 um2: met
Utilization at the floorplan               53.00% (52.88% with the spares) 53.00%                         53% +-1: met
Setup at SS, extracted                     +53.1 ps                        +55.2 ps                       met
Stage margins (place, tree, grt, final)    +115.9, +51.6, +51.6, +53.1 ps  +173.1, +47.6, +44.0, +55.2 ps 60, 30, 15, 0 ps: met
Drift, extracted against the tree          +1.5 ps                         +7.6 ps                        within 30 ps: met
Hold at FF and SS                          +8.0, +18.3 ps                  +7.8, +19.9 ps                 met
Hold buffers                               3,440                           3,286                          at most 3,450: met
clk at SS, mean and skew                   292.2, 67.3 ps                  287.9, 60.8 ps                 within 5 ps: mean met, skew missed by 1.5 ps
Port-register skew at SS                   26.8 ps                         25.4 ps                        at most 58.8 ps: met
Logic and clock tree                       10.25 mW                        10.02 mW                       at most 10.22 mW: missed by 0.03 mW
Clock tree, registers, logic, hold buffers 3.25, 3.15, 3.05, 0.79 mW       3.15, 3.14, 3.03, 0.69 mW
Spares                                     0.002 mW                        none
Power on the workload                      44.17 mW                        43.95 mW
IR drop                                    1.22%                           1.01%                          at most 2%: met
Clock-pin slew at TT                       48.7 ps                         52.0 ps                        at most 60 ps: met
Cells, cell area                           40,618, 6,459 um2               38,493, 6,215 um2
Capacitance correlation                    48.9%                           49.7%                          90%: not met (pending)
========================================== =============================== ============================== ============================================

The skew: the early end is the host cache's capture flops at 256.4 ps, as in release 1.2 (255.3 ps); the late end moved from 316.1 to 323.6 ps, at the walk contexts' request and guest-page banks behind their gate copies in the west region, where the fabric is densest. The power: the hold buffers draw 0.10 mW more and the clock tree 0.10 mW more, in a die 1.7% larger; the spares draw 0.002 mW. Neither miss was worked on in this release.

Placement of the full design at 850 MHz
=======================================

The first placement of the full RTL with six walk contexts, at commit 04131f7 (``make place check-floorplan``, 4 threads, 10 min 46 s from a clean build). It decided that the RTL needs no long-path fix before the clock tree: placed timing at the slow corner is inside the 60 ps pre-CTS margin.

.. image:: 002-placement.png

Cells are coloured by unit: contexts red, walk pipeline orange, L2 port brown, guest cache blue, host cache cyan, nested TLB green, prefetch TLB purple, recent-page table pink, crossing detector olive, registers yellow, fill pipeline grey, macros dark grey. Tan cells are combinational cells, whose names lost their hierarchy in flat synthesis. The picture is made by scripts/layout_dump.tcl and scripts/layout_picture.py.

Floorplan
---------

From build/flow/reports/floorplan.txt and macros.txt:

=============================== ==========================
Item                            Figure
=============================== ==========================
Die                             218.808 x 147.420 um
Core                            214.488 x 143.100 um, aspect 1.499
Utilization at the floorplan    53.00%
Standard-cell area (synthesis)  5,829 um2
Macro area                      10,438 um2
Macro field                     155.5 um wide
West region                     58.9 um
North and south bands           25.7 and 23.8 um
Walk-cache channel              20.3 um (16.0 um of rows)
Nested-TLB channel              18.6 um (14.3 um of rows)
=============================== ==========================

The channels are narrower than the plan's 27 um because the netlist holds about 480 um2 per walk cache rather than the plan's 1,100 um2 (unused row bits are neither captured nor written). After placement the walk-cache channel rows are 37% used and the nested-TLB channel's 28%. Every channel keeps at least 14 um of rows, and the floorplan check (scripts/check_floorplan.tcl) passed all 38 of its items, the scan check all 28.

Placed design: 40,668 instances other than taps and fill, of them 7 macros; 8,578 scan flops in 8 chains (7 on ``clk`` of 1,211 or 1,212 flops, 1 on ``pclk`` of 88). SLVT is 10.6% of instances after placement.

Timing
------

At SS with derates, uncertainty, scan flops and clock gates, ideal clocks (build/flow/reports/timing_func.txt, timing_shift.txt):

=========== ============ ========= ===============================
Mode        Setup WNS    TNS       Hold WNS
=========== ============ ========= ===============================
``func``    +64.2 ps     0         -7.0 ps (uncertainty, no tree)
``shift``   +475.9 ps    0         -7.0 ps
=========== ============ ========= ===============================

The target was a WNS no worse than -59 ps (5% of the period). Worst ``clk`` endpoints::

    u_walk_pipeline.u_nested_tlb.u_translation_ram_1.u_macro/addr_in[4] (fakeram_256x128) 1091.00 1026.83   64.17 (MET)
    u_walk_pipeline.u_nested_tlb.u_tag_ram.u_macro/addr_in[4] (fakeram_256x128) 1091.00 1026.08   64.92 (MET)
    u_walk_pipeline.u_nested_tlb.u_translation_ram_0.u_macro/addr_in[4] (fakeram_256x128) 1091.00 1023.19   67.81 (MET)
    u_walk_pipeline.u_nested_tlb.u_tag_ram.u_macro/addr_in[2] (fakeram_256x128) 1091.00 1021.93   69.07 (MET)

These start at the host cache's write flag and run through the lookup arbiter into the nested-TLB address pins, across the nested-TLB channel. The next worst are the ``l2_req_ready`` input into the L2 port register (about +168 ps) and the ``l2_req_valid`` output (+305 ps).

The early sign-off run on this database (``signoff run --early``) passed lock, placement (taps), constrained, exceptions and sdc in both modes.

Not checked here: the clock tree, hold, routing and IR drop, which come in the next stages.

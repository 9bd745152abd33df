FEALE-ITP integration notes
===========================

``itp`` is delivered as a hard block with its GDS, LEF abstract, Liberty timing models, gate netlist, SPEF and SDC. The ports and registers are specified in *FEALE-ITP interface*. This note says what you need to connect, time and program it. Figures are from release 1.5 (runs/018-release-1.5.rst) unless a section names another run.

Connection
----------

* The block is 215.622 x 144.990 um (views/itp.lef), with its origin at the lower left corner. Place it with its long side east-west. Release 1.3 sizes the outline for its netlist and its spare cells at 53% starting utilization, so it is 1.944 um wider and 1.080 um taller than release 1.2, and every pin moved along its edge. The fetch, probe and fill-out pins are on the north edge, the L2 page-table port and fill-in pins on the south edge, and APB, redirect, clocks, resets and scan on the west edge.
* The supplies are the block's M9 straps (``VDD`` and ``VSS``). Signals use M1 to M7, so you can route over the block on M8 and M9 only.
* Drive every input from a flop or a buffer no weaker than ``BUFx4_ASAP7_75t_R``, and keep each output's load near 3 fF. Inside, every input that the logic reads, except the clocks, loads exactly one buffer, and every output is driven by one.
* Reset the L2's page-table port together with ``rst_n``. An L2 that keeps responses across ``rst_n`` can answer a new read with an old entry.
* ``l2_req_ready`` and ``l2_rsp_valid`` may arrive late in the cycle (0.65 ns); ``l2_rsp_ready`` comes from a flop.
* Tie ``scan_en`` and ``test_mode`` low in functional use. ``scan_en`` also opens every clock gate, so with it high the block loses its clock-gating saving.

Metal-only changes
------------------

The block carries spare cells in its base layers (*FEALE-ITP plan*, section Spare cells and metal-only changes), so a late change of its function can be made in M1 to M7 alone. Such a change keeps the outline, the pins, every cell and the M8 and M9 grid of the release it starts from, and its sign-off holds them to that release's final database. It comes with a new GDS, netlist and SPEF and new timing models and stand-alone SDCs, since the timing of the changed paths moves; the LEF abstract stays the same. Read the new views at the top as for any release. A register that the change adds is not on a scan chain, so the chains and their lengths stay as they are.

Releases 1.4 and 1.5 are full-layer releases, so a metal-only change of release 1.5 starts from its own final database. Release 1.3.1 was such a change on release 1.3's base layers. It adds ``CTRL.WALK_LIMIT`` (bits 6:4), which bounds the number of walk contexts that are busy at once (*FEALE-ITP interface*, sections Registers and Walks and translations). There is no port, pin or timing arc that release 1.3 did not have, and no change to the LEF abstract, the pin order or the constraints; only the timing models' values and the netlist change. The field resets to 0, which limits nothing, so software written for release 1.3 sees release 1.3's behaviour. Bits 6:4 of ``CTRL`` read back as written, where release 1.3 read them as 0. To use the limit, write it together with ``WALK_EN`` (a write of ``CTRL`` with bits 6:4 at 0 clears it again). A limit equal to or above the number of contexts in ``STATUS`` limits nothing.

Views
-----

``make views`` builds every view from the release's final database in build/flow into build/flow/views. The abstract, the timing models and the stand-alone SDCs are also committed under views/, and every sign-off run rebuilds them and compares the two. The netlist, SPEF and GDS are built only.

One layout serves both speed grades. A chip that runs the core clock at 850 MHz reads views/itp_MODE_CORNER.sdc, and one that runs it at 1.0 GHz reads views/itp_1ghz_MODE_CORNER.sdc, which differs only in the ``clk`` period of ``func`` (1000 ps) and in the four bounds on the resets and the crossings, which are one core period in both modes. The timing models, the abstract, the netlist and the SPEF are the same for both grades. The models carry no period: ``make check-views`` reads them with each grade's SDC and compares them with the flat block at that period. Release 1.5's abstract has release 1.4's and 1.3.1's size, pins and pin order, and differs only in the extent of its obstruction, which ends at x = 213.647 um (213.899 um in release 1.4, 213.791 um in release 1.3.1), so the block drops into the same slot.

================================ ====================================== =========================================
File                             Content                                Corners and modes
================================ ====================================== =========================================
views/itp.lef                    LEF abstract, pins on the block's      --
                                 edges, M1 to M7 obstructed
views/itp_slow_early.lib,        Liberty timing models, early (read     SS, 0.63 V, 100 C, ``func``
itp_slow_late.lib                with ``-min``) and late (``-max``)
views/itp_typical_early.lib,     the same                               TT, 0.70 V, 25 C, ``func``
itp_typical_late.lib
views/itp_fast_early.lib,        the same                               FF, 0.77 V, 0 C, ``func``
itp_fast_late.lib
views/itp_shift_CORNER_early.lib the same                               SS, TT and FF, ``shift``
and _late.lib
views/itp_MODE_CORNER.sdc        Stand-alone SDC, ``clk`` at 1.176 ns   each mode at each corner
views/itp_1ghz_MODE_CORNER.sdc   Stand-alone SDC, ``clk`` at 1.000 ns   each mode at each corner
build/flow/views/itp.v           Gate netlist, fill and taps removed    --
build/flow/views/itp.spef        OpenRCX extraction of the final        one RC set for every corner
                                 layout
build/flow/final.gds             Layout, cells as instances             --
================================ ====================================== =========================================

OpenSTA's ``write_timing_model`` writes a nominal model for each mode and corner, in a session with only that corner's libraries loaded, from the stand-alone SDC of the same mode and corner, with no driving cell on the clock ports (flow/scripts/views.tcl). flow/scripts/model_margins.py then writes the early and the late model from it, with the block's own on-chip variation in the arcs (below), and names itself on each model's first line. The input setup and hold constraints are tables over the transition at the model's input pin, and the clock-to-output delays tables over the output's load. The ``shift`` models add what ``func`` holds off by case analysis: setup and hold arcs on ``scan_in`` and the scan paths to ``scan_out``, and a ``pclk`` arc on ``rst_n``.

OpenSTA passes no clock edge through a clock gate whose test enable is held at 1. In ``shift``, every session that times the flat block for the views therefore holds the scan flops' SE pins at 1 in place of ``scan_en``, as the flow's own sessions do, and the registers behind the gates are timed and count in the mean clock arrival. The stand-alone ``shift`` SDCs keep ``scan_en`` at 1, since the models have no gates.

Release 1.2's views are the first built this way (run record *Release 1.2, the gated clock tree rebuilt and the outline sized to 53%*); runs/012-views-shift-and-input-transition.rst compares release 1.1's views with views built this way on release 1.1's layout.

Timing at the ports
-------------------

The budgets are the specification's and are given in *FEALE-ITP interface*, section Ports: 530 ps for ``fetch_`` and ``itlb_``, 590 ps for ``fill_``, 650 ps for ``l2_`` and ``redirect_``, 4 ns for APB, and 2 ns for ``scan_in`` and ``scan_out`` in ``shift``. ``scan_en`` is static, held by case analysis to 0 in ``func`` and to 1 in ``shift``, and the models carry no arc on it. Every ``-min`` budget is 0. The block's own SDC counts them from the mean clock arrival at its registers. Each stand-alone SDC gives the same checks at its corner as plain numbers relative to the clock port, with the reference register's late arrival for ``-max`` and its early arrival for ``-min`` at that corner. ``func`` and ``shift`` have the same reference registers:

======== ================ ================ ================ ==================================
Clock    SS late, early   TT late, early   FF late, early   Example (``l2_`` input at SS)
======== ================ ================ ================ ==================================
``clk``  368.8, 316.7 ps  278.7, 242.0 ps  230.0, 197.6 ps  ``-max`` 1018.8, ``-min`` 316.7 ps
``pclk`` 149.5, 124.8 ps  112.3, 94.8 ps   91.7, 77.9 ps    --
======== ================ ================ ================ ==================================

Release 1.1's ``shift`` SDCs count from 363.3 and 315.7 ps for ``clk`` and from 127.3 and 110.4 ps for ``pclk`` at SS. Each SDC assumes a ``BUFx4_ASAP7_75t_R`` driver on every data input, no driver on ``clk`` and ``pclk``, and 3 fF on every output. The models also follow other drivers on the data inputs, through the edge that each gives at the model's pin (How the margins are made).

Reading the models
~~~~~~~~~~~~~~~~~~

For each mode and corner, read the kit's cells and then both models of that mode and corner, the late one with ``-max`` first, as ``make check-views`` does::

  read_liberty -max views/itp_slow_late.lib
  read_liberty -min views/itp_slow_early.lib

The late model serves setup checks and late arrivals, the early model hold checks and early arrivals. Both carry the same setup and hold constraints; they differ in the clock-to-output delays, since one value for each edge cannot give both the late path and the early one.

The arcs already hold the block's on-chip variation, so the top gives the block's cell no derate, for delays or for checks. Each stand-alone SDC does so in four lines, which a top copies for the models it reads::

  set_timing_derate -early 1.0 -cell_delay [get_lib_cells {itp_slow_early/itp itp_slow_late/itp}]
  set_timing_derate -late 1.0 -cell_delay [get_lib_cells {itp_slow_early/itp itp_slow_late/itp}]
  set_timing_derate -early 1.0 -cell_check [get_lib_cells {itp_slow_early/itp itp_slow_late/itp}]
  set_timing_derate -late 1.0 -cell_check [get_lib_cells {itp_slow_early/itp itp_slow_late/itp}]

The top's own derates then apply to its cells and wires, the clock tree up to the block's clock pins included, so every delay is derated once. The models' clock insertion (``min_clock_tree_path`` and ``max_clock_tree_path``) is the nominal insertion times 0.95 and 1.05, the block's own derates, for the top's clock balancing.

How the margins are made
~~~~~~~~~~~~~~~~~~~~~~~~

For each port and edge, flow/scripts/model_margins.py compares the slack of the flat block as sign-off times it (final.odb, final.spef and the block's own SDC, derates and all) with the slack of the nominal model read back with the stand-alone SDC, and adds the difference, plus 0.5 ps, to the input's setup or hold constraint or to the output's clock-to-output delay. On an output, the late model takes the setup shortfall and the early model the hold shortfall; the delay's slope over load is scaled by 1.05 in the late model and 0.95 in the early one, as the output's own driver would be.

On an input both slacks are measured three times, with ``BUFx2_ASAP7_75t_R``, ``BUFx4_ASAP7_75t_R`` and ``BUFx12f_ASAP7_75t_R`` on every data input, and each constraint becomes a table over the transition that each cell gives at the model's pin. At the block's own pin loads BUFx12f gives the sharpest edge of the kit's buffers and BUFx4 the slowest at most pins, so the edge of any of the kit's buffers falls within the range that the tables were measured over (7.7 to 18.1 ps at SS, 3.9 to 8.1 ps at FF). Drive strength does not order the edges at these loads: BUFx3 gives a sharper edge than BUFx4 at every input. Two points closer than 1 ps are written as one, with the larger margin, so that no table is steeper than its measurement allows. The margins at SS in ``func``, with BUFx4, as release 1.2's views gave them (release 1.3.1's, built the same way, are in build/eco/handoff/margins_MODE_CORNER.txt, from +10.5 ps for input setup and +13.8 ps for input hold):

================================ ============================= ==================================
Arc                              Margin at SS (TT, FF smaller) Largest at
================================ ============================= ==================================
Input setup constraint           +11.7 to +35.2 ps             ``l2_req_ready``
Input hold constraint            +18.1 to +37.3 ps             ``fetch_addr0[27]``
Output delay, late model         +6.6 to +23.8 ps              ``l2_req_valid``
Output delay, early model        -26.6 to -65.8 ps             ``scan_out[4]``
``rst_n``, ``presetn`` setup     +330.8 and +115.7 ps          see below
================================ ============================= ==================================

Over the tables' transitions the input margins at SS move from their value with BUFx4 by -0.1 to +2.5 ps for hold and by -3.1 to +0.6 ps for setup, and at FF by 0 to +1.0 ps and by -1.2 to +0.1 ps. The sharper the edge, the more hold margin the model needs.

Each margin is the nominal model's excess over the flat block under the stand-alone SDC, which is the derates that ``write_timing_model`` leaves out and, on outputs, a shift of up to 11 ps in its clock-to-output values whose cause was not found (runs/008-release-1.0.2.rst), plus up to 8.5 ps at SS from the difference between the two SDCs, whose clock ports are driven in the block's SDC and not in the stand-alone one. build/eco/handoff/margins_MODE_CORNER.txt lists every arc's margin, and its head the split. ``rst_n`` and ``presetn`` are bounded by ``set_max_delay -ignore_clock_latency``, which the stand-alone SDC keeps; their setup arcs hold the clock insertion that the bound leaves out, so under any other constraint they read that much pessimistic. In ``shift``, ``rst_n`` has setup arcs to both clocks, and both take the margin of its worse check. In ``func`` the clock-to-output arcs of ``scan_out`` keep their nominal late values, since their setup check is false in that mode.

What the check shows
~~~~~~~~~~~~~~~~~~~~

``make check-views`` reads each pair of models exactly as above, with the stand-alone SDC of the same mode and corner, and compares every port's setup and hold slack with the flat block's. It takes no difference out. It fails where a model reads more than 2 ps better than the block or more than 10 ps worse, or where a port that passes flat fails against its model. On release 1.3 every compared slack of every model reads 0.5 to 1.1 ps below the flat block's (release 1.2: 0.1 to 1.1 ps). The extra pessimism is at inputs whose table points were written as one. Every port that passes flat therefore passes against its model: the worst input hold at FF, 8.2 ps flat, reads 7.5 ps. The check fails on release 1.1's nominal SS model, which has no margins, read the same way (all 2962 slacks optimistic, by up to 29 ps at output hold among those listed), on models with 20 ps more margin (pessimistic by 20.5 to 21.1 ps) and on a stand-alone SDC whose redirect budget is 20 ps late.

The margins are exact at the stand-alone SDC's load and at the edges of the three drivers that the input tables were measured with, except where two of those points were written as one. ``make views-probe`` moves that point in both SDCs alike, in ``func`` at SS and FF. It changes only the data inputs, because the block's SDC also drives ``clk`` and ``pclk`` while the stand-alone SDC does not. Model slack less flat slack, over every port and check, on release 1.2 (the probe was not run on release 1.3):

============================= ================ ================
Case                          SS               FF
============================= ================ ================
10 fF on every output         -1.1 to -0.1 ps  -1.0 to -0.1 ps
BUFx12f on every data input   -0.5 ps          -0.5 ps
BUFx3 on every data input     -0.8 to -0.3 ps  -0.7 to -0.5 ps
============================= ================ ================

BUFx12f is one of the tables' points and BUFx3 falls between them. With each of the kit's twelve buffers on the data inputs in turn, the models read from 1.3 to 0.3 ps below the flat block at SS and from 1.0 to 0.4 ps below at FF, so the models hold for any of them. An edge slower than BUFx4's at the block's pins, for example after a long wire at the top, lies beyond the tables, where OpenSTA extends their end slopes, and was not measured. Release 1.1's models, with one value for each input constraint, read input hold up to 1.9 ps optimistic at SS when another of the kit's buffers drives the inputs (at BUFx12f, 0.5 ps at FF). With those models, keep 2 ps of your own hold margin at the block's inputs at SS.

Power and clock gating
----------------------

On the testbench's workload, with ``WALK_LIMIT`` at 0, the block draws 48.7 mW at TT at 1.0 GHz: 36.7 mW in the seven SRAM macros (the specification's fixed power per macro included), 3.81 mW in the clock tree with its gates, 3.71 mW in registers, 3.53 mW in other logic and 0.95 mW in hold buffers. At 850 MHz it draws 44.2 mW: 33.9, 3.25, 3.17, 3.01 and 0.80 mW. The spare cells draw 0.002 mW: they are tied off and off the clock. Release 1.4 drew 48.4 mW at 1.0 GHz and 43.9 mW at 850 MHz (9.99 mW outside the macros), release 1.3.1 44.19 mW at 850 MHz (10.26 mW outside the macros), release 1.3 44.17 mW, release 1.2 43.95 mW (10.02 mW), release 1.1 43.7 mW (9.73 mW) and release 1.0.2 49.1 mW (15.2 mW).

Every register bank of 12 bits or more with an enable is clocked through its own gate in the RTL, 105 gates in all. *FEALE-ITP plan*, section Clock gating, lists them with the fraction of cycles in which each is enabled on the workload, and names the banks left free-running. The layout splits each gate into copies of 16 registers or fewer that lie within 45 um, 519 ``ICGx5_ASAP7_75t_L`` in all, so the tree that runs in every cycle reaches every copy. A workload whose fetch stream crosses pages far more often, or that keeps the counters or the APB busy, opens the gates more often and draws more; the gates change no function.

In ``shift``, ``scan_en`` at 1 opens every gate through its test enable, so every chain shifts through the gated registers as through the others. Hold ``scan_en`` low in functional use, or every gate stays open and the saving is lost.

Estimates
---------

* The SRAM macros have a typical Liberty view only, which sign-off uses at every corner with twice the derate (10%). Every path into or out of a macro, and the power and IR drop of the macros, are estimates.
* Power (48.7 mW at 1.0 GHz, 44.2 mW at 850 MHz) comes from the bench's workload without cell delays, so glitch power is left out. IR drop takes the specification's macro power (2 mW per 64x256, 3 mW per 256x128) and feeds each rail at its 20 M9 pin shapes.

Margins
-------

The narrowest figure is hold at FF, 7.3 ps. At the block's inputs it is 8.7 ps (8.2 ps against the FF models, which keep 0.5 to 1.1 ps of guard). Setup at SS has 15.6 ps at the 1.0 GHz grade and 191.6 ps at 850 MHz, from the host walk cache's captured frame across the macro field to a walk context's request gate; the ``l2_req_ready`` paths follow at 33.4 ps. A top that runs the grade should keep its own clock arrival at the block within the port budgets that the grade's SDC states, since the block's paths into its port registers leave it little more.

=========================================== ============== =========== =========================================
Figure                                      Release 1.5    Limit       Note
=========================================== ============== =========== =========================================
Hold at FF, worst                           +7.3 ps        0           release 1.4: +7.7 ps
Hold at FF at the inputs, on the models     +8.2 ps        0           0.5 to 1.1 ps of guard in the models
Setup at SS, 1.0 GHz grade                  +15.6 ps       0           a clock-gate enable; release 1.4:
                                                                       +38.1 ps
Setup at SS, 850 MHz                        +191.6 ps      0           release 1.4: +214.1 ps
Post-route drift from the clock tree        -23.7 ps       30 ps       extracted +15.6 ps against +39.3 ps
Port-register skew from the mean            27.6 ps        50 ps       ``clk`` ports at SS, 5% of the period
Clock-pin slew at TT                        54.4 ps        60 ps       release 1.4: 46.3 ps
IR drop at 1.0 GHz                          1.42%          2%          static, macros at the specification's
                                                                       power
=========================================== ============== =========== =========================================

Open items
----------

One target of the specification is not met. The global-route wire capacitance is within 10% of the extraction for 49.6% of nets over 20 um, against 90% (signoff/pending, row ``rc-correlation``). It does not change the block's timing or layout, which are judged on the extraction, but the per-layer RC in flow/defaults carries the same limit into the next block (*FEALE-ITP flow defaults*).

Bring-up
--------

1. Assert ``rst_n`` and ``presetn`` for at least their minimum lengths (*FEALE-ITP interface*, section Clocks and resets), with both clocks running.
2. Wait until ``STATUS.CLEARING`` reads 0 (about 256 ``clk`` cycles after ``rst_n`` is released).
3. Write ``NCR3_LO``/``NCR3_HI`` and ``GCR3_LO``/``GCR3_HI``, and ``LOOKAHEAD`` if the default of 0xC00 does not suit.
4. Write ``CTRL`` with ``WALK_EN``, ``TAKEN_EN`` and ``SEQ_EN`` set.

After changing a guest or host page table, write ``INVALIDATE`` and wait for the write to complete. To change the roots, clear ``WALK_EN``, wait until ``STATUS.WALKING`` reads 0, write the roots, invalidate, and set ``WALK_EN`` again.

Scan
----

There are 8 chains, 0 to 6 on ``clk`` and 7 on ``pclk``. ``scan_en`` at 1 opens every clock gate, so the gated registers shift with the rest. In shift mode hold ``test_mode`` and ``scan_en`` at 1 and run both clocks at up to 100 MHz. The scan flops have an inverting output, so a chain may invert the shifted data; the chain order and inversion are in the scan report that the flow writes.

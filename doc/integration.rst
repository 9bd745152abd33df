FEALE-ITP integration notes
===========================

``itp`` is delivered as a hard block with its GDS, LEF abstract, Liberty timing models, gate netlist, SPEF and SDC. The ports and registers are specified in *FEALE-ITP interface*. This note says what you need to connect, time and program it. Figures are from release 1.0.1 (runs/007-release-1.0.1.rst) unless a section names another run.

Connection
----------

* Place the block with its long side east-west. The fetch, probe and fill-out pins are on the north edge, the L2 page-table port and fill-in pins on the south edge, and APB, redirect, clocks, resets and scan on the west edge.
* The supplies are the block's M9 straps (``VDD`` and ``VSS``). Signals use M1 to M7, so you can route over the block on M8 and M9 only.
* Drive every input from a flop or a buffer no weaker than ``BUFx4_ASAP7_75t_R``, and keep each output's load near 3 fF. Inside, every input that the logic reads, except the clocks, loads exactly one buffer, and every output is driven by one.
* Reset the L2's page-table port together with ``rst_n``. An L2 that keeps responses across ``rst_n`` can answer a new read with an old entry.
* ``l2_req_ready`` and ``l2_rsp_valid`` may arrive late in the cycle (0.65 ns); ``l2_rsp_ready`` comes from a flop.
* Tie ``scan_en`` and ``test_mode`` low in functional use.

Views
-----

``make views`` builds every view from the final database into build/flow/views. The abstract, the timing models and the SDC are also committed under views/, and every sign-off run rebuilds them and compares the two. The netlist, SPEF and GDS are built only.

============================ ====================================== =========================================
File                         Content                                Corners and modes
============================ ====================================== =========================================
views/itp.lef                LEF abstract, pins on the block's      --
                             edges, M1 to M7 obstructed
views/itp_slow.lib           Liberty timing model                   SS, 0.63 V, 100 C, ``func``
views/itp_typical.lib        Liberty timing model                   TT, 0.70 V, 25 C, ``func``
views/itp_fast.lib           Liberty timing model                   FF, 0.77 V, 0 C, ``func``
views/itp_shift_slow.lib,    Liberty timing models                  SS, TT and FF, ``shift``
itp_shift_typical.lib,
itp_shift_fast.lib
views/itp_func.sdc,          Stand-alone SDC of each mode           ``-max`` delays from SS, ``-min`` from FF
itp_shift.sdc
build/flow/views/itp.v       Gate netlist, fill and taps removed    --
build/flow/views/itp.spef    OpenRCX extraction of the final        one RC set for every corner
                             layout
build/flow/final.gds         Layout, cells as instances             --
============================ ====================================== =========================================

Each model is written by OpenSTA's ``write_timing_model`` in a session with only its corner's libraries loaded, from the SDC of its mode, with no driving cell on the clock ports. The ``shift`` models add what ``func`` holds off by case analysis: setup and hold arcs on ``scan_in`` and the scan paths to ``scan_out``, and a ``pclk`` arc on ``rst_n``. ``make check-views`` reads each model back with its SDC and compares the slack at every port with the flat block's at the same corner.

Timing at the ports
-------------------

The budgets are the specification's and are given in *FEALE-ITP interface*, section Ports: 530 ps for ``fetch_`` and ``itlb_``, 590 ps for ``fill_``, 650 ps for ``l2_`` and ``redirect_``, 4 ns for APB, and 2 ns for ``scan_in``, ``scan_out`` and ``scan_en`` in ``shift``. Every ``-min`` budget is 0. The block's own SDC counts them from the mean clock arrival at its registers. The stand-alone SDC gives the same checks as plain numbers relative to the clock port, with the reference register's late arrival at SS for ``-max`` and its early arrival at FF for ``-min``:

======== ======================= ======================= ========================
Clock    Late arrival at SS      Early arrival at FF     Example (``l2_`` input)
======== ======================= ======================= ========================
``clk``  281.9 ps                157.4 ps                ``-max`` 931.9, ``-min`` 157.4 ps
``pclk`` 63.0 ps                 36.4 ps                 --
======== ======================= ======================= ========================

Both assume a ``BUFx4_ASAP7_75t_R`` driver on every data input, no driver on ``clk`` and ``pclk``, and 3 fF on every output. At TT the stand-alone SDC is exact for neither check: it reads inputs pessimistic and outputs optimistic by the difference between the corners' arrivals.

The models carry no on-chip variation of their own, because OpenSTA sets the SDC's derates aside while it writes them, and they have one clock-to-output value for each edge. Against flat timing at SS they read input setup 32 ps, input hold 23 ps and output hold 25 ps optimistic (``make check-views`` on release 1.0.1, the largest of the ``clk`` ports). The check takes these known differences out before it compares, so a pass means the model matches the block apart from them. For sign-off at the top, time the block flat from build/flow/views/itp.v and itp.spef, or keep that margin at the ports.

Estimates
---------

* The SRAM macros have a typical Liberty view only, which sign-off uses at every corner with twice the derate (10%). Every path into or out of a macro, and the power and IR drop of the macros, are estimates.
* Power (49.1 mW, release 1.0.1) comes from the bench's workload without cell delays, so glitch power is left out. IR drop takes the specification's macro power (2 mW per 64x256, 3 mW per 256x128) and feeds each rail at its 20 M9 pin shapes.

Margins
-------

The narrowest figure is hold at FF. The ECO repairs every path that its estimate puts under 5 ps to 8 ps. In release 1.0.1 its last round read 7.4 ps and sign-off 6.5 ps at an input port, so a change at a port that costs more than 6 ps of hold needs another ECO round, and a top whose parasitics or clock arrival take more than that from the ports must repair them there.

The post-route drift, +29.8 ps against the specification's 30 ps, is the other narrow figure. It is the extracted setup slack (+62.1 ps) above the clock tree's (+32.3 ps): timing got better after the tree, and a route that gains 0.2 ps more would break the target.


=========================================== ============== =========== =========================================
Figure                                      Release 1.0.1  Limit       Note
=========================================== ============== =========== =========================================
Hold at FF, worst (``fetch_addr1[44]``)     +6.5 ps        0           the ECO repairs to 8 ps by its estimate
Setup at SS, worst                          +62.1 ps       0
Post-route drift from the clock tree        +29.8 ps       30 ps       extracted +62.1 ps against +32.3 ps
Port-register skew from the mean            21.6 ps        58.8 ps     ``clk`` ports at SS, 5% of the period
Clock-pin slew at TT                        35.1 ps        60 ps
IR drop                                     1.16%          2%          static, macros at the specification's
                                                                       power
=========================================== ============== =========== =========================================

Open items
----------

One target of the specification is not met: the global-route wire capacitance is within 10% of the extraction for 47.3% of nets over 20 um, against 90% (signoff/pending, row ``rc-correlation``). It does not change the block's timing or layout, which are judged on the extraction, but the per-layer RC in flow/defaults carries the same limit into the next block (*FEALE-ITP flow defaults*).

Bring-up
--------

1. Assert ``rst_n`` and ``presetn`` for at least their minimum lengths (*FEALE-ITP interface*, section Clocks and resets), with both clocks running.
2. Wait until ``STATUS.CLEARING`` reads 0 (about 256 ``clk`` cycles after ``rst_n`` is released).
3. Write ``NCR3_LO``/``NCR3_HI`` and ``GCR3_LO``/``GCR3_HI``, and ``LOOKAHEAD`` if the default of 0xC00 does not suit.
4. Write ``CTRL`` with ``WALK_EN``, ``TAKEN_EN`` and ``SEQ_EN`` set.

After changing a guest or host page table, write ``INVALIDATE`` and wait for the write to complete. To change the roots, clear ``WALK_EN``, wait until ``STATUS.WALKING`` reads 0, write the roots, invalidate, and set ``WALK_EN`` again.

Scan
----

There are 8 chains, 0 to 6 on ``clk`` and 7 on ``pclk``. In shift mode hold ``test_mode`` and ``scan_en`` at 1 and run both clocks at up to 100 MHz. The scan flops have an inverting output, so a chain may invert the shifted data; the chain order and inversion are in the scan report that the flow writes.

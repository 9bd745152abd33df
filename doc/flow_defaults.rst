FEALE-ITP flow defaults
=======================

The FEALE-ITP flow takes every technology setting from a set-up script that reads the installed ASAP7 platform, and it holds each stage of the physical flow to its own setup margin. The settings that this block closed with, and the wire-capacitance correlation of its final run, are kept in flow/defaults/. You can take them as the starting defaults of your block's flow and tighten them from there.

Technology set-up
-----------------

flow/setup/setup.py asks the ORFS makefiles for the platform's variables under flow/config.mk, then adds this block's restrictions and writes three files. Run it with ``make setup``, with ``FLOW_HOME`` pointing at OpenROAD-flow-scripts. It reruns whenever the content of setup.py, check_setup.py or flow/config.mk changes, and every stage that reads its output reruns if that output changes.

==================== ====================================================================================
File                 Content
==================== ====================================================================================
build/setup/tech.tcl Cell and macro LEFs, Liberty files per corner (slow, typical, fast), tracks, site, tap, tie and fill cells, Vt list, routing layers (M2 to M7), don't-use list, clock-tree buffers, SLVT cap and stage margins, as the ``tech`` array that every OpenROAD stage sources
build/setup/rc.tcl   Per-layer and per-via RC and the signal and clock wire RC for estimates before extraction
build/setup/tech.mk  Don't-use list for ORFS synthesis and the SLVT cap
==================== ====================================================================================

The specification allows the set-up to tighten or remove, and never to loosen, five things: the don't-use and clock-tree cell lists, the SLVT cap, the per-layer RC for pre-route estimates, and the setup margin of each stage. ``make setup`` runs flow/setup/check_setup.py on the new files at once. It fails if a platform don't-use pattern was dropped, a clock-tree buffer is not one of the platform's usable buffers of the primary Vt, any layer or wire RC is below the platform's estimate, a margin is below the specification's, the SLVT cap is above the specification's, or signals do not end on M7. ``make check-flow-cases`` runs it on tests/cases/check_setup_low_rc, whose M3 resistance is below the platform's, and expects ``FAIL M3 R``.

Building the defaults
---------------------

``make defaults`` reads build/setup/tech.tcl, build/setup/rc.tcl and the correlation table build/flow/reports/rc_correlation.txt, and writes the files below into build/defaults/. ``make defaults-commit`` builds them and copies them into flow/defaults/, where they are committed. Sign-off compares every committed file with the one just built, so you must run ``make defaults-commit`` and commit the result after any change to the set-up or a new final run. Each file names its generator and its source on its first line, and holds no date, host or absolute path, so two builds from the same inputs are identical.

======================= ========================================== =====================================
File                    Content                                    Source
======================= ========================================== =====================================
dont_use.tcl            ``tech(dont_use)``, one pattern a line     build/setup/tech.tcl
cts_cells.tcl           ``tech(cts_buffers)``                      build/setup/tech.tcl
slvt_cap.tcl            ``tech(slvt_cap_pct)``                     build/setup/tech.tcl
clock_gates.tcl         ``tech(gate_registers)``, ``gate_cell``,   build/setup/tech.tcl
                        ``gate_cluster``, ``gate_balance``,
                        ``scan_order``
spares.tcl              ``tech(spare_pitch)``, ``spare_full``,     build/setup/tech.tcl
                        ``spare_logic``, ``spare_logic_clusters``,
                        ``spare_control``, ``eco_reach_pitches``,
                        ``eco_hold_margin``, ``eco_delay_cell``
stage_margins.tcl       ``tech(setup_margin,STAGE)`` in ps         build/setup/tech.tcl
rc.tcl                  ``set_layer_rc`` and ``set_wire_rc``       build/setup/rc.tcl
rc_correlation.txt      Global-route against extracted capacitance build/flow/reports/rc_correlation.txt
                        per layer
======================= ========================================== =====================================

The Tcl files use the names of this block's ``tech`` array, so a flow built like this one can source them directly. rc.tcl needs the technology LEF, Liberty units and a linked design first, as in the stages that source build/setup/rc.tcl after reading their constraints.

The correlation table is written by scripts/check_rc.py (``make own-rc``, part of ``make signoff``) from the global-route SPEF, the extracted SPEF and the routed DEF. The script writes the table before it judges it, so the table exists even while the check fails. After a new final run, run ``make own-rc`` before ``make defaults-commit``, so that the table is that run's and not the previous one's. ``make defaults`` finds the columns by their header names. It stops with a message if the table is missing, lacks a column named ``layer``, ``nets``, ``grt fF``, ``rcx fF``, ``ratio`` or ``within 10%``, has a row that does not fit its header, or has no ``all`` summary line. Other columns are carried over as they are.

Don't-use list
--------------

The first four patterns are the platform's. The set-up adds the other five. The list goes to ORFS synthesis through tech.mk and to every OpenROAD stage through ``set_dont_use``, so neither synthesis nor the repairs pick these cells. Cells that the RTL instantiates by name (the clock gates behind ``itp_clock_gate``) and the scan flops that the flow's own scan script swaps in are placed regardless.

=========================== ========= ============================================================================
Pattern                     Origin    Reason
=========================== ========= ============================================================================
``*x1p*_ASAP7*``            platform  Drives of 1.5 (``NAND2x1p5``, ``NOR2x1p5``), kept out to ease congestion
``*xp*_ASAP7*``             platform  Drives below 1 (``INVxp33``, ``AOI21xp5``), kept out to ease congestion
``SDF*``                    platform  Scan flops, which the flow places itself when it swaps every flop for its
                                      scan twin after the grid
``ICG*``                    platform  Clock gates, which the RTL instantiates through ``itp_clock_gate``
``DFFHQx4_ASAP7_75t_*``     set-up    Has a Q output, so the scan swap (``DFFHQN`` to ``SDFH``) has no twin for it
``DFFLQx4_ASAP7_75t_*``     set-up    The same for the negative-edge flop (``DFFLQN`` to ``SDFL``)
``DFFASRHQNx1_ASAP7_75t_*`` set-up    Asynchronous set and reset, which no ASAP7 scan flop has, so the design
                                      resets synchronously only
``DHLx*_ASAP7_75t_*``       set-up    High-transparent latches, which full scan cannot take
``DLLx*_ASAP7_75t_*``       set-up    Low-transparent latches, for the same reason
=========================== ========= ============================================================================

Clock-tree cells
----------------

The set-up takes three buffer drives of the primary Vt, which is LVT because synthesis maps LVT first. It stops if any of them is missing from the platform's INVBUF library or matches a don't-use pattern. flow/scripts/cts.tcl reads the list in drive order: the last entry drives the root, the others build the tree, and the first taps each macro's clock pin. The weaker BUFx4 is left out, so that the tree has few levels.

======================= ==============================================================
Cell                    Use in this block
======================= ==============================================================
``BUFx8_ASAP7_75t_L``   Tree buffer, and the buffer that taps each macro's clock pin
``BUFx12f_ASAP7_75t_L`` Tree buffer
``BUFx16f_ASAP7_75t_L`` Root buffer
======================= ==============================================================

If you shrink the list for your block, keep it in drive order with at least two entries.

Clock gates and scan order
--------------------------

A block with clock gates in its RTL gets a tree through them in three steps, and its scan chains follow the gates. The six settings below are the ones release 1.2 closed with, and the span that release 1.4 added. flow/scripts/clock_gates.tcl holds the procedures, and the specification's Clock gating section gives the reasons.

=========================== ======================= =========================================================================
Setting                     Value                   Use
=========================== ======================= =========================================================================
``tech(gate_registers)``    16                      Placement splits each gate into copies that drive this many registers or fewer, which lie together. 16 is the tree builder's leaf cluster (``-sink_clustering_size``)
``tech(gate_span)``         45                      A copy whose registers spread wider than this (width plus height, in um) is cut at the widest gap between them until every part fits. At 1.0 GHz a copy whose 15 capture registers spread over 64 um gave 67.0 ps of clock-pin slew at TT
``tech(gate_cell)``         ``ICGx5_ASAP7_75t_L``   Every gate and copy becomes this cell. The set-up takes ``ICGx5`` of the primary Vt and stops if the platform's SEQ library lacks it. Its drive keeps the clock pins' slew at TT under sign-off's 60 ps with 16 registers
``tech(gate_cluster)``      16 20                   The tree builder clusters the gates, which it clocks as sinks with their registers' insertion delay, in groups of this size within this diameter in um
``tech(gate_balance)``      20 12                   A gate whose registers' mean arrival at the fast corner lies more than 12 ps from its clock's mean is re-tapped onto a tree net within 20 um
``tech(scan_order)``        ``gate_groups``         Chains are stitched gate group by gate group, then cut into chains of equal length. It is the only order that flow/scripts/scan.tcl knows
=========================== ======================= =========================================================================

The tree builder gets the clock ports' nets only (``-clk_nets``), so it builds nothing below a gate. If your block's gates drive registers far apart, keep the split: without it, a gate's registers hang on a subtree that parts from the rest of the clock near the root, and in release 1.1 that and scan hops between banks took 9,569 hold buffers.

Spare cells and metal-only changes
----------------------------------

The fabric and the metal-only ECO stage take the settings below, the ones release 1.3 closed with and release 1.3.1 was built with. flow/scripts/spares.tcl places the fabric after global placement, scripts/check_spares.tcl judges it, and flow/eco.mk with flow/scripts/eco_metal.tcl and scripts/eco_patch.py is the stage. The specification's section Spare cells and metal-only changes gives the reasons.

=============================== ====================== ========================================================================
Setting                         Value                  Use
=============================== ====================== ========================================================================
``tech(spare_pitch)``           17.28                  Pitch in um of the grid whose centres take the full clusters (64 rows)
``tech(spare_full)``            27 cells               Cell and count pairs of a full cluster: 2 ``SDFHx1``, their ``ICGx1``, 21 gates, 2 buffers, 1 ``TIEHIx1`` and 2 ``TIELOx1``
``tech(spare_logic)``           12 cells               Cell and count pairs of a logic cluster: 10 gates, 1 ``BUFx2``, 1 ``TIELOx1``
``tech(spare_logic_clusters)``  40                     Logic clusters placed at the half-pitch points with the most control registers; the floorplan reserves their area
``tech(spare_control)``         6 patterns             Register names of the control logic, which place the logic clusters and give ``make spare-mix`` its cones
``tech(eco_reach_pitches)``     2                      The ECO stage stops when no free spare of a needed type lies within this many pitches of where the patch wants it
``tech(eco_hold_margin)``       5                      Hold slack in ps that the stage keeps at every changed endpoint
``tech(eco_delay_cell)``        ``BUFx2_ASAP7_75t_L``  The spare that the stage puts in front of a changed endpoint short of hold
=============================== ====================== ========================================================================

Choose the mix for your block from its own control logic with ``make spare-mix``, and keep an ``AOI22`` in it: ABC stopped when it re-mapped a patch without one. The patch tool re-maps with each type costing the square of how much scarcer it is in a full and a logic cluster together than the most common type (``AND2``), so a patch leans on the types that the fabric holds most of, and the metal stage lets an ``AOI21``, ``OAI21``, ``AO22``, ``AOI22``, ``OAI22``, ``NAND2`` or ``NOR2`` with inputs joined stand in for a scarcer type (flow/scripts/eco_metal.tcl, ``substitutes``). Release 1.3.1's walk limit used 137 spares with no stand-in. Write a late change so that its new logic meets the old at few nets: the patch tool finds such a net, down to a register output that the new logic gates, and then needs a few gates where patching every changed register needed thousands (runs/016-release-1.3.1.rst). The floorplan counts the fabric's area in the starting utilization, so a denser fabric grows the die.

SLVT cap
--------

At most 35% of instances may be SLVT (the specification's figure). You can lower the cap for your block. The share is printed after synthesis, and placement, the clock tree, global route and every ECO round stop with an error when it is over ``tech(slvt_cap_pct)``. scripts/check_stages.py judges the final layout again against 35%. In release 1.0.1 the final share was 9.2%.

Per-layer RC for pre-route estimates
------------------------------------

Each layer's resistance and capacitance is the larger of two figures. One is the platform's estimate (its setRC.tcl, a correlation over four stock designs). The other is worked out from the platform's OpenRCX rules, with the sheet resistance of the layer and, for capacitance, both neighbours' coupling plus the fringe at one free track on either side, from the table of the layer between its two neighbours. That spacing stands for half the tracks in use. The figures below are those that ``make setup`` derived from the installed platform, in kohm per um and fF per um.

===== =========== =========== ================================================================
Layer R           C           Larger figure
===== =========== =========== ================================================================
M1    0.0704175   0.100149    R the platform's, C the rules' (the platform sets 1e-10)
M2    0.0462311   0.184542    Platform's
M3    0.0363251   0.153955    Platform's
M4    0.0203083   0.189434    Platform's
M5    0.0193005   0.171593    Platform's
M6    0.0118795   0.176146    R the rules', C the platform's
M7    0.0125311   0.14703     Platform's
M8    0.00844656  0.107101    Rules' (the platform gives none)
M9    0.00889465  0.105519    Rules' (the platform gives none)
===== =========== =========== ================================================================

Via resistances are the platform's, in kohm per cut: 0.0172 for V1 to V3, 0.0118 for V4 and V5, 0.0082 for V6 and V7, and 0.0063 for V8. The wire RC is also the platform's, 0.0323151 kohm/um and 0.173323 fF/um for signals, and 0.0513971 kohm/um and 0.144549 fF/um for clocks. Placement estimates use the wire RC, and global route uses the per-layer and per-via figures.

From the clock tree on, flow/scripts/late.tcl replaces the clock wire RC with M5's layer RC (``set_wire_rc -clock -layer M5``), because the tree's trunks run on M5. The clock figure in rc.tcl therefore applies only up to placement, where the clocks are ideal.

Stage margins
-------------

Each stage repairs setup timing toward its own margin, and its report must keep at least that setup WNS at every corner it times. The margins are the specification's (*FEALE-ITP plan*, section Sizes and margins), and you can raise them for your block. The last column is release 1.0.1's setup WNS at the slow corner.

======= ====== =============================================== ============================= =========
Stage   Margin Repair                                          Report judged                 1.0.1
======= ====== =============================================== ============================= =========
place   60 ps  place.tcl, to the margin plus 20 ps             timing_func.txt, ideal clocks +112.4 ps
cts     30 ps  cts.tcl, setup to the margin plus 10 ps, hold   cts.txt, slow and fast        +32.3 ps
grt     15 ps  grt.tcl, to the margin plus 5 ps                grt.txt, slow and fast        +41.1 ps
final   0      eco.tcl, to 5 ps in each ECO round              final.txt, slow and fast      +62.1 ps
======= ====== =============================================== ============================= =========

The placement, tree and global-route repairs aim 20, 10 and 5 ps above their margins because legalizing and rerouting the new cells took some of it back: at 1.0 GHz legalization took 10 ps after placement's repair and 7 ps after the tree's. The tree stage's hold touch-up runs again, up to three rounds, until its route estimate finds no hold miss at either corner. Its hold repair runs on placement's estimate, so its buffers can cost setup on the route's: with release 1.5's netlist in release 1.4's macro field the stage fell from 40.5 to 21.8 ps. If the slow corner's setup ends under the margin plus 10 ps, the stage therefore repairs setup on the route estimate again, without removing buffers, and touches up hold once more (39.3 ps in release 1.5's build). scripts/check_stages.py (``make own-stages``, part of ``make signoff``) reads the reports under build/flow/reports and fails any stage whose WNS is below its margin at any corner. It also requires the extracted WNS to stay within 30 ps of the post-CTS WNS, and checks the SLVT share and the floorplan utilization. ``make check-signoff-cases`` runs it on tests/cases/check_stages_margin and expects it to fail.

Note that check_stages.py carries the specification's margins itself and does not read tech.tcl. A margin that you raise in your set-up is repaired toward, but the check still holds the stage only to the specification's value.

Clock gates and shift mode
--------------------------

Each stage report gives, at the slow and the fast corner, the worst setup and hold slack of the clock gates' enable checks (each ICG's ENA against its CLK). Shift mode has a report of its own for each stage: timing_shift.txt at placement, and cts_shift.txt, grt_shift.txt, route_shift.txt and final_shift.txt after it. flow/scripts/stage_shift.tcl writes each of these in a session of its own, from the stage's database and with the parasitics that the stage's own report used, and adds the worst setup and hold slack of the registers behind the gates.

check_stages.py holds the gating setup slack to the stage's margin and the gating hold slack to 0, in both modes and at both corners. In shift mode it holds the registers behind the gates to the same two limits, except for their hold at placement, where the clocks are still ideal and hold has not been repaired. ``make check-signoff-cases`` runs it on tests/cases/check_stages_gating, whose only miss is a gating hold slack below 0, and expects that line to fail.

After the tree, reports/cts_gates.txt gives, at both corners, each gate's registers, tree buffers, distance from its registers' centroid, skew, and mean latency against the clock's. The tree builder moves each gate to the root of its own sub-tree, but balances the gated branches against the free ones only coarsely. With 38 gates on a study copy of this block, the gated means spread over 61 ps at SS and the hold buffers doubled, mostly at scan inputs (run record *Clock gates in both modes, and the drift after the tree*, section Many clock gates), so check the spread when you add gates.

With release 1.1's 105 gates the tree builder clocked the gated banks up to 70 ps ahead of the free-running registers at the slow corner. The port registers are mostly free-running, and the port budgets count from the mean arrival of all registers, so they fell 60 ps late for hold at the inputs. After the tree is built, cts.tcl therefore puts ``BUFx4`` buffers in front of each gate's clock input, one round at a time, until its registers' mean fast arrival is within 6 ps below the free-running registers' or later. A gate already late is left alone. Balancing at the fast corner leaves the gated banks up to about 20 ps late at the slow one, where hold has more room. Hold repair after the tree may add buffers up to 40% of the cells, against the default 20%: release 1.1's tree stage added 7,442 hold buffers on the development build, against 3,274 in release 1.0.2.

The flow's stage sessions never read constraints/shift.sdc as it is. OpenSTA passes no rising edge through an ICG whose SE is held at 1, so the registers behind the gates would be untimed and left out of the mean clock arrival that the port budgets count from. flow/scripts/common.tcl writes build/flow/sdc/shift.sdc instead, in which the case analysis on ``scan_en`` is moved to the SE pins of the scan flops, and nothing is timed from ``scan_en``. Sign-off reads the original file, and times those registers itself.

The 1.0 GHz grade
-----------------

Release 1.4 closed this block at 1.000 ns with every other figure of the specification unchanged, and signed the same layout off at 1.176 ns as well; release 1.5 keeps these settings. For a later block they came with it:

* The SDCs take the core clock's period in ps from ``ITP_CLK_PERIOD`` (1176 when it is not set). flow/config.mk sets the flow's (``ITP_CLK_PERIOD ?= 1000``), flow/flow.mk passes it to every session, and each sign-off configuration names its own in its modes' ``vars``. A grade's sign-off runs its power workload at its own period (``[power] workload`` with ``+period_ns``).
* The repairs aim above the stage margins, by 20 ps at placement, 10 ps in the tree stage and 5 ps at global route, the tree stage's hold touch-up repeats until its route estimate finds no miss, and a setup touch-up follows it when the hold buffers took setup under the margin plus 10 ps (section Stage margins).
* ``tech(gate_span)``, 45 um, keeps each clock-gate copy's registers together (section Clock gates and scan order).
* The don't-use list, the clock-tree cells and the SLVT cap did not change. The repairs met every margin with 7.8% SLVT, against 10.9% at 850 MHz in release 1.3.1. Why the share fell was not traced.
* The tree's plan did not change: no useful skew, and the macros still tap the register tree 20 ps ahead of their earliest launching register at FF. The clock-gate span was the only change to the tree.
* Synthesis gave the same netlist at both periods, so a faster grade is closed in the RTL and the physical stages.

Correlation on release 1.5
--------------------------

The table compares the global-route capacitance of each net over 20 um with its OpenRCX figure after detailed route, grouped by the layer that carries most of the net's length. It comes from the clean-checkout run of release 1.5 (runs/018-release-1.5.rst) and is committed as flow/defaults/rc_correlation.txt. When a later run replaces it, update this section and that file together.

===== ===== ============= ============= ====== ========== ===========
Layer Nets  Global route  OpenRCX       Ratio  Within 10% Correlation
===== ===== ============= ============= ====== ========== ===========
M2    205   1,609.8 fF    1,366.0 fF    1.178  32.2%      0.914
M3    2,474 20,498.5 fF   19,734.4 fF   1.039  55.5%      0.948
M4    868   8,168.1 fF    8,054.9 fF    1.014  62.9%      0.972
M5    1,125 16,441.2 fF   12,676.9 fF   1.297  31.0%      0.811
M6    507   7,610.8 fF    7,201.0 fF    1.057  47.9%      0.901
M7    31    506.7 fF      459.3 fF      1.103  19.4%      0.787
===== ===== ============= ============= ====== ========== ===========

Of all 5,210 nets, 49.6% are within 10%, against the specification's target of 90% of nets over 20 um within 10% of extraction. The target is not met. No long net was missing from either SPEF.

The total estimate is above the extracted figure on every layer, so pre-route timing is pessimistic on the whole, but single nets scatter both ways. ``make own-rc`` also writes build/flow/reports/rc_causes.txt, which splits the nets outside the band by cause. In release 1.5 the misses came from the capacitance per um, not from the route: for 86.4% of the nets outside the band the estimate applied to the detailed route's own wires was within 10% of itself (85.1% in release 1.0.1). The global-route estimate multiplies each layer's length by one capacitance per um, while OpenRCX sees the wires on the adjacent tracks. Nets that the estimate puts high have less coupling (43.8% of their capacitance) than those it puts low (71.5%), and the extraction rules give an M5 wire 0.076 fF/um alone and 0.227 fF/um between two neighbours at minimum spacing, against the estimate's 0.172 fF/um. High-fanout nets (scan enable, clock leaves) also read high, because the estimate adds a wire from each pin to the centre of its routing cell, and the fill-bus wires over the macros read high, because OpenRCX sees no metal inside the macros' LEF abstracts.

Three attempts missed the target (runs/005-capacitance-and-port-hold.rst): the set-up's per-layer figures (46.8% on release 1.0, 47.3% on release 1.0.1), a neighbour term from global-route occupancy that may only raise the estimate (47.7%), and grounded fill one free track from signal wires (53.4%, not kept because it cost 30 ps of setup and is not drawn legally). ``make rc-study-neighbour`` and ``make rc-study-fill`` repeat the two studies on your build. Expect the same limit in your block until the flow has an estimate that accounts for coupling.

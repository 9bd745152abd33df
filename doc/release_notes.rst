FEALE-ITP release notes
=======================

Release 1.0.2
-------------

Release 1.0.2 keeps release 1.0.1's layout and replaces its timing models and stand-alone SDCs, so that a chip team can time the block from its models. Nothing from the netlist to the GDS changed: the placed, routed and final DEF of a clean build of the release commit equal release 1.0.1's. Figures come from runs/008-release-1.0.2.rst and runs/signoff.csv.

What changed for an integrator
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Two Liberty models for each mode and corner in place of one: ``itp_CORNER_early.lib``, read with ``read_liberty -min``, and ``itp_CORNER_late.lib``, read with ``-max`` (``itp_shift_CORNER_*`` in ``shift``). Their arcs hold the block's on-chip variation, so the top gives the block's cell no derate; read alone, release 1.0.1's models read up to 33 ps optimistic at input setup and 48 ps at output hold against the block. *FEALE-ITP integration notes*, section Timing at the ports, says how to read them and what the margins are.
* One stand-alone SDC for each mode and corner (``itp_MODE_CORNER.sdc``) in place of one for each mode. Each counts the port budgets from its own corner's reference arrival, so no corner reads a port pessimistic or optimistic by the difference between corners' arrivals (up to 103 ps at FF in 1.0.1), and each takes the derates off the models' cell.
* ``rst_n`` and ``presetn``, bounded by ``set_max_delay -ignore_clock_latency``, now read against their models as against the block; under any other constraint their setup arcs read pessimistic by the clock insertion.
* ``make signoff`` now builds from an empty build folder. It used to stop for want of a rule for final.spef, which the last ECO round writes beside final.odb, so earlier releases ran ``make final views defaults`` first.
* The layout, GDS, LEF abstract, netlist and SPEF are release 1.0.1's, and so are the figures: setup at SS +62.1 ps, hold at FF +6.5 ps at ``fetch_addr1[44]`` (6.0 ps against the FF model), hold at SS +14.4 ps, IR drop 1.16%, power 49.1 mW.

What was run
~~~~~~~~~~~~

The views were built from the release 1.0.1 layout (a clean build of c837d45) and committed with the flow changes (6d15b11, 551ec6b). A clean clone of the release commit 551ec6b ran ``make -j4 signoff SIGNOFF_ARGS=--record THREADS=8`` from an empty build folder: every stage, the views and defaults, the sign-off command in both modes at every corner with ``rebuilt`` comparing the fresh views with the committed ones, and the project's own scripts with ``make check-views``. ``signoff run --release`` ran afterwards on the same build, and ``make check-signoff-cases`` (the three bad inputs of the timing-model check among them). Its placed, routed and final DEF were compared with release 1.0.1's build. ``make views-probe`` ran on the build of the views. CI ran on a clean clone of the final commit.

What was not run
~~~~~~~~~~~~~~~~

As for release 1.0.1, and: the models were read back only by OpenSTA, in the wrapper that ``make check-views`` builds; no chip-level run and no other timer read them. The margins are exact at the stand-alone SDC's driving cell and load, and were probed at one other load and one other driver only.

Open items
~~~~~~~~~~

* The global-route wire capacitance is within 10% of the extraction for 47.3% of nets over 20 um, against the specification's 90%. It stays in signoff/pending, and the block is therefore not signed off at every target, although the sign-off command passes.
* The post-route drift is +29.8 ps against the specification's 30 ps, with 0.2 ps to spare, and one drawn mutant survives, as in release 1.0.1.
* The models' margins come from the same flat slacks that ``make check-views`` compares with, so at the stand-alone SDC's operating point the check shows that the models are written and read as intended, not an independent error; ``make views-probe`` is the only look away from that point. ``write_timing_model``'s clock-to-output values moved by up to 11 ps when only the SDC's ``-min`` delays changed, for a reason not found; the margins absorb it.

Release 1.0.1
-------------

Release 1.0.1 replaces release 1.0's layout and views. Its flow differs from 1.0's in one step: the clock-tree stage no longer runs ``optimize_mirroring`` after its legalization, because that step broke ties between mirrored orientations differently from run to run, and a fresh build of release 1.0 did not reproduce its committed views. The RTL, the constraints, the ports and the pin positions are unchanged, and so is the placement (equal placed DEF). Figures come from runs/007-release-1.0.1.rst and runs/signoff.csv.

What changed for an integrator
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* New GDS, netlist, SPEF, LEF abstract (same pins; the Vt-layer obstruction is 0.4 um narrower), timing models and stand-alone SDC. The reference arrivals in the SDC moved by less than 1 ps (``clk`` 281.9 ps late at SS and 157.4 ps early at FF).
* Setup at SS +62.1 ps (1.0: +52.3 ps). Hold at FF +6.5 ps at ``fetch_addr1[44]`` (1.0: +7.9 ps at ``fetch_valid[0]``). Hold at SS +14.4 ps, shift setup at SS +455.4 ps, IR drop 1.16%, power 49.1 mW, 46,882 cells.

What was run
~~~~~~~~~~~~

Two clean clones of commit c837d45 each ran ``make final views defaults THREADS=8`` from an empty build folder, side by side. Their layouts, views and defaults were equal, apart from the date lines of the SPEF and the time stamps of the GDS. The first build's views and defaults were committed (e4ec67f). In the second clone, at that commit, ``make signoff SIGNOFF_ARGS=--record THREADS=8`` rebuilt no stage and ran the sign-off command in both modes at every corner, with ``rebuilt`` comparing its views and defaults with the committed ones from the other build: SIGNOFF PASS, 29 checks. The project's own scripts then passed, apart from the capacitance correlation. ``signoff run --release`` ran afterwards on the same build. ``make check-signoff-cases``, ``make check-views-case`` and ``make check-bench-cases`` ran on the first clone. CI ran on a clean clone of the final commit.

What was not run
~~~~~~~~~~~~~~~~

As for release 1.0 below, and: no build at a thread count other than 8 was compared, so the repeat is shown only at that count.

Open items
~~~~~~~~~~

* The global-route wire capacitance is within 10% of the extraction for 47.3% of nets over 20 um, against the specification's 90%. It stays in signoff/pending, and the block is therefore not signed off at every target, although the sign-off command passes.
* The post-route drift is +29.8 ps against the specification's 30 ps: the extracted slack is that much above the clock tree's. It passes, with 0.2 ps to spare.
* One drawn mutant survives, as in release 1.0.
* The timing models carry no on-chip variation of their own. Against flat timing at SS they read up to 32 ps optimistic at input setup and 25 ps at output hold (*FEALE-ITP integration notes*, section Timing at the ports).

Release 1.0
-----------

Release 1.0 is the first hand-off of ``itp``, the nested-walk instruction-translation prefetcher, as a hard block in the ASAP7 kit at 850 MHz. Its figures come from one clean build of commit 4676a98, whose views and defaults were then committed, signed off with ``make signoff`` at a716707 without rebuilding a stage (runs/006-release-1.0.rst and runs/signoff.csv). The later commits change no stage's input.

Contents
~~~~~~~~

* RTL (rtl/), frozen since the first full pass, with its reference model, testbench and the bench's fault cases.
* Constraints for the modes ``func`` and ``shift``, and the technology set-up, synthesis settings and the project's OpenROAD stages from floorplan to GDS, with the ECO rounds.
* Hand-off views under views/: the LEF abstract, Liberty timing models at SS, TT and FF for ``func`` and for ``shift``, and a stand-alone SDC for each mode. ``make views`` also builds the gate netlist and SPEF, and ``make final`` the GDS. *FEALE-ITP integration notes* lists them with their corners and modes.
* Flow defaults for later blocks under flow/defaults/ (``make defaults``): the don't-use and clock-tree cell lists, the SLVT cap, the per-layer RC for pre-route estimates, the stage margins and the per-layer correlation table. *FEALE-ITP flow defaults* is the guide to them.

What was run
~~~~~~~~~~~~

In a clean clone with an empty build folder, ``make final views defaults THREADS=8`` built every stage, the views and the defaults. After the views and defaults were committed, ``make signoff SIGNOFF_ARGS=--record THREADS=8`` in the same clone ran the sign-off command in both modes at every corner (bench, coverage, mutants, gate-level simulation, equivalence, crossings, timing, electrical, layout, DRC, LVS, power and IR drop, and the comparison of the committed views and defaults with the ones just built), and then the project's own scripts: scan shift through every chain, the four-state reset simulation, the stage margins, the capacitance correlation and its split by cause, and the check of the timing models against flat timing. ``signoff run --release`` ran afterwards on the same build and gave SIGNOFF PASS; its release bars do not include the project's own scripts. CI runs the bench, the flow through placement with its floorplan and scan checks, and ``signoff run --early``.

What was not run
~~~~~~~~~~~~~~~~

* Chip-level timing with the models, and any use of the views outside this repository.
* The kit has no LVS deck and no antenna rules. Sign-off traced the GDS's metal and vias to the cells' pins, and extracted no device.
* DRC ran on 66 of the die's 330 windows, which the sign-off command draws.
* The SRAM macros have typical-only Liberty views, so every path through a macro, and the macros' power and IR drop, are estimates.
* No silicon or post-layout SPICE correlation.

Open items
~~~~~~~~~~

* The global-route wire capacitance is within 10% of the extraction for 46.8% of nets over 20 um, against the specification's 90%. Three attempts missed it (runs/005-capacitance-and-port-hold.rst), and it stays in signoff/pending. The block is therefore not signed off at every target, although the sign-off command passes.
* One drawn mutant survives. It changes only the U/S bit of an invalid walk-cache way, which no port can observe (runs/004-clean-signoff.rst).
* The timing models carry no on-chip variation of their own. Against flat timing at SS they read up to 32 ps optimistic at input setup and 26 ps at output hold (*FEALE-ITP integration notes*, section Timing at the ports).
* The flow does not repeat exactly from the clock tree on, because ``optimize_mirroring`` breaks ties differently from run to run. A second clean build passed every check but ``rebuilt``, since its views differed from the committed ones, with setup at +33.6 ps. Release 1.0.1 closes this.

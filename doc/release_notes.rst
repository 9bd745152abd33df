FEALE-ITP release 1.0
=====================

Release 1.0 is the first hand-off of ``itp``, the nested-walk instruction-translation prefetcher, as a hard block in the ASAP7 kit at 850 MHz. Its figures come from one clean build of commit 4676a98, whose views and defaults were then committed, signed off with ``make signoff`` at a716707 without rebuilding a stage (runs/006-release-1.0.rst and runs/signoff.csv). The later commits change no stage's input.

Contents
--------

* RTL (rtl/), frozen since the first full pass, with its reference model, testbench and the bench's fault cases.
* Constraints for the modes ``func`` and ``shift``, and the technology set-up, synthesis settings and the project's OpenROAD stages from floorplan to GDS, with the ECO rounds.
* Hand-off views under views/: the LEF abstract, Liberty timing models at SS, TT and FF for ``func`` and for ``shift``, and a stand-alone SDC for each mode. ``make views`` also builds the gate netlist and SPEF, and ``make final`` the GDS. *FEALE-ITP integration notes* lists them with their corners and modes.
* Flow defaults for later blocks under flow/defaults/ (``make defaults``): the don't-use and clock-tree cell lists, the SLVT cap, the per-layer RC for pre-route estimates, the stage margins and the per-layer correlation table. *FEALE-ITP flow defaults* is the guide to them.

What was run
------------

In a clean clone with an empty build folder, ``make final views defaults THREADS=8`` built every stage, the views and the defaults. After the views and defaults were committed, ``make signoff SIGNOFF_ARGS=--record THREADS=8`` in the same clone ran the sign-off command in both modes at every corner (bench, coverage, mutants, gate-level simulation, equivalence, crossings, timing, electrical, layout, DRC, LVS, power and IR drop, and the comparison of the committed views and defaults with the ones just built), and then the project's own scripts: scan shift through every chain, the four-state reset simulation, the stage margins, the capacitance correlation and its split by cause, and the check of the timing models against flat timing. ``signoff run --release`` ran afterwards on the same build and gave SIGNOFF PASS; its release bars do not include the project's own scripts. CI runs the bench, the flow through placement with its floorplan and scan checks, and ``signoff run --early``.

What was not run
----------------

* Chip-level timing with the models, and any use of the views outside this repository.
* The kit has no LVS deck and no antenna rules. Sign-off traced the GDS's metal and vias to the cells' pins, and extracted no device.
* DRC ran on 66 of the die's 330 windows, which the sign-off command draws.
* The SRAM macros have typical-only Liberty views, so every path through a macro, and the macros' power and IR drop, are estimates.
* No silicon or post-layout SPICE correlation.

Open items
----------

* The global-route wire capacitance is within 10% of the extraction for 46.8% of nets over 20 um, against the specification's 90%. Three attempts missed it (runs/005-capacitance-and-port-hold.rst), and it stays in signoff/pending. The block is therefore not signed off at every target, although the sign-off command passes.
* One drawn mutant survives. It changes only the U/S bit of an invalid walk-cache way, which no port can observe (runs/004-clean-signoff.rst).
* The timing models carry no on-chip variation of their own. Against flat timing at SS they read up to 32 ps optimistic at input setup and 26 ps at output hold (*FEALE-ITP integration notes*, section Timing at the ports).
* The flow does not repeat exactly from the clock tree on, because ``optimize_mirroring`` breaks ties differently from run to run. A second clean build passed every check but ``rebuilt``, since its views differed from the committed ones, with setup at +33.6 ps.

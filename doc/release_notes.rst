FEALE-ITP release notes
=======================

Release 1.5
-----------

Release 1.5 makes a walk fail at a page-table entry that has a reserved bit set, as the x86-64 4-level and EPT formats require, so that the prefetch TLB never holds a translation that the core's demand walker would fault on. The ports, the pins and the outline are release 1.4's, and the block is built again in every layer from rtl/ at 1.000 ns. The same final database is signed off at the specification's 1.176 ns and at the grade's 1.000 ns. Figures come from *Release 1.5, reserved bits of page-table entries* (a run record) and runs/signoff.csv; release 1.4's are in brackets.

What changed for an integrator
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* An entry with a reserved bit set ends the walk as faulted, after its read: no prefetch-TLB fill and no fill of the guest walk cache, host walk cache or nested TLB (*FEALE-ITP interface*, section Walks and translations, which lists the bits). ``WALKS_FAULTED`` counts such walks. On tables without reserved bits set, every port behaves as in release 1.4.
* The interface also states the reset edges of both domains, a transfer whose access the ``clk`` side made before it entered reset, the walk limit against the number of contexts, when a page leaves the recent-page table, what an invalidate empties, which offers the counters leave out, and that ``scan_en`` is static in both modes.
* The outline, the pins and their order are release 1.4's. The LEF abstract differs only in its obstruction, which ends at x = 213.647 um (213.899 um).
* Setup at SS +15.6 ps at 1.000 ns (+38.1 ps) and +191.6 ps at 1.176 ns (+214.1 ps). Hold at FF +7.3 ps (+7.7 ps), at SS +21.1 ps (+19.8 ps).
* Power on the workload 48.74 mW at 1.0 GHz (48.44 mW), of which 11.99 mW in logic and the clock tree (11.70 mW; the grade's limit is 13.28 mW), and 44.16 mW at 850 MHz (43.92 mW), 10.23 mW in logic and tree (9.99 mW). Leakage of logic and tree at SS is 0.523 mW (0.531 mW).
* ``clk`` latency at SS 287.6 ps (282.1 ps), skew 50.3 ps (58.3 ps), port-register skew 27.6 ps (20.0 ps), clock-pin slew at TT 54.4 ps (46.3 ps).

What changed inside
~~~~~~~~~~~~~~~~~~~

* RTL: ``itp_l2_port`` folds the reserved bits, by the entry's level and whether it maps the page, into the entry check that qualifies both the walk's own result and every cache fill. Bits 3, 4 and 6 of ``l2_rsp_pte`` are read now, and the sign-off's list of unread inputs no longer names them.
* ``make check-port-cycles`` compares rtl/ with release 1.3.1 as released and with release 1.3.1 plus the same check. Only the walks runs may differ from the first, and only from the bench's section on reserved bits. ``make check-port-cycles-case`` adds rtl/ without the check as a second bad input.
* The macro stage keeps release 1.4's channels, so that the field and the pins stay in place, and stops if a unit needs more rows than its channel has. Sized from this netlist, the guest cache's channel would have been one step narrower, and 1,321 pins moved by up to 0.24 um in the first build.
* The tree stage repairs setup once more on its route estimate when its hold buffers took it under the margin plus 10 ps, then touches up hold again (21.8 ps before, 39.3 ps after, against 30 ps).

What was run
~~~~~~~~~~~~

Two clean clones built the layout from empty folders at 8 threads, side by side, and gave the same final DEF (bfdad7237314be85c079e7620f89ea45e3a29618f8fc152d5b6ec3a9f16c5c9d). In the first, ``make -j4 views defaults THREADS=8`` wrote the views and defaults, committed as 973fb99, and ``make -j4 signoff SIGNOFF_ARGS=--record THREADS=8`` ran both sign-offs (SIGNOFF PASS, 28 and 29 checks) and the own scripts. ``make power-split`` on both sign-off folders, ``make leakage`` and ``make hold-causes`` ran on the same build, ``make eco-trial`` and ``make check-eco-too-large`` in the second clone, and ``signoff run --release`` of both configurations on the release commit c51de68 (SIGNOFF PASS, 30 checks each). CI ran on a clean clone of the final commit.

What was not run
~~~~~~~~~~~~~~~~

``make views-probe`` ran at 1.176 ns only (every case passes, model less flat -1.1 to -0.1 ps). ``make enable-activity`` and ``make limit-figures`` were not run on this build, and no delay simulation was run.

Open items
~~~~~~~~~~

* The global-route wire capacitance is within 10% of the extraction for 49.6% of nets over 20 um (50.3%), against the specification's 90%. It stays in signoff/pending, and the block is therefore not signed off at every target, although both sign-offs pass.
* The stage check fails on the tree stage's own hold estimate in ``shift`` at FF, -1.0 ps at one fill-bus input. The later stages and sign-off pass there (+7.3 ps at FF).
* ``make eco-trial`` stops at the detailed route with DRT-0218 on a net that the trial does not touch, so the metal-only stage is not shown on release 1.5.
* Mutants stay at 90% and 95%, with the same four survivors (numbered 7, 12, 27 and 94).

Release 1.4
-----------

Release 1.4 adds a 1.0 GHz speed grade. The function, the ports, the pins and the outline are release 1.3.1's, and the block is built again in every layer from rtl/ at a core period of 1.000 ns, so that one layout serves both grades. The same final database is signed off at the specification's 1.176 ns and at the grade's 1.000 ns. Figures come from *Release 1.4, the 1.0 GHz grade in every layer* (a run record) and runs/signoff.csv; release 1.3.1's are in brackets.

What changed for an integrator
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The block meets 1.0 GHz at SS with the specification's uncertainty, derates and port budgets in ns: setup +38.1 ps at 1.000 ns, and +214.1 ps (+50.5 ps) at 1.176 ns. Hold at FF +7.7 ps (+3.8 ps), at SS +19.8 ps (+8.8 ps).
* The outline, the pins and their order are release 1.3.1's. The LEF abstract differs only in its obstruction, which ends 0.108 um further east.
* views/ holds stand-alone SDCs for both grades: itp_MODE_CORNER.sdc at 1.176 ns and itp_1ghz_MODE_CORNER.sdc at 1.000 ns (integration notes, Views). The timing models are one set for both.
* Every register is on a scan chain, the walk limit's six included; the chains are 1,212 or 1,213 flops long on ``clk`` and 88 on ``pclk``.
* Power on the workload at 1.0 GHz is 48.44 mW, of which 11.70 mW in logic and the clock tree (the grade's limit is 13.28 mW). At 850 MHz it is 43.92 mW (44.19 mW), 9.99 mW (10.26 mW) in logic and the clock tree. Leakage of logic and tree at SS is 0.531 mW (0.593 mW).
* ``clk`` latency at SS 282.1 ps (292.4 ps), skew 58.3 ps (69.6 ps), port-register skew 20.0 ps (27.0 ps), clock-pin slew at TT 46.3 ps (56.4 ps).
* The rst_n minimum length is 58.0 ns at the grade (interface, Clocks and resets).

What changed inside
~~~~~~~~~~~~~~~~~~~

* RTL, with every port's cycles kept: each walk context holds ``state == LOOKUP`` in a register of its own (``lookup_wait``) for the slot arbiter, and the caches' keys are steered by the arbiter's pick before the slot hold, which only their enables need. The three bound checkers have files of their own (rtl/itp_walk_limit_check.v, rtl/itp_walk_cache_check.v, rtl/itp_nested_tlb_check.v). ``make check-port-cycles`` compares every port at every edge of both clocks in all twelve bench runs with release 1.3.1's RTL, and runs in CI.
* The SDCs take the core clock's period from ``ITP_CLK_PERIOD`` (1176 ps unless set); flow/config.mk builds at 1000, and each sign-off configuration names its own. signoff/itp.common.toml holds what both share.
* Placement repairs to 20 ps and the tree stage to 10 ps above their margins, and the tree stage's hold touch-up repeats until its route estimate finds no miss. Each clock-gate copy's registers lie within 45 um, which took the copies from 510 to 519 and fixed a clock-pin slew of 66.95 ps at TT in the first build at 1.0 GHz.
* The outline is fixed at release 1.3.1's, and the floorplan reports the utilization that the netlist reaches in it (53.10%).
* ``make final`` builds the release in every layer. Release 1.3's RTL copy (base/) and its digest check have left main, since main no longer builds that base; the README gives the steps to rebuild releases 1.3.1, 1.3 and 1.2 from their commits.
* ``make eco-trial`` runs the metal-only stage on the release's final database and signs the trial off at the grade with ``[frozen]`` (signoff/itp_1ghz_trial.toml). The trial's patch is made endpoint by endpoint.

What was run
~~~~~~~~~~~~

Release 1.3.1's RTL was placed at 1.000 ns and profiled first (run 017, Measured first). Two clean clones of 44879ec built the layout from empty folders at 8 threads, side by side, and gave the same final DEF (6af6062e4f08706af855f8a5ff7344dd68b0af139b950e7378a07309d827475e). In the first, at later commits that change no stage input, ``make -j4 views defaults THREADS=8`` wrote the views and defaults, committed as e3ced68, and ``make -j4 signoff SIGNOFF_ARGS=--record THREADS=8`` ran both sign-offs (SIGNOFF PASS, 29 checks each) and the own scripts. ``make eco-trial SIGNOFF_ARGS=--record``, ``make check-eco-too-large``, ``make power-split`` on both sign-off folders, ``make leakage``, ``make hold-causes``, ``make views-probe`` and ``make limit-figures`` (release 1.3.1's walk-limit figures again, to the digit) ran on the same build, and ``signoff run --release`` of both configurations on the release commit 6c174bf (SIGNOFF PASS, 30 checks each). CI ran on a clean clone of the final commit.

What was not run
~~~~~~~~~~~~~~~~

As for release 1.3.1, and: ``make views-probe`` ran at 1.176 ns only; ``make enable-activity`` was not run; no delay simulation was run. The second build was of 44879ec, not of the release commit.

Open items
~~~~~~~~~~

* The global-route wire capacitance is within 10% of the extraction for 50.3% of nets over 20 um (48.9%), against the specification's 90%. It stays in signoff/pending, and the block is therefore not signed off at every target, although both sign-offs pass.
* The metal-only stage's points mode missed setup at the grade by 111.2 ps on the trial, whose patch is therefore made endpoint by endpoint, as release 1.3's was.
* Mutants stay at 90% and 95%, with the same four survivors (numbered 7, 12, 27 and 94 in this draw).

Release 1.3.1
-------------

Release 1.3.1 adds a walk limit, ``CTRL.WALK_LIMIT``, that lets system software bound the block's share of page-table reads and walk-cache lookups. It is built in the metal layers alone, on release 1.3's base layers: every cell, its place and the fill are release 1.3's, and only M1 to M7 and V1 to V6 change.

What changed for an integrator
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* ``CTRL`` bits 6:4 are ``WALK_LIMIT`` (*FEALE-ITP interface*, sections Registers and Walks and translations). It resets to 0, which limits nothing, so software written for release 1.3 sees release 1.3's behaviour, except that bits 6:4 read back as written. From 1 to 5 it bounds the busy walk contexts; 6 or more limits nothing.
* The ports, the pins and their order, the outline, the LEF abstract and the constraints are release 1.3's. The netlist, SPEF, GDS and timing models are new, and the models have no arc that release 1.3's lack.
* Setup at SS +50.5 ps (+53.1 ps), hold at FF +3.8 ps (+8.0 ps), hold at SS +8.8 ps (+18.3 ps). Power on the workload 44.19 mW (44.17 mW).
* Six new registers (``walk_limit_q`` and ``busy_count_q``) are spare flops outside the scan chains. The chains are release 1.3's: the stage keeps a point's scan input on the old value.

The change of function
~~~~~~~~~~~~~~~~~~~~~~

With the limit set, a crossing starts a walk only while the contexts busy in the cycle before, plus one if a walk started then, number fewer than the limit. The count is registered so that no adder lies on the start's own path: a first development build that counted the contexts of the start's own cycle missed setup by 473 ps in the metal-only layout, on a path from a context's state through 12 spare gates into the start logic. A freed context therefore counts one cycle longer than it is busy. The specification's cases table gives the limit with walks in flight, a redirect, an invalidate and a clear, and the design review adds findings F9 to F12.

The testbench and model are the project's again, and the walk limit's tests sit in the run ``test=l2,limit``, so the bench keeps twelve runs. These edits touched existing tests and bench parts, each for the reason given:

* The model reads ``CTRL`` back with the mask 0x77, since bits 6:4 now hold the limit; this alone made ``apb_back_to_back`` pass again, which had read 0x77 against 0x07.
* ``+test`` takes a comma-separated list, so that the limit test runs after ``l2`` in one of the twelve runs; ``l2`` itself runs first and unchanged.
* ``wait_idle`` can ask for two idle ``STATUS`` reads in a row. Under a limit, ``STATUS`` reads idle in the cycle between one walk ending and the next starting, which had made probes run early. Only the limit test asks for two.
* The workload writes ``CTRL`` with ``+walk_limit`` (default 0, the same value as before) and prints the walks started and L2 reads per 10,000 cycles; its counters are unchanged.
* The L2 model can release held responses one at a time, records the cycles of the last response and request, and can fail on more reads outstanding than a limit. All of it is off by default.
* The bench-fault wrapper routes ``apb_pwdata`` through a wire, for the planted fault ``LIMIT_HIGH``.

A bound check at the end of rtl/itp_walk_pipeline.v (``itp_walk_limit_check``) holds the rule in every cycle with its own count: no start at or over the limit, no start held back once the rule allows it, and no more contexts busy than the limit or the cycle before. Synthesis drops the bind, so the netlist does not change. ``make check-bench-cases`` plants a limit stored one too high, a context freed two cycles late, the earlier same-cycle rule, and a count that leaves out the walk started in the cycle before; each fails the bench.

Built on release 1.3's base
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make final`` now builds release 1.3's layout from base/release-1.3, a byte-for-byte copy of that release's RTL that scripts/base_sources.sh made from commit 5f8c14d, checks that its final DEF has release 1.3's SHA-256 (9fad2479e1463e9c4a5bcce2a7c48eeaa01c9333ed4a095fed6d1f9cd6405a1b) and stops if it differs, and then builds the change from rtl/ with the metal-only stage into build/eco. The stage is release 1.3's with these additions:

* The patch tool's points mode finds where the change begins. Here the new logic gates one register output, ``ctrl_q[0]`` (``WALK_EN``), for all its loads in the start logic, while its read-back keeps the old value. The patch has 6 points and 131 cells on 137 spares. On the first form of the change, patching each changed register, as release 1.3's stage did, took 3,027 cells, more than the whole fabric.
* The patch is re-mapped with each spare type costing more the scarcer it is in a cluster, so it leans on ``AND2``, ``NOR2``, ``INV`` and ``OAI21``.
* Where no spare of a type is within reach, a gate of another type with inputs joined stands in. The release needed none.
* A point's scan loads (the next flop's ``SI``, a chain's output buffer) keep the old value, since the patch is proven in functional mode only. The first release build had failed the scan-shift check on chain 3 without it.
* ``make masks`` lists the masks that change, from a layer-by-layer compare of the two GDS files (scripts/mask_diff.py): M1 to M7 and V1 to V6, and no placed cell.

What was run
~~~~~~~~~~~~

A clean clone of the development branch, with the specification's lock beside it, built release 1.3's layout from an empty build folder with ``make base THREADS=8``, and its final DEF had release 1.3's SHA-256. In the same clone, at later commits that changed no input of the base's stages, ``make final THREADS=8`` and ``make -j4 views defaults THREADS=8`` built the change and its views. The views were committed at 3eb2f44, and the release commit 439f723 adds to it only documents, the patch mode of ``make check-eco-too-large`` and the order of the view targets. ``make -j4 signoff SIGNOFF_ARGS=--record THREADS=8`` then ran in the same clone at 439f723: it rebuilt no stage, ran the sign-off command in both modes at every corner with ``[frozen]`` against the rebuilt release 1.3 database and ``rebuilt`` comparing the committed views and defaults with the build's, and ran the project's own scripts (SIGNOFF PASS, 30 checks). ``signoff run --release`` ran afterwards on the same build (SIGNOFF PASS, 31 checks), and ``make masks``, ``make check-masks``, ``make eco-spares``, ``make eco-unobserved``, ``make power-split``, ``make views-probe``, ``make hold-causes`` and ``make check-eco-too-large`` on it (runs/016-release-1.3.1.rst). The testbench, model and bench-fault cases ran through ``signoff run --only lock,design,bench,mutants,coverage`` and ``make check-bench-cases`` on the development branch at the release's RTL, and ``make limit-figures`` gave the walk-limit figures. CI ran on a clean clone of the final commit.

What was not run
~~~~~~~~~~~~~~~~

As for release 1.3, and: the change was not taped out or simulated with delays, and the metal-only stage has built two changes, the trial and this one. ``make enable-activity`` was not run. The walk limit's mutants in the sign-off draw were none; 42 made by hand were run outside the sign-off command.

Rebuilding earlier releases
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3's layout is rebuilt by every build of this release (``make base``), and its views and defaults are in the history at 5f8c14d. To build release 1.3 on its own, with its views and figures, use a clean clone with the specification's lock beside it, ``git checkout 5f8c14d``, and run ``make final THREADS=8`` and then ``make -j4 views defaults signoff THREADS=8``; its final DEF has the SHA-256 above. Release 1.2 builds the same way from 3b19cff, with a final DEF of SHA-256 620503ed... Run the first step without ``-j``: with ``-j4`` from an empty folder, two of ORFS's synthesis steps once ran at the same time in this release's build and one stopped on a truncated file.

Open items
~~~~~~~~~~

* The global-route wire capacitance is within 10% of the extraction for 48.9% of nets over 20 um, against the specification's 90%, on release 1.3's routing, which this release keeps. It stays in signoff/pending, and the block is therefore not signed off at every target, although the sign-off command passes.
* Release 1.3's two misses lie in the base layers: logic and clock-tree power is 10.26 mW (10.25 mW) against 10.22 mW, and ``clk`` skew at SS is 69.6 ps (67.3 ps) against 60.8 + 5 ps. The skew grew by 2.3 ps where the six new flops hang on the tree's leaf nets.
* Hold at FF is 3.8 ps (8.0 ps), on a scan hop into a walk context's request register, and the clock-pin slew at TT 56.4 ps (48.7 ps) at a used spare flop, against 60 ps. Both pass, with less room than release 1.3 had (integration notes, Margins).
* 60 of the 131 patch cells feed only the six new registers, which are outside the scan chains, so scan test does not observe their stuck-at faults.
* The patch tool's points mode did not converge on the change too large: its full check kept refuting the patch at a walk context's ``fault`` and ``state`` registers while the simulation did not show the counterexamples again. ``make check-eco-too-large`` therefore makes that patch endpoint by endpoint, and stopped at the 19th of its 96 new registers for want of a spare flop within reach.
* The router moved wires of two untouched nets (252 rerouted, 250 routed by the stage).
* Mutants stay at 90% and 95%, with the four survivors 7, 12, 28 (29 in earlier numbering) and 95 and their reasons in the README.

Release 1.3
-----------

Release 1.3 puts a fabric of spare cells into the base layers and adds a metal-only ECO stage that builds a late change of function from them. The function, the ports, the pin order on each edge and the constraints are release 1.2's, and the same locked testbench and reference model pass. The die, the netlist, the layout and every view are new. Figures come from *Release 1.3* and *The spare fabric and the metal-only ECO stage* (run records) and runs/signoff.csv.

What changed for an integrator
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The outline: the LEF abstract is 215.622 x 144.990 um (31,263 um2), against 213.678 x 143.910 um, 1.7% larger, since the starting utilization of 53% now counts the spares. The specification's ceiling is 31,500 um2. The pins stay on the same edges and in the same order, spread over edges that grew by 1.944 and 1.080 um, so the pins moved along their edges. The supply straps are on M9 as before.
* Spares: 54 full clusters on a 17.28 um grid and 40 logic clusters among the control registers, 1,938 cells and 229.7 um2 (the specification's section Spare cells and metal-only changes). They are tied off and draw no clock power. The spare flops sit out of the scan chains, so the chains are as long as before.
* A metal-only change of this release keeps the outline, the pins, every cell and the M8 and M9 grid, and rewires M1 to M7 only. It comes with a new GDS, netlist, SPEF and timing models, and the LEF abstract does not change.
* Hold buffers 3,440 (3,286), cells 40,618 (38,493) with the spares, cell area 6,459 um2 (6,215).
* Power on the workload 44.17 mW (43.95 mW): logic and clock tree 10.25 mW (10.02 mW).
* Setup at SS +53.1 ps (+55.2 ps), hold at FF +8.0 ps (+7.8 ps), hold at SS +18.3 ps (+19.9 ps). Mean ``clk`` latency at SS 292.2 ps (287.9 ps), skew 67.3 ps (60.8 ps).

What was run
~~~~~~~~~~~~

The fabric and the stage were developed on development builds (*The spare fabric and the metal-only ECO stage*, a run record), which also ran ``signoff run`` with the spares in place. A clean clone of 4cecaea, with the specification's lock beside it, ran ``make -j4 final views defaults own-stages THREADS=8`` from an empty build folder. The views and flow defaults it made were committed as the release commit 5f8c14d, and ``make -j4 signoff SIGNOFF_ARGS=--record THREADS=8`` then ran in the same clone at that commit: it rebuilt no stage, ran the sign-off command in both modes at every corner with ``rebuilt`` comparing the committed views and defaults with the build's, and ran the project's own scripts. ``signoff run --release``, ``make check-signoff-cases``, ``make check-flow-cases``, ``make check-eco-patch``, ``make power-split`` and the spare check on the final database ran afterwards on the same build. A second clean clone of 5f8c14d built the layout again from an empty build folder (``make -j4 final THREADS=8``), and its final DEF has the same SHA-256 as the first (9fad2479e1463e9c4a5bcce2a7c48eeaa01c9333ed4a095fed6d1f9cd6405a1b). The trial change ran through ``make eco-trial`` on a development clone of the release build, and ``make eco-signoff`` signed it off against the release's final database; the change too large ran through ``make check-eco-too-large``. CI ran on a clean clone of the final commit.

What was not run
~~~~~~~~~~~~~~~~

As for release 1.2, and: no metal-only change was taped out or simulated with delays; the trial was signed off by the sign-off command only. The stage was tried on one change, in the walk contexts. ``make views-probe``, ``make hold-causes``, ``make check-bench-cases`` and ``make enable-activity`` were not run on this release.

Release 1.2 stays buildable from its commit. In a clean clone with the specification's lock beside it, ``git checkout 3b19cff`` and run ``make -j4 signoff THREADS=8``: it builds release 1.2's layout, views and figures from an empty build folder in about an hour. A second clean build of 3b19cff in another folder gave a final DEF with the same SHA-256 (620503ed...) as release 1.2's own build. Its views are also in the history under views/ at that commit. Releases 1.1 (3b2e850) and 1.0.2 (551ec6b) build the same way.

Open items
~~~~~~~~~~

* The global-route wire capacitance is within 10% of the extraction for 48.9% of nets over 20 um, against the specification's 90%. It stays in signoff/pending, and the block is therefore not signed off at every target, although the sign-off command passes.
* Logic and clock-tree power is 10.25 mW, 0.03 mW above the target of 10.22 mW (release 1.2's 10.02 mW plus 2%): the hold buffers draw 0.10 mW more and the clock tree 0.10 mW more, in a die 1.7% larger. The spares draw 0.002 mW.
* ``clk`` skew at SS is 67.3 ps, 6.5 ps above release 1.2's 60.8 ps against the 5 ps allowed: the latest registers are walk-context banks behind their gate copies in the west region, where the fabric is densest.
* Port-register skew at SS is 26.8 ps at ``response_pte_q[26]`` (release 1.2: 25.4 ps at ``l2_rsp_ready``, limit 58.8 ps).
* The metal-only ECO stage was tried on one change, and the router moved some wires of untouched nets in it. A spare flop put to use is not scanned.
* Mutants stay at 90% and 95%, with the four survivors 7, 12, 29 and 95 and their reasons in the README.

Release 1.2
-----------

Release 1.2 rebuilds the clock tree through the gates and sizes the outline for the gated netlist. The function, the ports, the pin order on each edge and the constraints are release 1.1's, and the same locked testbench and reference model pass. The die, the netlist, the layout and every view are new. Figures come from runs/013-release-1.2.rst and runs/signoff.csv.

What changed for an integrator
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The outline: the LEF abstract is 213.678 x 143.910 um (30,750 um2), against 218.808 x 147.420 um, 4.7% smaller, sized for 53% starting utilization. The pins stay on the same edges and in the same order, spread over the shorter edges, so every pin moved. The supply straps are on M9 as before.
* The clock tree: the RTL's 105 gates are split into 510 gates of 16 registers or fewer, each an LVT ``ICGx5`` with its test enable on ``scan_en``. The mean ``clk`` latency at SS is 287.9 ps (release 1.1: 379.2 ps), so the reference arrivals in the stand-alone SDCs moved (``clk`` at SS 285.1 ps late, against 368.8 ps).
* Hold buffers 3,286 (9,569), cells 38,493 (45,581), cell area 6,215 um2 (6,795).
* Power on the workload 43.95 mW (43.66 mW): logic and clock tree 10.02 mW (9.73 mW).
* Setup at SS +55.2 ps (+24.6 ps), hold at FF +7.8 ps (+7.9 ps), hold at SS +19.9 ps (+19.8 ps).
* The timing models' input setup and hold constraints are tables over the transition at the pin, so a driver other than BUFx4 reads within the timing-model check's band. The shift SDCs count the registers behind the gates in their reference arrival.
* Scan: 8 chains as before (0 to 6 on ``clk``, 7 on ``pclk``), restitched gate group by gate group.

What was run
~~~~~~~~~~~~

The tree through the gates was judged stage by stage on a development clone (runs/013-release-1.2.rst, section The tree, judged stage by stage), which also ran ``signoff run`` on a build with ``ICGx2`` gates: every check passed but ``clocks``, whose clock-pin slew at TT read 102.6 ps against 60 ps, so the gates became ``ICGx5``. A clean clone of 8701f2f, with the specification's lock beside it, ran ``make -j4 final views defaults own-stages THREADS=8`` from an empty build folder. The views and flow defaults it made were committed as 3b19cff, and ``make -j4 signoff SIGNOFF_ARGS=--record THREADS=8`` then ran in the same clone at that commit: it rebuilt no stage, ran the sign-off command in both modes at every corner with ``rebuilt`` comparing the committed views and defaults with the build's, and ran the project's own scripts. ``signoff run --release``, ``make check-signoff-cases``, ``make check-flow-cases``, ``make power-split``, ``make views-probe`` and ``make hold-causes`` ran afterwards on the same build. The one-way assertion ran with the locked testbench, gate-level simulation and equivalence on release 1.1's build. CI ran on a clean clone of the final commit.

What was not run
~~~~~~~~~~~~~~~~

As for release 1.1, and: this release's views were not built by a second, independent clean build; they are the clean build's own, compared by ``rebuilt`` with themselves once committed. No development build of the final flow (``ICGx5``) came before the clean one. The one-way assertion's bench runs were made on release 1.1's RTL and build; CI ran them again on this release. ``make check-bench-cases`` and ``make enable-activity`` were not run.

Releases 1.1 and 1.0.2 stay buildable from their commits. In a clean clone with the specification's lock beside it, ``git checkout 3b2e850`` (release 1.1) or ``git checkout 551ec6b`` (release 1.0.2) and run ``make -j4 signoff THREADS=8``: each builds that release's layout, views and figures from an empty build folder, in about 71 and 52 minutes (runs/011-release-1.1.rst, runs/008-release-1.0.2.rst). Their views are also in the history under views/ at those commits.

Open items
~~~~~~~~~~

* The global-route wire capacitance is within 10% of the extraction for 49.7% of nets over 20 um, against the specification's 90%. It stays in signoff/pending, and the block is therefore not signed off at every target, although the sign-off command passes.
* Logic and clock-tree power is 10.02 mW, 0.29 mW above release 1.1's 9.73 mW: the part of the clock tree that runs in every cycle reaches all 510 gate copies. The hold buffers draw 0.33 mW less.
* Port-register skew at SS is 25.4 ps (release 1.0.2: 21.6 ps, release 1.1: 38.1 ps, limit 58.8 ps), at the free-running ``l2_rsp_ready``.
* 2,724 of the 3,286 hold buffers lie between input ports and port registers, which the port budgets set.
* Mutants stay at 90% and 95%, with the four survivors 7, 12, 29 and 95 and their reasons in the README; survivor 29 is argued in review finding F7, with the one-way assertion in the RTL.
* The views are the clean build's own, not compared with an independent second build.

Release 1.1
-----------

Release 1.1 clocks the enabled register banks through gates of their own, to cut the block's logic and clock-tree power. The function, the ports, the pin positions, the die and the constraints are release 1.0.2's, and the same locked testbench and reference model pass with the same crossing and lookup rates. The netlist, the layout and every view are new. Figures come from runs/011-release-1.1.rst and runs/signoff.csv; runs/009-power-before.rst has the power split and enable activity of release 1.0.2 that chose the banks.

What changed for an integrator
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Power on the workload is 43.7 mW, against 49.1 mW. Logic and clock tree draw 9.73 mW of it, against 15.2 mW (36% less): clock tree 2.54 mW (4.35), registers 3.12 mW (7.29), combinational logic 4.07 mW (3.55). The macros' 33.9 mW is unchanged. The split by unit is in the release record.
* 97 new clock gates, 105 in all, each an ``ICGx1_ASAP7_75t_R`` with its test enable on ``scan_en``. In ``shift`` every gate is transparent, so nothing changes for the tester; the chains are rebuilt (8 chains, 0 to 6 on ``clk`` and 7 on ``pclk``, as before).
* New GDS, netlist, SPEF, LEF abstract (same pins), the 12 timing models and 6 stand-alone SDCs. The reference arrivals in the SDCs moved with the new tree (``clk`` at SS 368.8 ps late, against 281.9 ps).
* Setup at SS +24.6 ps (1.0.2: +62.1 ps), hold at FF +7.9 ps (+6.5 ps), hold at SS +19.8 ps (+14.4 ps). The worst setup path is still a register into the nested TLB's tag macro.
* 45,581 cells (46,882), cell area 6,795 um2 (6,931), on the same die. The starting utilization of the kept outline is 50.5%, below the specification's 53%, because the gated banks lost their hold multiplexers.

What was run
~~~~~~~~~~~~

The power split and the enable activity of release 1.0.2 (runs/009-power-before.rst) chose the banks. The RTL change passed the locked testbench, coverage and mutants through the sign-off command at each step. The views and flow defaults came from a development build of the final RTL (8dbbec5) and were committed with the flow. A clean clone of the release commit 3b2e850 then ran ``make -j4 signoff SIGNOFF_ARGS=--record THREADS=8`` from an empty build folder: every stage, the views and defaults, the sign-off command in both modes at every corner, with ``rebuilt`` comparing the fresh views and defaults with the committed ones, and the project's own scripts. ``signoff run --release`` ran afterwards on the same build, and ``make check-signoff-cases``, ``make check-power-cases``, ``make power-split`` and ``make enable-activity ENABLE_GATES_ONLY=1`` on it. The timing-model check's no-margins bad input, release 1.0.1's model, no longer failed at input setup against this netlist; it is now this release's own nominal model, which fails at every slack. CI ran on a clean clone of the final commit.

What was not run
~~~~~~~~~~~~~~~~

As for release 1.0.2, and: the enable activity was measured in an RTL simulation of the workload run, not in the gate-level simulation whose activity the power check reads. ``make check-bench-cases`` ran on the development clone, at the release's RTL, and every planted fault was caught. No build at another thread count was compared.

Release 1.0.2 stays buildable from its commit. In a clean clone with the specification's lock beside it, ``git checkout 551ec6b`` and run ``make -j4 signoff THREADS=8``: it builds that release's layout, views and figures from an empty build folder in about 52 minutes (runs/008-release-1.0.2.rst). Its views are also in the history under views/ at that commit.

Open items
~~~~~~~~~~

* The global-route wire capacitance is within 10% of the extraction for 45.3% of nets over 20 um, against the specification's 90%. It stays in signoff/pending, and the block is therefore not signed off at every target, although the sign-off command passes.
* The starting utilization is 50.5% in the outline set at RTL freeze, against the specification's 53%. The release keeps the die, and the gated banks' hold multiplexers are gone. The floorplan checks now hold the die to that outline and report the utilization.
* The mutant score fell from 96.7% to 90.0% of all drawn mutants (29 to 27 of 30) and from 100% to 95% in control logic (20 to 19 of 20). Two of the three new survivors are in the event counters: one holds a counter gate's test enable at 1, which only opens the gate in cycles where the counter adds 0, and one holds bit 18 of a counter's adder input at 0, which no run counts far enough to reach. The third holds one bit of the lowest-match mask in the guest walk cache, which shows only when two ways hold the same tag. The testbench is locked, so no test was added for them.
* Line and branch coverage read 99.73% and 99.30% (99.74% and 99.34% in release 1.0.2). The same two lines and two branches are unreached; the percentages fell because the hold branches of the gated banks, all reached, left the count.
* The layout holds 9,569 hold buffers (3,987 in release 1.0.2). The gated banks sit behind branches of their own from near the root, so more of their paths see on-chip variation on both sides of the clock. Scan chains stitched by clock gate were not tried.
* The post-route drift is -13.2 ps: the extracted slack came out below the tree's, where release 1.0.2's was 29.8 ps above it. The cause of the change in sign was not analysed.
* The shift stand-alone SDCs take their reference arrival from a session that reads constraints/shift.sdc as it is, which leaves the gated registers out of the mean; the models' margins are measured against the flat block, so the timing-model check is not affected.
* ``make views-probe``, run after the release: with ``BUFx12f_ASAP7_75t_R`` on every data input, 428 input hold slacks at SS read more than 2 ps optimistic against the models (up to 2.4 ps, at ports with 25 ps or more of hold), where release 1.0.2 stayed within 0.2 ps. At FF the models read at most 0.2 ps optimistic, and with 10 fF loads at most 0.1 ps below the block's. The cause was not analysed.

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

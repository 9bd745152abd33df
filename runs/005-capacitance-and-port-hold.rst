Capacitance correlation and hold at the L2 port
===============================================

The studies ran first on the databases of run 004 (commit e0cb177): the global-route estimate ``grt_slow.spef`` and guides of ``grt.odb``, and OpenRCX's extraction ``route.spef`` of ``route.odb``. Nothing in the layout changed. The scripts are committed and ``make`` reruns them on the current build: ``own-rc`` writes the split by cause, ``rc-study-neighbour`` and ``rc-study-fill`` the two attempts. The last section repeats them on the layout of release 1.0.

Where the estimate misses
-------------------------

scripts/rc_causes.py splits each long net's error into three parts, using the set-up's per-layer capacitance: the estimate against the same per-layer figures on the global route's own wires (pin and via stubs that the estimate adds), the global route's wires against the detailed route's (layer or length changes), and the detailed route's wires against the extraction (capacitance per um). A net outside the band is counted under its largest part, and a per-um miss is counted under the macros when half the net lies over one. Of 5,502 nets over 20 um, 2,939 lie outside the band::

  cause         nets    share   mean err   coupling
  coupling      1657    56.4%     +17.2%      53.8%
  over_macro     425    14.5%     +64.5%      35.6%
  route            4     0.1%      -6.5%      56.6%
  stub           853    29.0%     +37.5%      46.7%
  coupling, estimate high  1138 nets, coupling 44.4% of extracted capacitance
  coupling, estimate low    519 nets, coupling 74.6% of extracted capacitance

The global route and the detailed route agree: the estimate applied to the detailed route's own wires is within 10% of the estimate itself for 84.5% of the nets, and routing changes explain 4 misses. The misses come from the capacitance per um. Nets that the estimate puts high have less coupling (44% of their extracted capacitance) than those it puts low (75%), so the extraction follows the neighbours on the adjacent tracks, which a per-layer figure cannot see. The extraction rules give an M5 wire 0.076 fF/um alone and 0.227 fF/um between two neighbours at minimum spacing, against the estimate's 0.172 (scripts/rc_neighbour_study.py prints them for every layer). In a scratch session, a 133 um fill-bus wire on M5 extracted at 0.086 fF/um alone and at 0.250 fF/um with a grounded wire on both adjacent tracks. The stub misses are mostly the scan-enable and clock-tree nets with 16 to 32 loads, where the estimate adds a wire from each pin to the centre of its 0.57 um routing cell (0.055 fF a pin, median). The wires over the macros read high because the macros' abstracts give the extraction no metal below them.

Of the nets, 43.1% are estimated more than 10% high and 10.3% more than 10% low. A per-layer change that may only raise the estimate, as the set-up allows, can bring in at most the second group.

Attempt: grounded fill beside sparse wires
------------------------------------------

This attempt addresses the largest class, neighbour coupling, in the layout. The technology LEF asks for 15 to 20% minimum density per layer, and the flow inserts no metal fill, so the extraction sees wires with empty tracks on both sides. scripts/rc_fill_study.py draws fill on every free track of M3 to M7 (M3 and M4 not over the macros), kept one free track from any signal wire and 96 nm from wire ends and vias, as wires of VSS, which the extraction counts as ground. OpenRCX ignores fill objects (``dbFill``): the same fill drawn as fill objects leaves every net's figure as it was (the second extraction of ``rc-study-fill``). With one track kept free (172,478 fill wires) the share within 10% rose to 53.6%; with fill on the adjacent tracks (228,333 wires) it fell to 12.2%, every layer then reading low.

====== ====== ================== ================== ================ ================
Layer  Nets   Ratio before       Ratio after        Within 10%       Within 10%
                                                    before           after
====== ====== ================== ================== ================ ================
M2     414    1.212              1.065              28.7%            50.2%
M3     2,509  1.069              0.988              52.7%            55.0%
M4     961    1.071              0.961              57.9%            72.9%
M5     1,137  1.289              0.987              28.9%            37.4%
M6     450    1.065              0.945              50.9%            47.6%
M7     31     1.166              0.948              29.0%            64.5%
All    5,502                                        46.6%            53.6%
====== ====== ================== ================== ================ ================

The ratio is the estimate's total over the extraction's, for the nets whose longest layer it is. The fill brings each layer's total within 6.5% of the estimate, but the spread between nets stays, because crowded wires are untouched and fill one track away adds less than a wire beside.

Cost: the extracted capacitance of all nets rose 13.9% (69.9 to 79.7 pF), and setup WNS at SS on the routed database fell from +47.5 ps to +21.1 ps (hold at FF before the ECO from -10.3 to -11.8 ps). DRC and LVS were not run: the study's fill is not drawn to the deck's end-of-line and density rules, and wires of VSS that touch no rail would split the VSS net. The change was not kept, because it worsens setup by 26 ps and a legal fill needs a tie to VSS that the flow does not have.

Attempt: a neighbour term in the estimate
-----------------------------------------

This attempt addresses the same class in the flow's estimate. scripts/rc_occupancy.tcl counts, for every routing cell of every layer, the nets whose global-route wires cross it, and gives each net the mean count of other nets along its route. scripts/rc_neighbour_study.py turns that count into the share of adjacent tracks taken (count over the cell's tracks less one) and into a capacitance per um between the extraction rules' figure for a wire alone and for a wire between two neighbours at minimum spacing. The estimate is raised by the difference where that figure exceeds the set-up's, and never lowered, since the set-up may only tighten.

====== ====== ============ ============== ========== ==========
Layer  Nets   Rules alone  Rules between  Estimate   Within 10%
              (fF/um)      two (fF/um)    (fF/um)    before, after
====== ====== ============ ============== ========== ==========
M2     414    0.068        0.196          0.185      28.7%, 27.5%
M3     2,509  0.068        0.202          0.154      52.7%, 54.5%
M4     961    0.079        0.224          0.189      57.9%, 58.6%
M5     1,137  0.076        0.227          0.172      28.9%, 28.8%
M6     450    0.072        0.249          0.176      50.9%, 51.3%
M7     31     0.076        0.275          0.147      29.0%, 32.3%
All    5,502                                         46.6%, 47.5%
====== ====== ============ ============== ========== ==========

The term adds 203 fF over all long nets and brings in 0.9% more of them. The set-up's figures already sit at 60 to 65% of the way from a wire alone to a wire between two neighbours, and global-route occupancy reaches that in few cells, so the term rarely applies. The 43.1% of nets estimated high would need a lower figure, which the set-up may not give. The change was not put into the flow, because it gains too little to be worth the extra pessimism at global route. The two-sided form of the same model, which the set-up may not use, was also computed once: it fell to 20.3%, because the model leaves out the neighbours beyond the adjacent tracks and the layers above and below.

On the release layout
---------------------

The same scripts on the databases of the release 1.0 build (clean clone of 4676a98, whose route is the release's): 5,512 nets over 20 um, 46.8% within 10% with the set-up's figures, 84.4% of them within 10% of the same figures on their detailed-route wires. The split by cause is 56.0% coupling, 14.5% over the macros, 0.1% route and 29.4% stubs. The neighbour term gives 47.7%. The fill gives 53.4% as wires of VSS and 46.8% as fill objects, raises the extracted capacitance of all nets by 13.9%, and takes setup WNS at SS on the routed database from +52.7 ps to +23.0 ps (hold at FF before the ECO from -10.0 to -11.5 ps).

Result
------

The target is not met. Release 1.0 stays at 46.8%, and the row stays in signoff/pending with that figure, the fill study's 53.4%, the neighbour term's 47.7%, and the cause.

Hold at the L2 port
-------------------

Sign-off read +1.6 ps of hold at FF on ``l2_rsp_pte[0]``, the flow's ECO +4.9 ps. The port budgets count from the register whose clock arrival is nearest the mean (``at_mean_arrival``), and that register is picked when the SDC is read. The ECO read the SDC again before it read the extraction, so it picked the register on unextracted wires: ``clear_count[3]``, not sign-off's ``capture_tag[21]``. Sessions on the final database of run 004 gave:

======================================= =================================== ===============
Session                                 Reference register                  Hold at FF (ps)
======================================= =================================== ===============
Sign-off, FF alone                      ``gen_way[3].capture_tag[21]``      +1.6
Flow order, SDC before extraction,      ``clear_count[3]``                  +7.7
SS and FF
Extraction first, FF alone              ``gen_way[3].capture_tag[21]``      +1.56
Extraction first, SS and FF             ``gen_entry[1].entry_key_q[12]``    +2.51
======================================= =================================== ===============

flow/scripts/eco.tcl now reads the extraction before the port budgets, and reads them again after its own extraction. The rest, 0.95 ps, comes from picking one register for both corners at once, where sign-off picks it at each corner alone. The ECO now repairs hold wherever it reads less than 5 ps, to 8 ps, so that sign-off reads at least 7 ps. flow/scripts/drt.tcl reads the budgets after the extraction too.

The release 1.0 build ran three ECO rounds (540, then 24 cells added or resized, then none) and ended at +8.0 ps of hold at FF by its own estimate, where sign-off reads +7.86 ps (on ``fetch_valid[0]``). Sessions with one corner loaded, in sign-off's order, on the final databases:

=================================== ============= =============
Hold on ``l2_rsp_pte[0]``           Run 004       Release 1.0
=================================== ============= =============
FF                                  +1.56 ps      +12.73 ps
SS                                  +39.47 ps     +62.74 ps
Worst input port at FF              +1.56 ps      +7.86 ps
=================================== ============= =============

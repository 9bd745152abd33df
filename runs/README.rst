Runs
====

Each row is one run that decided something. Its record, with the tool's own lines, is the file named in the first column. Figures are at the slow corner (SS, 0.63 V, 100 C) in ``func`` unless the record says otherwise.

======================= ======= ============= ======== ======== ========= ======== ========= ============= =========================================
Record                  Commit  Stage reached WNS (ps) TNS (ns) Hold (ps) Overflow DRC count Area (um2)    Decision
======================= ======= ============= ======== ======== ========= ======== ========= ============= =========================================
001-first-synthesis.rst d561981 synthesis     --       --       --        --       --        15,672 (cells ``WALK_CONTEXTS`` set to 6 (42,097 cells)
                                                                                             and macros)
002-placement.rst       04131f7 placement     +64.2    0        -7.0      --       --        5,829 cells + Placed timing inside the margin: no RTL
                                                                (ideal)                      10,438 macros change for long paths
003-first-route.rst     8953c09 GDS, whole    +21.1    0        -1.2 (FF) 0        204 + 2   6,890 cells + Stacked macros need a gap, M8 straps
                                sign-off                                           router    10,438 macros must widen; rerun from the floorplan
004-clean-signoff.rst   e0cb177 GDS, whole    +46.6    0        +1.6 (FF) 0        0 + 0     6,915 cells + SIGNOFF PASS; only the capacitance
                                sign-off,                                          router    10,438 macros correlation target stays open
                                recorded
005-capacitance-and-    e0cb177 studies on    +46.6    0        +1.6 (FF) --       --        6,915 cells + Misses come from coupling; neighbour term
port-hold.rst                   run 004's                                                    10,438 macros 47.5%, fill 53.6%, neither kept; ECO
                                databases                                                                  reads the extraction before the budgets
006-release-1.0.rst     4676a98 GDS, whole    +52.3    0        +7.9 (FF) 0        0 + 0     6,933 cells + Release 1.0: SIGNOFF PASS, views and
                                sign-off at                                        router    10,438 macros defaults compared; capacitance target
                                a716707,                                                                   open
                                recorded
006-release-1.0.rst,    a7941a0 GDS, whole    +33.6    0        +8.0 (FF) 0        0 + 0     6,934 cells + Not repeatable from the clock tree on;
second build                    sign-off                                           router    10,438 macros rebuilt fails on a fresh build
007-release-1.0.1.rst   c837d45 GDS, whole    +62.1    0        +6.5 (FF) 0        0 + 0     6,931 cells + Release 1.0.1: two clean builds equal,
                                sign-off at                                        router    10,438 macros rebuilt passes on the other's views;
                                e4ec67f,                                                                   SIGNOFF PASS; capacitance target open
                                recorded
008-release-1.0.2.rst   551ec6b GDS, whole    +62.1    0        +6.5 (FF) 0        0 + 0     6,931 cells + Release 1.0.2: layout equal to 1.0.1's;
                                sign-off from                                      router    10,438 macros early and late models bound the block
                                a clean                                                                    (0.5 ps below flat); SIGNOFF PASS
                                checkout,
                                recorded
009-power-before.rst    1b115ce power split   --       --       --        --       --        --            Gate every enabled bank of 12 bits or
                                and enable                                                                 more active in under 16% of cycles;
                                activity of                                                                logic and tree draw 15.2 mW
                                008's build
010-clock-gate-flow-    e1dc96a GDS, flow     +64.5    0        +6.6 (FF) --       0 router  --            Gating slack judged at every stage in
study.rst                       only; studies                   flow                                       both modes; shift sessions read a copy
                                on 008's                                                                   of shift.sdc with scan_en at the flops;
                                databases                                                                  the tree's higher repair target not kept
011-release-1.1.rst     3b2e850 GDS, whole    +24.6    0        +7.9 (FF) 0        0 + 0     6,795 cells + Release 1.1: 105 clock gates; logic and
                                sign-off from                                      router    10,438 macros tree 9.73 mW (was 15.19); SIGNOFF PASS
                                a clean
                                checkout,
                                recorded
012-views-shift-and-    29b4c11 views, check  --       --       --        --       --        --            Input constraints as tables over the
input-transition.rst            and probe on                                                               transition at the pin; shift sessions
                                011's build                                                                hold the SE pins; probe drives data
                                                                                                           inputs only; all within 1.3 ps below
013-release-1.2.rst     3b19cff GDS, whole    +55.2    0        +7.8 (FF) 0        0 + 0     6,215 cells + Release 1.2: 510 gate copies, chains
                                sign-off from                                      router    10,438 macros by gate group, outline at 53%; hold
                                a clean                                                                    buffers 3,286 (was 9,569); SIGNOFF
                                build,                                                                     PASS
                                recorded
014-spare-fabric-and-   4cecaea GDS on        +71.8    0        +7.9 (FF) 0        0 + 0     6,465 cells + Spare gates tied off, off the tree;
metal-eco.rst                   development                                        router    10,438 macros registers moved off branch nets; tree
                                builds; ECO                                                                touch-up at 5 ps; trial ECO on 35
                                trial on                                                                   spares passes sign-off with [frozen]
                                015's layout
015-release-1.3.rst     5f8c14d GDS, whole    +53.1    0        +8.0 (FF) 0        0 + 0     6,459 cells + Release 1.3: 54 full and 40 logic spare
                                sign-off from                                      router    10,438 macros clusters, die 31,263 um2; SIGNOFF PASS;
                                a clean                                                                    second build's DEF equal; power and
                                build,                                                                     skew missed by 0.03 mW and 1.5 ps
                                recorded
016-release-1.3.1.rst   439f723 GDS, metal-   +50.5    0        +3.8 (FF) 0        0 + 0     6,459 cells + Release 1.3.1: walk limit on 137 spares,
                                only on 1.3's                                      router    10,438 macros 6 points; M1-M7, V1-V6 change; frozen,
                                base,                                                                      equiv, rtl pass; SIGNOFF PASS
                                recorded
017-release-1.4.rst     6c174bf GDS, every    +38.1    0        +7.7 (FF) 0        0 + 0     6,501 cells + Release 1.4: 1.0 GHz grade, +214.1 ps
                                layer, both   (1.000                               router    10,438 macros at 1.176 ns; SIGNOFF PASS at both;
                                grades from   ns)                                                          second build's DEF equal; trial at
                                a clean                                                                    the grade endpoint by endpoint
                                build,
                                recorded
018-release-1.5.rst     c51de68 GDS, every    +15.6    0        +7.3 (FF) 0        0 + 0     6,514 cells + Release 1.5: reserved bits fail the walk;
                                layer, both   (1.000                               router    10,438 macros pins kept by keeping 1.4's macro field;
                                grades from   ns)                                                          tree-stage setup touch-up; SIGNOFF PASS
                                a clean                                                                    at both; trial stops (DRT-0218); stage
                                build,                                                                     check misses shift hold at CTS by 1.0 ps
                                recorded
======================= ======= ============= ======== ======== ========= ======== ========= ============= =========================================

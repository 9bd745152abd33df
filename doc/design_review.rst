FEALE-ITP design review
=======================

The plan was reviewed against the requirements before any design work, by readers who had no part in it, each working concrete cases through it. A second set of cases came from reading the plan and the requirements later. Each row gives the failing case, its severity, the fix now in the specification (or the reason for none), and the test or run that covers it. Test names are runs of the testbench (``+test=NAME``); run records are in runs/.

Plan review
-----------

==== ======== ============================================================ ============================================================= ==================================
Id   Severity Failing case                                                 Fix                                                           Covered by
==== ======== ============================================================ ============================================================= ==================================
R1   high     A redirect frees a context while its lookup is still in C;   A squashed context is freed only when none of its lookups     ``redirect``: a redirect in each
              a wrong-path crossing takes the context and the old step     is left in the pipeline; its unissued L2 read is cancelled;   cycle of a step, every hit checked
              writes its pointer into the new walk.                        the detector and filter candidates are dropped.               against the page tables
R2   high     Fill reads in lookup slots cut lookups to 80 in 100 cycles   Priority is fill write, then lookup, then fill read. The      ``workload``:
              while the figure, counting every used slot, still read       figure counts lookups per cycle in which one waited and no    ``lookup_rate_permille``
              1,000.                                                       fill write held the slot.
R3   high     A lookup waited for another context's fill to the same set,  A lookup never waits for a fill; only a second fill to the    ``l2``: several contexts on one
              so its step took 7 cycles.                                   same set waits.                                               host key
R4   high     Four contexts finish far fewer than one walk a cycle, so a   When full, the newest crossing replaces the oldest, which     ``workload``:
              4-entry queue that drops new crossings takes far fewer       is counted as dropped. The figure counts cycles in which      ``crossing_rate_permille``
              than one a cycle.                                            the queue took a crossing per cycle offered.                  with drops printed
R5   medium   Two candidates entered the recent-page table but the queue   A page enters the table only when the queue takes it and      ``redirect``: a dropped or
              took one, so the other was filtered and never walked.        leaves when its crossing is dropped or its walk squashed.     squashed page offered again
R6   high     A host large-page entry filled the host walk cache as a      The fill path checks each entry against its level from the    ``walks``: large pages and
              pointer; non-present entries filled as valid.                read table; large pages end their dimension's walk.           non-present entries at every level
R7   high     A sequential crossing into a non-executable page filled the  A translation reaches the prefetch TLB only if every entry is ``walks``: non-executable,
              prefetch TLB, and the probe had no permission bit.           present, executable and accessed; the U/S bit is returned.    non-accessed, supervisor pages
R8   high     A fill in flight rewrote a stale row after the invalidate's  The invalidate marks every unwritten fill as not to be        ``invalidate``: an invalidate in
              clear.                                                       written and clears only after the pipeline drains.            each cycle of a fill
R9   high     ``rst_n`` alone left responses at the L2, and a new walk     ``rst_n`` is asserted only with the L2 port's reset; the      ``reset_clk``, ``reset_both``
              took an old response; a fill-bus line was lost.              fill pipeline has no reset.
R10  high     Back-to-back lookups of two sets: the way select of the      Compare, way select and merge read the capture flops in C;    ``l2``: back-to-back lookups and
              first read the second row.                                   the merged row goes to a write-data register.                 fills to different sets
R11  high     The macro field did not fit, and two channels had rows too   One nested-TLB channel; field about 175 um; every channel     Floorplan check in CI and
              narrow for taps.                                             at least 14 um of rows.                                       ``signoff run --early``
R12  medium   The locked cell limit allows 150,000 cells against an        None: the requirements give an estimate. The count is held    First synthesis record in runs/
              estimate of 50,000.                                          to it at first synthesis through ``WALK_CONTEXTS``.
R13  medium   A walk-cache channel's content came to 79 to 107% of its     Channels are sized at 65% row use; macro clocks are tapped    Placement density of the
              rows.                                                        early so their input hold needs no buffers.                   channels, in runs/
==== ======== ============================================================ ============================================================= ==================================

Second review
-------------

==== ======== ============================================================ ============================================================ ==================================
Id   Severity Failing case                                                 Fix                                                          Covered by
==== ======== ============================================================ ============================================================ ==================================
S1   high     A guest-cache hit skips a level whose U/S is 0, so a         Each guest-cache entry keeps the AND of the U/S bits from    ``walks``: supervisor PDPTE
              supervisor page is returned as a user page.                  the root, and a hit starts from it.                          above user PDE and PTEs
S2   high     The caches' valid bits live in the macros, which a reset     Every set of the three caches is cleared when the ``clk``    ``reset_clk``: new tables after
              does not clear, so old translations survive a reset.         domain leaves reset; no walk starts until it has finished.   the reset
S3   high     A redirect could withdraw or change an L2 request waiting    A request is issued once its valid is asserted, and is held  ``l2``, ``redirect``: the L2
              for ready.                                                   unchanged until ready; only staged reads are cancelled.      model asserts stability
S4   high     An invalidate could complete while probes still return old   The prefetch TLB is emptied when the invalidate is accepted, ``invalidate``: a probe right
              translations.                                                and the write is acknowledged only after the clear.          after the write completes
S5   high     Guest physical bits 51:48 are not translated by a 4-level    A walk with any guest physical address above bit 47 ends     ``walks``: high bits in the
              host walk and alias to a lower page.                         with no fill.                                                root, a pointer and the page
==== ======== ============================================================ ============================================================ ==================================

Found since
-----------

==== ======== ============================================================ ============================================================ ==================================
Id   Severity Failing case                                                 Fix                                                          Covered by
==== ======== ============================================================ ============================================================ ==================================
F1   medium   A register read acknowledged just before ``rst_n`` fell      The response register loads only outside reset, so the       ``reset_clk``, ``reset_both``: the
              completed without an error and with the register's reset     acknowledge that is already crossing keeps its data.         ``rst_n`` fall swept across a read
              value, because the response register reloaded during reset.
F2   low      An invalidate left crossings in the queue; after the clear   An invalidate empties the detector, filter and queue as a    Not covered by a directed check:
              emptied the recent-page table they could be walked twice.    redirect does.                                               a second walk only rewrites the
                                                                                                                                        same prefetch-TLB entry
F3   medium   The bench's master always idled between transfers, so APB4   None in the specification, which allows them. The bench's    ``apb_back_to_back``: write then
              back-to-back transfers with ``apb_psel`` held were never     master can now hold ``apb_psel`` from a completing edge into read, read then write,
              exercised.                                                   the next setup phase, and a monitor checks the phases of     ``INVALIDATE`` then ``STATUS``,
                                                                           every transfer.                                              and chains from the first cycle
                                                                                                                                        after each reset
F4   medium   Release 1.0.2 drew 15.2 mW in logic and clock tree on the    Every bank of 12 bits or more whose enable is active in      Run 009 (power split and enable
              workload, and 7.3 mW of it in registers: the prefetch-TLB,   under 16% of cycles is clocked through its own gate and      activity); the testbench, gate-level
              recent-page, queue and walk-context banks were clocked in    loses its hold multiplexer (Clock gating in the              simulation, equivalence and scan
              every cycle, though enabled in 0.2 to 6% of them, at about   specification). The RTL changed after its freeze for this    shift on release 1.1; the power
              1 uW a register.                                             finding.                                                     figure of release 1.1's run
F5   medium   Release 1.1 kept the outline set at RTL freeze for a netlist The floorplan stage sizes the core from each release's       The floorplan checks judge 53% +-1
              that had lost the gated banks' hold multiplexers, so it      synthesized netlist at 53% and aspect 1.5, in whole rows and again and fail on a core 21.6 um
              started at 50.5% utilization against the specification's     sites, as it did before release 1.1. Release 1.2's die is    wider; release 1.2's run record.
              53%, with the band south of the macro field nearly empty and 213.678 x 143.910 um, 4.7% smaller; the macro stack stays
              the cells packed west.                                       centred.
F6   medium   Release 1.1 held 9,569 hold buffers, 21% of its cells. Its   Each gate is split into copies of 16 registers or fewer, the make hold-causes on release 1.1;
              gates hung on a tree of their own that parted from the       tree is built from the clock ports with the gates as sinks   release 1.2's run record, with
              free-running registers' tree at the clock port, scan chains  in small clusters, outlying gates are re-tapped, and chains  hold buffers, latency and skew
              stepped between banks of different gates 3,619 times, and    are stitched gate group by gate group (Clock gating in the   beside releases 1.0.2 and 1.1.
              the fill bus into its first stage, behind one gate, took     specification). The tree stage repairs and reports on a
              2,628.                                                       global route of the tree.
F7   low      Survivor 29 of release 1.1's mutant run lets a fill whose    None: no sequence gives a set a repeated key. Every write is An assertion of at most one
              key matches two ways of the guest walk cache rewrite both.   a whole row, either the clear's zero row or a fill's merge   matching way per read, bound to
              It shows only when two valid ways of one set hold the same   of the row that it read, and the merge puts the key in the   each cache. All twelve runs pass
              key, which no run of the testbench makes.                    way that holds it, else in an invalid way or the LFSR's way. with it, and each cache fails it
                                                                           A row without a repeated key therefore gives one without,    in ``workload`` when a fill
                                                                           even from a stale read. After reset the clear zeroes every   ignores the hit way. Gate-level
                                                                           set before the first lookup or fill. Two walks of one key, a simulation and equivalence pass on
                                                                           squashed walk's fill and the fill of a key that a lookup in  release 1.1's build.
                                                                           flight missed all take this path. A fill also waits for an
                                                                           earlier fill of its set in R or C and for every write, so it
                                                                           finds the earlier entry, and an invalidate cancels every
                                                                           fill between its read and its write. Survivor 29 stays
                                                                           listed with this reason.
F8   low      With BUFx12f drivers on the data inputs, release 1.1's       The models' input setup and hold constraints are tables over make views-probe and make
              models read 428 input hold slacks at SS up to 2.4 ps         the transition at the pin, measured with BUFx2, BUFx4 and    check-views on release 1.1's
              optimistic against the flat block, past the timing-model     BUFx12f; the probe drives the data inputs only and adds a    layout (*Shift arrival and input
              check's 2.0 ps. The probe had also re-driven the clock ports driver weaker than BUFx4 (BUFx3).                            transition in the timing models*,
              in the flat block, which the stand-alone SDC leaves                                                                       a run record) and on release
              undriven; with the clocks kept, the models read up to 1.9 ps                                                              1.2's.
              optimistic.
F9   medium   A walk limit counted from the live contexts would let a      The limit counts what STATUS.WALKING counts, squashed        The bound check's busy_over_limit
              redirect start new walks while the squashed ones still wait  contexts included until they are freed (Walks and            and walk_over_limit assertions in
              for their lookups, so more contexts than the limit would be  translations in the specification).                          every run; the limit test's
              busy.                                                                                                                     redirect sweep in l2,limit.
F10  medium   Lowering WALK_LIMIT below the number of walks in flight      Lowering the limit ends no walk, and no walk starts until    The limit test lowers the limit to
              could end or squash walks, or let a start through in the     the count falls below the new limit; the new value applies   2 and to 5 with walks held at the
              cycle of the write.                                          from the cycle of the write, as WALK_EN does.                L2 and counts the reads
                                                                                                                                        outstanding against the model.
F11  medium   Counting the busy contexts in the start's own cycle puts an  The count is registered, and the limit compares it with the  The bound check's walk_held_back
              adder of six inputs on the start path, which a metal-only    walk started in the cycle before, which bounds the busy      assertion (a start held back one
              change of release 1.3 could not time: a development build    contexts now. A freed context counts one cycle longer, and 6 cycle too many fails); the limit
              missed setup by 473 ps on it.                                or more limits nothing.                                      test's timing of the first read of
                                                                                                                                        a waiting walk at each limit; the
                                                                                                                                        stage reports of the 1.3.1 layout.
F12  low      A start held back by an off-by-one in the count would cut    None beyond the rule; the start cycle is fixed by the        walk_held_back, and the planted
              throughput without any wrong result.                         specification.                                               faults of the bench-fault cases (a
                                                                                                                                        limit stored one too high, a count
                                                                                                                                        that leaves out the walk started
                                                                                                                                        in the cycle before).
==== ======== ============================================================ ============================================================ ==================================

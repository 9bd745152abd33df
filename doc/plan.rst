FEALE-ITP plan
==============

FEALE-ITP predicts the instruction-side page crossings of one core and walks their two-dimensional translations ahead of the iTLB. It sits in the front end of every core of a virtualized server CPU, between the branch predictor, the iTLB, the I-cache and the L2, and is built flat as one level, ``itp``, in the ASAP7 kit at 850 MHz (1.176 ns), and closed at a 1.0 GHz speed grade (1.000 ns) so that one layout serves both. What is seen at its ports and registers is specified in *FEALE-ITP interface*. This document is the specification of how it is built: units, pipelines, floorplan, clocks and resets, and the sizes and margins derived from them.

Units and data flow
-------------------

Fetch addresses enter at the north edge. The crossing detector turns them into candidate pages, the recent-page table drops pages already seen, and the crossing queue hands the survivors to free walk contexts. Each context runs one two-dimensional walk. Its steps share one lookup pipeline into the three walk caches, and its misses go to the L2 through the L2 port. A finished walk that was not squashed fills the prefetch TLB, which the iTLB probes from the north edge. The instruction-fill bus passes through the block from south to north and has nothing to do with walks.

============================ ======================================== ==================================================================
Unit                         Module (instance)                        Content
============================ ======================================== ==================================================================
Crossing detector            ``itp_crossing_detector``                Fetch port flops, taken-branch and sequential detection, candidate register
                             (``u_crossing_detector``)
Recent-page table            ``itp_recent_pages``                     16 entries of 36-bit pages with a pending bit, FIFO replacement, the filter and its holding register
                             (``u_recent_pages``)
Crossing queue               ``itp_crossing_queue``                   4 entries; the newest replaces the oldest when full
                             (``u_crossing_queue``)
Walk pipeline                ``itp_walk_pipeline``                    Walk contexts, lookup arbiter, fill queue, clear sequencer, prefetch fill register
                             (``u_walk_pipeline``)
Walk context                 ``itp_walk_context``                     ``WALK_CONTEXTS`` copies, one walk each
                             (``gen_context[i].u_context``)
Guest and host walk caches   ``itp_walk_cache``                       256 entries, 4-way, 64 sets; tags and pointers in one ``fakeram7_64x256`` each
                             (``u_guest_cache``, ``u_host_cache``)
Nested TLB                   ``itp_nested_tlb``                       1,024 entries, 4-way, 256 sets; tags in one ``fakeram_256x128``, translations in two
                             (``u_nested_tlb``)
L2 port                      ``itp_l2_port``                          Port flops, request staging, 8-entry read table
                             (``u_l2_port``)
Prefetch TLB                 ``itp_prefetch_tlb``                     Probe port flops, 16 entries in flops, fully associative
                             (``u_prefetch_tlb``)
Fill pipeline                ``itp_fill_pipeline``                    552-bit fill bus, two clock-gated flop stages
                             (``u_fill_pipeline``)
Registers and counters       ``itp_registers``                        APB4 slave on ``pclk``, handshake to ``clk``, registers and counters on ``clk``
                             (``u_registers``)
Wrappers                     ``itp_sram_64x256``,                     The only modules that instantiate kit cells or macros
                             ``itp_sram_256x128``,
                             ``itp_clock_gate``,
                             ``itp_synchronizer``,
                             ``itp_reset_synchronizer``
============================ ======================================== ==================================================================

The walk contexts, the L2 port and the three caches are instances inside ``u_walk_pipeline``. Each SRAM wrapper holds its macro as ``u_macro``, so the macros are ``u_walk_pipeline.u_guest_cache.u_tag_ram.u_macro`` and ``...u_pointer_ram.u_macro``, the same under ``u_host_cache``, and ``u_walk_pipeline.u_nested_tlb.u_tag_ram.u_macro``, ``...u_translation_ram_0.u_macro`` and ``...u_translation_ram_1.u_macro``.

``WALK_CONTEXTS`` is a parameter of ``itp``, planned at 4 and accepted from 3 to 6. The first synthesis set it to 6, the value that brings the cell count nearest the estimate of 50,000 (see the first synthesis record under runs/). Four contexts each issuing one lookup every four cycles fill every lookup slot, which is why the contexts set the size.

Front end
---------

The detector registers both fetch slots at the edge (cycle F) and forms at most one candidate per slot in the next cycle (D), which it registers. The filter compares both candidates and the holding register with all 16 table entries and with each other in cycle M, and registers the crossing it offers. The offered page is written into the table at the same edge, so a candidate in the next cycle already sees it. The queue takes the registered offer in the next cycle.

Each table entry has a pending bit, set on insertion. An entry leaves the table when the queue drops its crossing (matched by page), or, on a redirect, when it is pending. A walk that ends, filled or faulted, clears the pending bit of its page, so the page stays as a filter until FIFO replacement pushes it out. An invalidate empties the table when its clear has finished.

The crossing queue is a 4-entry FIFO. It takes the offer in every cycle that has one. When it is full, the oldest crossing is dropped in the same cycle, counted, and its page is sent back to the table for removal. A redirect empties it.

Walks
-----

A context holds the guest virtual page, the guest level, the host level, the guest physical page being translated, the current table pointer, the accumulated user and permission bits, a squash flag, and its request register. It runs this sequence:

1. Probe the guest walk cache deepest level first: level 2, then 3, then 4, one lookup each. A hit at level L gives the guest physical frame of the level L-1 table and the AND of the U/S bits from the root to that entry. A miss at level 4 starts from ``GCR3``.
2. Translate the guest physical page of the next guest table. A host step looks up the nested TLB and the host walk cache's level 2 in one slot. A nested-TLB hit ends the host walk at once. Otherwise the host cache is probed at level 3, then 4, and the host walk reads the remaining host entries from the L2, starting below the deepest hit or at ``NCR3``.
3. Read the guest entry from the L2 at the translated address. If it is a pointer, translate its frame (step 2) and read the next level. If it is a leaf, translate the final guest page (step 2), which gives the result.
4. Write the result to the prefetch fill register, unless the walk is squashed or any entry failed.

Before every host step, the context checks bits 51:48 of the guest physical address, and ends the walk as faulted if one is set. After every L2 response it ends the walk as faulted unless the entry is present, executable and accessed and has no reserved bit set. The L2 port's response decode (``itp_l2_port``) makes this check, and its result qualifies both the walk's own check and every walk-cache and nested-TLB fill. Large pages end their dimension's walk, and the 4 KiB translation inside them is formed from the frame and the address's low bits.

A cold walk makes 24 dependent reads: four guest entries, and five host walks of four reads each. At a 60 ns L2 latency, that is about 1,450 ns (1,230 cycles), so a context is busy far longer than its lookups, and four contexts finish at most one walk every 300 cycles when cold. Walk-cache and nested-TLB hits cut this to a few lookups per walk when warm.

Hit step and fills
------------------

A hitting step takes exactly four cycles. The macro's own input register is the first pipeline register, so the arbiter drives the macro pins from registered requests.

===== ============================================================== ======================================
Cycle Work                                                           Register at its end
===== ============================================================== ======================================
A     Arbitration among ready contexts and pending fills             Macro input register
R     SRAM read, about 240 ps clock to output with derate            Capture flops beside the macro pins
C     4-way tag compare with valid bits, way select (64 of 256       Hit, way and pointer; the cache's
      bits); a fill's merge                                          write-data register
N     Next address: the pointer and the next level's index, or the   The context's request register
      finished translation
===== ============================================================== ======================================

A new row arrives in the capture flops every cycle, so everything that reads a row does so in cycle C. The next address is a concatenation of the frame and the index (the tables are 4 KiB aligned), so cycle N needs no adder.

The kit's macros have no write mask, so a fill rewrites a whole row as a read-modify-write: a read slot, a merge of its way in C into the cache's write-data register, and a write slot in the cycle after C. The merged way is an existing way with the same tag first, then an invalid way, else the way that the cache's 8-bit LFSR gives. Fill writes have the highest priority, then lookups, then fill reads. A fill read may share a slot with a lookup of another cache. A lookup never waits for a fill in flight. Only a fill to a set that an earlier fill has read and not yet written waits.

L2 responses are registered at the port. In the next cycle the read table gives the response's context, target, level, key and accumulated bits. The context takes the entry at once unless it was squashed, and the entry goes to the fill queue if the cache may hold it:

* a present, executable and accessed non-leaf guest entry with no reserved bit set, reached through a walk whose entries so far all passed, fills the guest cache with its frame and the accumulated U/S bit;
* such a non-leaf host entry fills the host cache;
* such a host leaf (4 KiB, or a large page splintered to the guest physical page) fills the nested TLB.

The fill queue holds 8 entries, and ``l2_rsp_ready`` is 1 while at least three are free, which covers the response being registered and the one being decoded.

Cache layouts
-------------

============== ========= =================================================================================
Cache          Macro     Row of a set (four ways)
============== ========= =================================================================================
Guest, host    tag       Per way 64 bits: valid (bit 63), level minus 1 (bits 62:61), the whole prefix, index bits included (bits 26:0)
Guest, host    pointer   Per way 64 bits: frame (bits 39:0), accumulated U/S (bit 40; guest cache only)
Nested TLB     tag       Per way 32 bits: guest physical page bits 35:8 (bits 27:0)
Nested TLB     trans. 0  Ways 0 and 1, 64 bits each: host physical page (bits 39:0), valid (bit 63)
Nested TLB     trans. 1  Ways 2 and 3, the same
============== ========= =================================================================================

A walk-cache entry at level L (4, 3 or 2) is keyed by the prefix of its address above level L's index, that is bits 47 down to 12+9(L-1), and is indexed by the prefix's low 6 bits. The nested TLB is indexed by bits 7:0 of the guest physical page. Only entries whose whole path from their dimension's root passed the present, executable, accessed and reserved-bit checks are cached, so a hit never skips a failing entry, and the guest cache keeps the AND of the U/S bits above it so that a hit never loses a supervisor bit on a skipped level.

Squash, invalidation and clearing
---------------------------------

A redirect is registered at the west edge and squashes in the next cycle. Every busy context is marked squashed, and is freed once none of its lookups is left in the pipeline, three cycles at most. Its request waiting in the L2 port's staging register is cancelled. Its issued reads stay in the read table and still fill the walk caches and the nested TLB, never the prefetch TLB. The prefetch fill register does not write while the squash is asserted.

An invalidate is accepted when the register write reaches the ``clk`` domain. In that cycle the prefetch TLB is emptied, every walk is squashed, the fill queue is emptied, fills between their read and their write are cancelled, and every outstanding read is marked to fill nothing. Once the pipeline has drained, the clear sequencer writes zero rows to every set of the three caches in turn, 256 cycles, with lookups and new walks held (the walk caches' 64 sets are written in the first 64 of them). The recent-page table is then emptied and the register write is acknowledged.

The same clear runs whenever the ``clk`` domain leaves reset, because the caches' valid bits are in the macros, which no reset clears. ``STATUS.CLEARING`` covers the drain and the clear. An invalidate that arrives during a drain or a clear starts both again, and is acknowledged at the end. No walk starts in a cycle with a squash or an invalidate.

The L2 port's staging register is refilled only when it or the port register is empty, so ``l2_req_ready`` drives only the port register, the staging valid and an event flop. Requests leave at up to two in three cycles. Lookups, staged reads and completions are chosen round-robin among contexts, new walks take the lowest free context, and reads the lowest free ID. The walk limit compares a registered count of the busy contexts, plus the walk started in the cycle before, with ``CTRL.WALK_LIMIT``, so that no adder lies on the start's own path; the comparison is one net (kept through synthesis) that gates the start. A fill read waits only for a fill of the same set of its own cache that is in R or C. Replacement takes a way with the same key, then the lowest invalid way, then the way that the cache's LFSR (x^8 + x^6 + x^5 + x^4 + 1, stepped on each merge) gives.

Registers and the clock crossing
--------------------------------

The APB slave lives in the ``pclk`` domain. For each transfer it loads address, write data, strobes and direction into held registers and raises a request level. The request crosses into the ``clk`` domain through a two-flop synchronizer, the ``clk`` side performs the access, loads the read data and error into held registers and raises an acknowledge level, which crosses back through a two-flop synchronizer. The slave then completes the transfer with ``apb_pready`` and lowers the request, and the ``clk`` side lowers the acknowledge when it sees the request low. A new request waits until the acknowledge is seen low. The held registers change only while their handshake level is low on the far side, so the data crossing is qualified by the synchronized levels. The ``clk`` domain's reset state also crosses to ``pclk`` through a two-flop synchronizer, so that the slave ends transfers with an error while that domain is in reset.

A transfer takes about 2 ``pclk`` cycles of APB phases, 3 ``clk`` cycles to the register, and 3 ``pclk`` cycles back, about 5 ``pclk`` cycles in all. An invalidate adds the drain and the 256-cycle clear, about 260 ``clk`` cycles (306 ns), for about 36 ``pclk`` cycles.

The counters are 32 bits in the ``clk`` domain. Each counts its event once per cycle, or by the number of contexts for ``WALKS_SQUASHED``.

Clocks, resets and modes
------------------------

========== ============== ============ ======================= ===========
Clock      Source         ``func``     ``func``, 1.0 GHz grade ``shift``
========== ============== ============ ======================= ===========
``clk``    port ``clk``   1.176 ns     1.000 ns                10 ns
``pclk``   port ``pclk``  10 ns        10 ns                   10 ns
========== ============== ============ ======================= ===========

The layout is built and closed at the grade's 1.000 ns, and signed off at both periods. Only the core clock's period differs between them. Uncertainty, derates, the port budgets in ns, ``pclk`` and the shift clock are the same, and the SDCs take the period in ps from the variable ``ITP_CLK_PERIOD`` (1176 unless it is set). In ``shift`` the period bounds the resets and the crossings.

The clocks are asynchronous. Uncertainty is 35 ps for setup and 8 ps for hold on every clock in every mode, at the slow (SS, 0.63 V, 100 C) and fast (FF) corners. In ``func``, ``scan_en`` and ``test_mode`` are 0. In ``shift``, both are 1 and the tester drives ``clk`` and ``pclk`` at 100 MHz.

Each domain has its own reset. The raw reset enters a two-flop synchronizer, and the domain uses synchronous reset only, because no ASAP7 scan flop has an asynchronous reset. ``test_mode`` selects the raw reset instead. The only paths between the domains are the register handshake and the reset state.

The minimum length of ``rst_n`` follows from the handshake. The ``clk`` domain is in reset within 3 ``clk`` edges of ``rst_n`` falling. Its reset state reaches the APB slave within 3 ``pclk`` edges, and the slave lowers a pending request at the next edge, 4 ``pclk`` periods. The lowered request then needs 3 ``clk`` edges to pass the ``clk`` side's synchronizer, which must see it before the domain leaves reset, or it would start the cut access afresh. With one more period of each clock for the asynchronous phase, that makes 5 ``pclk`` plus 8 ``clk`` periods, 59.4 ns in ``func`` (58.0 ns at the 1.0 GHz grade). ``presetn`` needs only its synchronizer and one cycle of reset, 4 ``pclk`` periods, because the slave waits for the acknowledge to fall before it starts a new request.

``rst_n`` is asserted only together with the reset of the L2's page-table port, so no L2 response outlives it, and the testbench's L2 model resets with it. The fill pipeline has no reset, so no fill is lost to a reset of this block.

Clock gates are ``ICGx1`` cells behind ``itp_clock_gate`` in the RTL (LVT ``ICGx5`` copies in the layout, see Clock gating), with the test enable on ``scan_en``, so every gated register shifts in ``shift``. Full scan uses the ``SDFH`` flops, with 8 chains, 7 on ``clk`` and 1 on ``pclk``, never mixed. OpenROAD's ``scan_replace`` crashes on ASAP7, so the flow swaps and stitches flops with its own database script. The RTL declares the scan ports and ties ``scan_out`` low.

Clock gating
------------

A register bank with an enable is clocked through its own gate, and loses its hold multiplexer. Gates use an enable that the RTL already has, and each gates one bank. The table gives each gated bank with the fraction of ``clk`` cycles (``pclk`` for the APB hold registers) in which its enable was active in the workload run of the testbench, measured on release 1.0.2's RTL (``make enable-activity``, run record 009).

=========================================== ============ ================================================ ==========
Bank                                        Gates x bits Enable                                           Active
=========================================== ============ ================================================ ==========
Prefetch-TLB entries                        16 x 77      the entry's fill select                          0.17%
Recent-page entries                         16 x 36      insert at the entry's pointer                    0.28%
Fill-queue entries                          8 x 81       push at the entry's tail                         0.26%
L2 outstanding-read entries                 8 x 43       allocate                                         0.73%
L2 staging register                         1 x 52       stage load                                       5.9%
Finished-walk registers                     1 x 113      done issue                                       3.6%
Walk context: page                          6 x 36       start in ``IDLE``                                0.4 to 0.8%
Walk context: lookup request                6 x 39       lookup                                           1.7 to 3.3%
Walk context: guest page and level          6 x 42       guest result or guest entry                      0.8 to 1.5%
Walk context: host frame, level, read       6 x 43       host result, host entry or host walk end         1.0 to 1.9%
Crossing-queue entries                      4 x 36       push, or the shift (not the last entry)          0.9 to 6.7%
Event counters                              12 x 32      the counter's event, clear or reset              0.04 to 15%
``threshold``, ``gcr3``, ``ncr3`` registers 5 x 12 to 20 the register's write or reset                    0.04% or less
APB hold registers (``pclk``)               1 x 47       transfer start                                   4.3%
Response registers                          1 x 33       access                                           0.5%
=========================================== ============ ================================================ ==========

The walk-context groups split 160 of the context's 163 walk bits by the cycle that loads them, because the context as a whole is busy in 42 to 74% of cycles while its values change in 2.8 to 5.2%. The context activities above are the gates' own, measured on this release's RTL with ``make enable-activity ENABLE_GATES_ONLY=1``.

The eight gates of release 1.0 stay: the capture and write registers of the two walk caches and the nested TLB (0.3 to 8.2%), and the two fill-bus stages. The fill-bus stages are the one exception to the rule that no bank enabled in most cycles is gated: their enable is active in 60% of cycles, and they are left as release 1.0 built them. Whether their gates pay at that activity was not measured.

A bank narrower than 12 bits is not gated. At low activity an ``ICGx1`` draws 0.3 to 0.5 uW in release 1.0.2's power report, against about 1.0 uW for a free-running flop and 0.1 uW for a gated one, so a narrow bank saves a few microwatts, while each gate adds a branch for the clock tree to balance and a gating check to close. These banks keep their hold multiplexers:

=================================================== ====== ======================================================
Register                                            Bits   Reason
=================================================== ====== ======================================================
``l2_req_addr``, ``l2_req_id``                      55     output port registers, whose clock skew is held to the port budget
Crossing detector's ``last_vpn_q``                  36     enable active in 92% of cycles
Recent-page ``offer_vpn_q``, ``hold_vpn_q``         72     loaded every cycle; the RTL has no enable for them
Fill pointers, masks, ``clear_count``, ``ctrl_q``   3 to 8 under 12 bits
Walk caches' and nested TLB's ``lfsr``              8      under 12 bits
Single-bit valid, pending and state flags           1      under 12 bits
=================================================== ====== ======================================================

The RTL gives each bank one gate, and the flow builds the tree through them as follows.

* At placement, each gate is split into copies, each driving 16 or fewer registers that lie together, so that a copy stands where a leaf buffer of the tree would. A bank is halved across its longer side until its parts are that small, and a part whose registers spread over more than 45 um (width plus height) is cut again at its widest gap (519 gates in all in release 1.4, 510 before the span rule). The copies share the gate's enable and test enable, and every gate becomes an LVT ``ICGx5``. The RTL's RVT ``ICGx1`` took 43 ps at the fast corner and 93 ps at the slow one to drive 16 registers, about twice the ratio of the tree's LVT buffers, so a gate balanced at one corner was far off at the other. The drive is set by the clock pins' slew at TT, which sign-off holds to 60 ps: with an LVT ``ICGx2`` it reached 102.6 ps at 1,656 registers, with an ``ICGx5`` 55.0 ps on the same routed layout, and with an ``ICGx5`` whose 15 registers spread over 64 um, 67.0 ps.
* The tree builder gets the clock ports' nets only, so it builds no subtree below a gate. It clocks the gates as sinks that carry their registers' insertion delay, in clusters of up to 16 gates within 20 um.
* The tree stage then re-taps each gate whose registers' mean arrival at the fast corner lies more than 12 ps from the clock's mean onto the tree net within 20 um that brings it nearest, one gate to a net. No buffer is added in front of a gate.

Two registers behind different gates now share their clock path down to the gates' common branch, as two free-running registers in neighbouring leaf clusters do. A gate's clock arrives ahead of its registers' by one gate delay, so its enable path is a gate delay shorter than a register's. The part of the tree that runs in every cycle reaches every copy, which costs clock-tree power: 3.15 mW in release 1.2 against 2.54 mW in release 1.1, with its 105 gates and their subtrees that ran only when enabled. Scan chains are stitched gate group by gate group (all copies of one gate form a group, and so do the free-running registers), and the 7 chains on ``clk`` step between groups 6 to 22 times each, 103 times in all, against 3,619 scan hops between gates in release 1.1 that needed hold buffers. Every stage report gives the gating setup and hold slack in both modes. In ``shift``, ``scan_en`` makes every gate transparent, so scan shifts through every gated register.

Floorplan
---------

The outline is a rectangle of aspect 1.5, long side east-west, sized for a starting utilization of 53%, counted as OpenROAD's floorplan and the placement figure count it: standard cells and macros over the core. Release 1.3 sized it from its synthesized netlist and the spare fabric's reserve, and later releases keep it, so that the block drops into the same slot. The floorplan stage reports the utilization that each netlist reaches in it, and the stage check holds it to 53% plus or minus 1. Release 1.3's netlist (5,050 um2 of cells) and a reserve of 266.7 um2 give a core of 211.302 x 140.670 um and a die of 215.622 x 144.990 um (31,263 um2, under the specification's ceiling of 31,500 um2), 1.7% more than release 1.2's 213.678 x 143.910 um without spares. The fabric that placement adds takes 229.7 um2, so the cells, the spares and the macros fill 52.88% of the core at the start.

==================================== =================================================================================
Region                               Content
==================================== =================================================================================
East, about 156 um wide              Macro field, between a south and a north band. Each walk cache's tag macro (mirrored, pins east) and pointer macro (unmirrored, pins west) face each other across a channel, which holds the capture flops, compare, way select and write-data register. The guest pair stands above the host pair. West of them, the nested-TLB tag macro (unmirrored) and its first translation macro (mirrored) face each other across one channel, and the second translation macro stands back to back with the first, its pins facing the logic region.
West, about 54 um wide               Walk contexts, lookup arbiter, read table, crossing queue, registers. APB and redirect port flops at the west edge.
North band, west part                Fetch and probe port flops, crossing detector, recent-page table, prefetch TLB beside the ``itlb_`` pins.
South band, west part                L2 request and response flops beside the ``l2_`` pins.
North and south bands, east part     The fill bus flop stages, under their pins. The bus crosses the macro field vertically on M5 and M7 over the macro bodies, clear of the pin channels, where the walk-cache read data runs on M2 to M4 and crosses macros on M6.
==================================== =================================================================================

The macro field is release 1.4's: each walk-cache channel has 15.984 um of rows and the nested-TLB channel 14.256 um, so the macros and every pin stay where they were. The macro stage still sizes each channel's rows for 65% use from its unit's cells, and stops if a unit needs more rows than its channel has.

Macros keep R0 or MY, since their pins are on M4 and must be reached along the track. The macros obstruct M1 to M4. Their inputs need 50 ps of hold at every corner, so each macro's clock pin is tapped off the tree ahead of the flops that drive it, rather than padding about 1,500 inputs with hold buffers. Signals use M1 to M7. The grid is M1 and M2 rails with straps on M8 and M9, and the block's supply pins are its M9 straps. Each rail meets every M9 strap of its net through a stack one cut wide. The M8 straps (0.08 um, 10.8 um pitch) lie midway between two rails, so that they clear the stacks' M8 pads by 75 nm, and join the M9 straps that they cross.

Spare cells and metal-only changes
----------------------------------

The base layers carry a fabric of spare cells, so that a late change of function can be made in the metal layers alone. The flow adds the spares after global placement, ties their inputs low through tie cells in their own cluster, leaves their outputs open and legalizes them with the other cells. Every spare gate, tie cell and tie net has dont_touch, so repair never removes or resizes one. The spare flops and their clock gate stay free, since the tree builder must reconnect the gate's clock pin. Cells are named ``spare_f<n>_<cell>_<i>`` in full clusters and ``spare_l<n>_<cell>_<i>`` in logic clusters.

A full cluster holds the following cells, a logic cluster the subset in its column. The counts follow the cones of the control registers, where late changes are expected to land (walk contexts, registers and counters, crossing detector and recent-page filter, L2 port, squash logic), re-mapped onto the spare types by ``make spare-mix``. The kit has no MUX2, so a 2:1 multiplexer is an ``AO22`` with an inverter on the select. The RTL resets synchronously, so a register with reset is a spare flop behind an ``AND2``, and the fabric needs no flop with a reset pin.

=========== ===== ===== ============ =====================================================================
Cell        Full  Logic Share in the Use
                        cones
=========== ===== ===== ============ =====================================================================
``SDFHx1``  2     0                  registers, with or without reset
``ICGx1``   1     0                  the spare flops' clock gate, every pin tied low
``AND2x2``  3     2     17.3%        conditions, synchronous reset
``AOI21x1`` 2     1     11.8%        conditions
``AO22x1``  2     1     11.3%        2:1 multiplexers
``OAI21x1`` 2     1     9.8%         conditions
``NOR2x1``  2     1     9.7%         conditions
``INVx1``   2     1     9.5%         inversion, multiplexer selects
``OAI22x1`` 1     1     7.9%         conditions
``OR2x2``   1     0     6.7%         conditions
``NAND2x1`` 1     1     6.4%         conditions
``XNOR2x1`` 1     1     6.2%         compares
``XOR2x1``  1     0     1.8%         counters, parity
``AOI22x1`` 1     0     1.4%         conditions; the mapper needs it in its library
``BUFx2``   1     1                  hold delay on a short new path
``BUFx4``   1     0                  driver of a long new net
``TIEHIx1`` 1     0                  a constant one
``TIELOx1`` 2     1                  the cluster's ties (flops and gate, gates)
=========== ===== ===== ============ =====================================================================

Full clusters stand at the centres of a square grid of 17.28 um (64 rows or 320 sites) over the core, wherever a centre lies on the rows and at least 2 um from a macro. The grid puts a column into each channel of the macro field and rows into the north and south bands. Logic clusters stand at the half-pitch points between full clusters that hold the most control registers within half a pitch. In release 1.3 that gives the fabric below. In release 1.3's layout the spare clusters are black, the macros grey and the other cells coloured by unit:

.. image:: ../runs/015-release-1.3.png


======================================= ============= ============== ==========================================
Region                                  Full clusters Logic clusters Control logic near it
======================================= ============= ============== ==========================================
West region                             18            30             walk contexts, read table, registers
North band                              12            3              crossing detector, recent-page table
South band                              12            7              L2 port
Nested-TLB channel (x 97.2 um)          6             0
Walk-cache channel (x 166.3 um)         6             0
Total                                   54            40             1,938 cells, 229.7 um2
======================================= ============= ============== ==========================================

``scripts/check_spares.tcl`` measures the fabric on the placed database: every cluster holds its cells, every spare input is tied low in its cluster, and the farthest register from a spare flop and the farthest cell from a full cluster lie within 1.5 pitches (25.92 um) along the routing. In release 1.3 they are 24.2 um (a fill-queue tag register at the top of the south band, under the nested TLB) and 24.7 um.

The spare flops of a full cluster hang on the cluster's spare clock gate, and every pin of that gate, its clock pin included, is tied low. An unused flop therefore sees no clock edge and draws no clock power, and the fabric adds no sink to the tree. As sinks of the tree, the 54 spare gates took 30 more tree cells and 0.27 mW more clock power on one layout, and hanging them on the nearest leaf nets after the tree took back only 0.13 mW of that at the tree stage, so both were dropped. A change joins a used flop to the nearest leaf net of its clock by metal for a free-running register, or to the nearest copy of its RTL clock gate for a gated one, and the spare gate serves a change that needs a gate of its own. A used flop's clock arrives with the leaf's other sinks, a few picoseconds later for the added pin and wire.

Spare flops sit out of the scan chains, with SI and SE tied low, so that a metal-only change leaves every chain as it was. A spare flop put to use is not scanned. Its output is then controlled only through functional cycles, and the stuck-at faults that only its D pin observes, which are those of its own fan-in cone in the patch, are lost to scan test.

The floorplan counts the spares in the starting utilization. It reserves the fabric's area, with the full clusters predicted from the core's cell-row area, and sizes the core at 53% of the netlist's cells, the reserve and the macros. The floorplan check judges the utilization with the spares that placement added.

The metal-only ECO stage (``flow/eco.mk``) takes a changed RTL (``ECO_RTL``, rtl/ by default) and the base's final database. It synthesizes the RTL with the flow's own settings, and ``scripts/eco_patch.py`` finds the changed logic. It matches the nets of both netlists by structure and by random simulation. In its points mode, which the stage uses, it then looks for the old nets where the change begins rather than patching every changed register. Each new register is held at its reset state, under which the new netlist must behave as the old one, and the nets of the new logic that are then constant mark where it meets the old. An old net that equals a new net under that hold becomes a point: its driver moves to a net of its own, and the patch drives the old net with the new function, so that every load of it, gate copies and buffer trees included, sees the change. A register output that the new logic only gates becomes a point with one gate, and a cell that must still read the old value, such as a register's read-back, is rewired to the moved driver. The old netlist is simulated with the points in place, and an endpoint that still differs gets a point of its own or is patched alone. Each point's function is built back from the old nets that carry its value once the earlier points are in place, re-mapped onto the spare types with each type costing more the scarcer it is in a cluster, and the old netlist with the whole patch is proven equal to the new one by ABC. ``flow/scripts/eco_metal.tcl`` then places each patch cell and new register on the nearest free spare of its type, by where its nets pull it; where the fabric near it has none, a gate of another type with inputs joined stands in (an ``AOI21`` for a ``NOR2``, an ``AO22`` for an ``AND2``). It rewires them, takes the wires off every net whose pins changed and routes those nets on M2 to M7. M8 and M9 carry the grid and stay untouched. The stage extracts the result and writes its database, DEF and GDS into ``build/eco``, and the release's views come from it. ``make masks`` compares the base's GDS with the change's layer by layer and lists the masks to make again (``scripts/mask_diff.py``); it fails if a layer outside M1 to M7 and V1 to V6 changed or a placed cell differs.

The stage adds, removes, moves and resizes no cell. Hold at a changed endpoint below 5 ps is fixed with up to three spare ``BUFx2`` in front of it, setup only by the choice of spares. It stops with a message when no free spare of a needed type, or of a type that can stand in for it, lies within two pitches (34.56 um) of where the patch wants it, when hold cannot be met with spare buffers, and for an endpoint that becomes a constant. The router may move wires of neighbouring nets in the rows that it reopens.

Sizes and margins
-----------------

============================= ======================================================================================
Item                          Derivation
============================= ======================================================================================
Core                          With about 7,000 um2 of cells and 10,438 um2 of macros (4 x 33.25 x 46.8 plus 3 x 16.72 x 84.0) at 53%, the core is about 33,000 um2, 222 x 148 um at aspect 1.5. The exact outline is set from the synthesis and the spare reserve, in whole rows and sites: release 1.3's 5,050 um2 of cells, 266.7 um2 of reserve and the macros at 53% give a core of 211.302 x 140.670 um inside a die of 215.622 x 144.990 um (a margin of 2.16 um, a multiple of both the row height and the M4 pitch, on each side).
Spare fabric                  A full cluster is 3.37 um2 and a logic cluster 1.19 um2. The floorplan predicts the full clusters as the core's cell-row area over the pitch squared (63) and reserves 266.7 um2; placement finds 54 grid centres on the rows and clear of the macros and adds 229.7 um2, 4.5% of the netlist's cell area.
Macro field                   A walk-cache pair is 33.25 + 27 + 33.25 = 93.5 um wide, and two pairs stand 2 x 46.8 + 2.16 = 95.76 um tall. The 2.16 um gap between the pairs keeps the guest macros' lowest M4 pins out of spacing with the host macros below and keeps both pairs on the grid of rows and M4 tracks. The nested TLB is 3 x 16.72 + 27 = 77.2 um wide. Together 171 um, and the stack is centred between bands of 21.6 um to the south and 22.2 um to the north.
Channels                      Row bits that no entry uses are written as zero and never captured, so the three caches have 840 capture and 840 write-data flops rather than the 1,408 of each that full rows would need. With the compare and the merge, a walk-cache channel holds well under the 1,100 um2 of cells that full rows would give. At 65% row use over 46.8 um of height that is about 27 um of width, above the 14 um that rows need for taps.
Port paths                    An input has 1.176 - delay - 0.035 ns to its flop: 611 ps for ``fetch_`` and ``itlb_``, 551 ps for ``fill_``, 491 ps for ``l2_`` and ``redirect_``. At the 1.0 GHz grade the budgets stay in ns, which leaves 435, 375 and 315 ps. Outputs leave their flops directly.
Stage setup margins           60 ps to CTS, 30 ps to global route, 15 ps to detailed route, none after extraction. The tree stage times its setup repair and its report on a global route of the built tree, because placement's estimate read the paths into the macros up to 68 ps optimistic and the extracted slack then fell 85 ps below the tree stage's, against the 30 ps allowed.
Read IDs                      Eight, enough for four contexts with one read each and four squashed reads draining.
Fill queue                    Eight entries, one per read ID, with ``l2_rsp_ready`` lowered when fewer than three are free.
Clear                         256 cycles, the nested TLB's set count, 301 ns in ``func`` (256 ns at the 1.0 GHz grade).
Vt                            SLVT at most 35% of instances, LVT and RVT free.
IR drop                       2% of the supply on each rail, with the macros at 2 mW (64x256) and 3 mW (256x128).
============================= ======================================================================================

The pre-route estimate is the set-up's per-layer RC, which is the platform's and may only be raised. Against the specification's target of 90% of nets over 20 um within 10% of the extraction, it reaches 47.3% in release 1.0.1 (46.8% in release 1.0), and the target is not met. The misses come from the coupling to neighbouring wires, which a per-layer figure cannot see, from the estimate's pin stubs on high-fanout nets, and from wires over the macros, whose abstracts give the extraction no metal below. Three attempts missed (*Capacitance correlation and hold at the L2 port*, a run record): the per-layer figures, a neighbour term that may only raise the estimate (47.7%), and grounded fill beside sparse wires (53.4%, not kept). The item stays open in signoff/pending.

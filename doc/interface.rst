FEALE-ITP interface
===================

This document gives what is seen at the ports and registers of ``itp``, fully enough to verify the block from outside. The block is described in *FEALE-ITP plan*. Every number that a testbench needs is given here once.

Clocks and resets
-----------------

=========== ====================================================================================
Port        Use
=========== ====================================================================================
``clk``     Core clock, 850 MHz (1.176 ns) in ``func``, or 1.0 GHz (1.000 ns) in the 1.0 GHz grade, 100 MHz in ``shift``. Every port but APB and the resets is synchronous to its rising edge.
``pclk``    APB clock, 100 MHz, asynchronous to ``clk``.
``rst_n``   Reset of the ``clk`` domain, asynchronous, active low. The L2's page-table port must be reset with it.
``presetn`` Reset of the ``pclk`` domain, asynchronous, active low.
=========== ====================================================================================

Each reset enters a two-flop synchronizer of its own domain, and the domain is reset synchronously from there. You must hold a reset asserted for at least its minimum length:

============ ========================================= ======================== ========================
Reset        Minimum length                            In ``func``              At the 1.0 GHz grade
============ ========================================= ======================== ========================
``rst_n``    5 ``pclk`` periods plus 8 ``clk`` periods 59.4 ns                  58.0 ns
``presetn``  4 ``pclk`` periods                        40 ns                    40 ns
============ ========================================= ======================== ========================

The ``rst_n`` figure covers its synchronizer, the time that the APB side needs to see the ``clk`` domain in reset and withdraw a pending request, and the time that this withdrawal needs to reach the ``clk`` side before it leaves reset. It is derived in *FEALE-ITP plan*, section Clocks, resets and modes.

Each domain is reset from the second rising edge of its clock at which its reset is low to the second at which it is high. Fetch slots, probes and redirects sampled at those ``clk`` edges are ignored, and ``l2_req_valid``, ``l2_rsp_ready`` and ``itlb_rsp_valid`` are 0 after each of them but the first. The first slots, probes and redirects taken after reset are those sampled at the third edge at which ``rst_n`` is high. Probes are answered from that edge on, and miss, because reset empties the prefetch TLB. After the ``clk`` domain leaves reset, the block clears the valid bits of all three walk caches (256 cycles), and starts no walk until this has finished. The APB registers of the ``clk`` domain return to their reset values.

``presetn`` alone resets the APB slave. A transfer that is cut by ``presetn`` may or may not have taken effect in the ``clk`` domain. ``apb_pready`` is 0 after each ``pclk`` edge at which the domain is reset, except the first, so a transfer can still complete at the third edge after ``presetn`` falls. After it, a new transfer is held (``apb_pready`` low) until the ``clk`` side has finished any access it started for the cut transfer.

``rst_n`` alone leaves the ``pclk`` domain running. A transfer whose access the ``clk`` side made before it entered reset may still complete normally, within three ``pclk`` periods, and a write is then undone by the reset. Any other transfer that is pending when the ``clk`` domain enters reset, and every transfer that starts while it is in reset, ends with ``apb_pslverr`` = 1, ``apb_prdata`` = 0 and no effect.

The fill bus has no reset and keeps passing data through a reset of either domain.

Ports
-----

Every input is sampled into a flop at the block's edge, and every output comes from a flop. A valid or ready input may also steer the load enable of its interface's port flops, so a few gates can stand in front of them. Port delays are given against the mean arrival of the port's clock at the registers.

======================== ===== ===== ======== ===========================================================
Port                     Dir   Width Budget   Description
======================== ===== ===== ======== ===========================================================
``fetch_valid``          in    2     0.53 ns  Slot valid; bit 0 is the older slot
``fetch_addr0``          in    48    0.53 ns  Fetch address of slot 0 (guest virtual)
``fetch_addr1``          in    48    0.53 ns  Fetch address of slot 1
``itlb_req_valid``       in    1     0.53 ns  Probe request from the iTLB on a miss
``itlb_req_vpn``         in    36    0.53 ns  Guest virtual page number to probe
``itlb_rsp_valid``       out   1     0.53 ns  Probe response valid
``itlb_rsp_hit``         out   1     0.53 ns  The prefetch TLB holds the page
``itlb_rsp_ppn``         out   40    0.53 ns  Host physical page number
``itlb_rsp_user``        out   1     0.53 ns  AND of the guest U/S bits on the walk
``fill_in_valid``        in    1     0.59 ns  Instruction-fill bus from the L2
``fill_in_data``         in    552   0.59 ns  Fill payload
``fill_out_valid``       out   1     0.59 ns  Instruction-fill bus to the I-cache
``fill_out_data``        out   552   0.59 ns  Fill payload, two cycles later
``l2_req_valid``         out   1     0.65 ns  Page-table read request
``l2_req_ready``         in    1     0.65 ns  The L2 takes the request
``l2_req_addr``          out   52    0.65 ns  Host physical address of the 8-byte entry
``l2_req_id``            out   3     0.65 ns  Read ID
``l2_rsp_valid``         in    1     0.65 ns  Read response
``l2_rsp_ready``         out   1     0.65 ns  The block takes the response
``l2_rsp_id``            in    3     0.65 ns  ID of the request answered
``l2_rsp_pte``           in    64    0.65 ns  The entry read
``redirect_valid``       in    1     0.65 ns  Back-end redirect
``apb_psel``             in    1     4.0 ns   APB4, on ``pclk``
``apb_penable``          in    1     4.0 ns
``apb_pwrite``           in    1     4.0 ns
``apb_paddr``            in    12    4.0 ns   Byte address; bits 1:0 are ignored
``apb_pwdata``           in    32    4.0 ns
``apb_pstrb``            in    4     4.0 ns   Byte strobes of a write
``apb_pprot``            in    3     4.0 ns   Ignored
``apb_prdata``           out   32    4.0 ns
``apb_pready``           out   1     4.0 ns
``apb_pslverr``          out   1     4.0 ns
``scan_en``              in    1     static   Scan shift enable; 0 in ``func``, 1 in ``shift``
``test_mode``            in    1     static   Selects the raw resets; 0 in ``func``
``scan_in``              in    8     2.0 ns   Chains 0 to 6 on ``clk``, chain 7 on ``pclk``
``scan_out``             out   8     2.0 ns   Chain outputs; 0 in the RTL, connected by the flow
======================== ===== ===== ======== ===========================================================

Every input is driven by a ``BUFx4_ASAP7_75t_R`` cell, the clocks too, and every output drives 3 fF. The budgets of ``scan_in`` and ``scan_out`` apply in ``shift`` only.

Fetch addresses
---------------

The branch predictor presents up to two fetch addresses a cycle, slot 0 before slot 1. There is no back-pressure. A page number is address bits 47:12.

A slot gives at most one candidate page:

* a taken-branch crossing, if the slot's page differs from the page of the previous valid slot (slot 0 of the same cycle, or the last valid slot of an earlier cycle) and ``CTRL.TAKEN_EN`` is 1. The candidate is the slot's own page. With ``TAKEN_EN`` at 1, the first valid slot after reset always counts as a taken-branch crossing;
* otherwise a sequential crossing, if address bits 11:0 are at least ``LOOKAHEAD.THRESHOLD`` and ``CTRL.SEQ_EN`` is 1. The candidate is the next page (page number plus 1, modulo 2^36).

Candidates whose page is in the recent-page table are dropped, and so is slot 1's candidate if it equals slot 0's. Of the rest, the first in slot order is offered to the crossing queue, and a second one waits in a one-entry holding register, from which it is offered ahead of new candidates in the next cycle. A new candidate equal to the held page is dropped. Of up to three survivors in a cycle, the held page is offered, slot 0's is held and slot 1's is discarded. The filter sees the table as it stood at the start of the cycle. The queue takes the offered crossing in the same cycle. If the queue is full and not popped in that cycle, its oldest crossing is dropped to make room. A crossing that the queue takes enters the recent-page table, in the entry after the one written last, in turn over the 16 entries, even when another entry is empty. A page leaves the table again when its crossing is dropped from the queue, or when a redirect or an invalidate squashes walks before any walk of that page has ended since the page entered the table. The filter of the next cycle no longer sees a page that the queue dropped.

A redirect in cycle r drops every fetch slot presented up to and including cycle r, every candidate in the detector and the holding register, empties the queue and squashes every walk. Slots from cycle r+1 on are kept. Every valid slot, dropped or not, becomes the previous slot of the next one.

Walks and translations
----------------------

A free walk context takes the oldest crossing in the queue when ``CTRL.WALK_EN`` is 1 and no clear is in progress. Clearing ``WALK_EN`` stops new walks, and walks already started finish. At most one walk starts in a cycle.

``CTRL.WALK_LIMIT`` bounds the number of busy contexts, and with it the block's share of page-table reads and walk-cache lookups. A context is busy from the cycle after it takes a crossing until the cycle after its walk ends, and a squashed walk's context stays busy until its last lookup has returned. ``STATUS.WALKING`` is 1 while any context is busy. With ``WALK_LIMIT`` at 0 there is no limit, and a value equal to or above the number of contexts in ``STATUS`` limits nothing. With a value from 1 to one less than that number, a crossing is taken in cycle t only if the contexts busy in cycle t-1, plus one if a walk started in cycle t-1, number fewer than ``WALK_LIMIT``. That sum is never below the number of contexts busy in cycle t, so in every cycle the busy contexts number at most the limit, or at most those busy in the cycle before, whichever is more. The count is taken a cycle early to keep it off the start's own timing path, and a freed context therefore counts one cycle longer: a context that is busy in cycle t and free in cycle t+1 is counted for the last time in cycle t+1, and a crossing that waits only for the limit starts in cycle t+2. A new ``WALK_LIMIT`` applies from the same cycle as a ``WALK_EN`` written with it. Lowering the limit below the number of busy contexts ends no walk. Those walks finish, as they do when ``WALK_EN`` is cleared, and no walk starts until the count falls below the new limit.

Each walk translates one guest virtual page through two dimensions of 4-level tables with 64-bit entries, rooted at ``GCR3`` (a guest physical address) and ``NCR3`` (a host physical address). A level-L table is indexed by virtual or guest physical address bits ``12+9(L-1)+8 : 12+9(L-1)``. Every guest table address, and the final guest page, is a guest physical address that is translated through the host tables.

============ ======================================== ========================================
Field        Guest entry (x86-64 long mode)           Host entry (EPT)
============ ======================================== ========================================
present      bit 0 (P)                                bit 0 (R)
executable   bit 63 (NX) is 0                         bit 2 (X)
accessed     bit 5 (A)                                bit 8 (A)
user         bit 2 (U/S)                              not used
large page   bit 7 (PS) at levels 3 and 2             bit 7 at levels 3 and 2
frame        bits 51:12                               bits 51:12
============ ======================================== ========================================

A level-3 large page maps 1 GiB (frame bits 51:30 with address bits 29:12), a level-2 large page 2 MiB (frame bits 51:21 with address bits 20:12). Every translation is then kept as its 4 KiB page.

An entry fails, like one that is not present, if any of its reserved bits is set. The reserved bits are those of the x86-64 4-level and EPT formats with 52-bit physical addresses:

=================================== =========================== ========================
Entry                               Guest entry                 Host entry (EPT)
=================================== =========================== ========================
Level 4                             bit 7                       bits 7:3
Level 3 or 2, pointing to a table   none                        bits 6:3
Level 3 with bit 7 set (1 GiB)      bits 29:13 (bit 12 is PAT)  bits 29:12
Level 2 with bit 7 set (2 MiB)      bits 20:13 (bit 12 is PAT)  bits 20:12
=================================== =========================== ========================

A host entry that maps the page, at any level, also fails if its memory type (bits 5:3) is 2, 3 or 7, which EPT treats as a misconfiguration. Bit 7 is ignored at level 1 in both formats. An entry that fails ends the walk as faulted after its read. It is not cached, and the walk fills no prefetch-TLB entry.

A walk fills the prefetch TLB, with the host physical page and the AND of the U/S bits of every guest entry on the walk, only if all of these hold:

* every guest and host entry on the walk is present, executable and accessed, and has no reserved bit set;
* every guest physical address on the walk (``GCR3``, each guest table pointer and the final guest page) has bits 51:48 equal to 0. A host walk translates only bits 47:12, so a higher bit would otherwise alias;
* the walk was not squashed.

Any other walk ends with no prefetch fill and is left to the core's demand walker. It is counted as faulted. The walk caches and the nested TLB are invisible at the ports except through fewer L2 reads and shorter walks; they never change the outcome of a walk.

L2 page-table port
------------------

Requests use valid/ready. A request is issued once ``l2_req_valid`` is 1 for it, and from then on ``l2_req_addr`` and ``l2_req_id`` are held unchanged until the cycle in which ``l2_req_ready`` is 1. A request is never withdrawn, not even by a redirect or an invalidate. At most eight reads are outstanding, one per ID, and an ID is not reused until its response has been taken. The order of requests is free.

Responses may come in any order and may be held back by the L2. A response is taken in a cycle in which ``l2_rsp_valid`` and ``l2_rsp_ready`` are both 1. A response that is not taken may be changed or withdrawn. A read is outstanding from the cycle in which ``l2_req_ready`` takes it, so its response may come in that cycle. ``l2_rsp_ready`` comes from a flop and may be 0 for any number of cycles. ``l2_rsp_id`` must name an outstanding read. A response for a squashed walk still fills the walk caches and the nested TLB where its entry qualifies, but never the prefetch TLB.

iTLB probe
----------

A probe request in cycle t gets its response in cycle t+2: ``itlb_rsp_valid`` is 1 in exactly those cycles. The probe sees the prefetch TLB as it stood at the start of cycle t+1, so a fill written in cycle t+1 is seen by a probe from cycle t+1 on, not by one from cycle t. On a hit, ``itlb_rsp_ppn`` and ``itlb_rsp_user`` give the entry. In every other cycle, and on a miss, ``itlb_rsp_hit``, ``itlb_rsp_ppn`` and ``itlb_rsp_user`` are 0.

The prefetch TLB holds 16 translations, each page at most once: a fill of a page that is present overwrites that entry, and any other fill takes the entries in turn (FIFO). A redirect leaves it as it is.

Instruction-fill bus
--------------------

``fill_out_valid`` and ``fill_out_data`` repeat ``fill_in_valid`` and ``fill_in_data`` exactly two cycles later. In a cycle in which ``fill_out_valid`` is 0, ``fill_out_data`` holds the last payload that was valid. ``fill_out_valid`` is defined two cycles after ``fill_in_valid`` is.

Registers
---------

The registers are 32 bits wide, in the ``clk`` domain, and reached over APB4 in the ``pclk`` domain. A transfer takes several ``pclk`` cycles, because each access crosses to the ``clk`` domain and back. A new transfer may start with its setup phase right after the completing edge, with ``apb_psel`` held high, and is then accepted like any other. The slave starts a transfer from ``apb_psel`` in its setup phase and does not read ``apb_penable``. Writes use the byte strobes. Reading or writing an address that is not listed ends with ``apb_pslverr`` = 1 and no effect. ``apb_prdata`` is 0 except in the cycle that completes a read.

======== ================== ====== ============ ===============================================
Offset   Name               Access Reset        Fields
======== ================== ====== ============ ===============================================
0x000    ``CTRL``           RW     0x00000000   0 ``WALK_EN``, 1 ``TAKEN_EN``, 2 ``SEQ_EN``, 6:4 ``WALK_LIMIT``; other bits read 0
0x004    ``LOOKAHEAD``      RW     0x00000C00   11:0 ``THRESHOLD``, the page offset from which a slot gives a sequential crossing
0x008    ``GCR3_LO``        RW     0x00000000   31:12 guest root bits 31:12; bits 11:0 read 0
0x00C    ``GCR3_HI``        RW     0x00000000   19:0 guest root bits 51:32
0x010    ``NCR3_LO``        RW     0x00000000   31:12 host root bits 31:12; bits 11:0 read 0
0x014    ``NCR3_HI``        RW     0x00000000   19:0 host root bits 51:32
0x018    ``INVALIDATE``     W      --           Writing bit 0 as 1 invalidates every translation (below); reads 0
0x01C    ``STATUS``         R      --           0 ``CLEARING``, 1 ``WALKING``, 7:4 number of walk contexts
0x020    ``COUNT_CLEAR``    W      --           Writing bit 0 as 1 clears every counter; reads 0
0x040    ``CROSS_OFFERED``  R      0            Cycles in which a crossing was offered to the queue
0x044    ``CROSS_TAKEN``    R      0            Cycles in which the queue took a crossing
0x048    ``CROSS_DROPPED``  R      0            Crossings dropped from a full queue
0x04C    ``LOOKUP_WAITING`` R      0            Cycles in which a walk-cache lookup waited and no fill write held the slot
0x050    ``LOOKUP_ISSUED``  R      0            Walk-cache lookups issued
0x054    ``WALKS_STARTED``  R      0            Walks started
0x058    ``WALKS_FILLED``   R      0            Walks that filled the prefetch TLB
0x05C    ``WALKS_FAULTED``  R      0            Walks that ended with no fill, not squashed
0x060    ``WALKS_SQUASHED`` R      0            Walks squashed by a redirect or an invalidate
0x064    ``L2_READS``       R      0            L2 requests taken by the L2
0x068    ``ITLB_PROBES``    R      0            Probe requests
0x06C    ``ITLB_HITS``      R      0            Probe responses that hit
======== ================== ====== ============ ===============================================

``STATUS.CLEARING`` is 1 while the valid bits are being cleared after a reset or an invalidate. ``STATUS.WALKING`` is 1 while any walk context is busy. Counters are 32 bits and wrap. An offer that a redirect or an invalidate drops is counted in neither ``CROSS_OFFERED`` nor ``CROSS_TAKEN``. Events pass through one flop before they are counted, so a counter and ``STATUS`` lag their event by one ``clk`` cycle. A ``COUNT_CLEAR`` wins over an event in the same cycle. Writes to read-only registers are ignored and end without an error. A write of ``INVALIDATE`` with bit 0 clear completes at once and does nothing. For about three ``pclk`` cycles after the ``clk`` domain leaves reset, transfers still end with ``apb_pslverr``, while its reset state crosses to ``pclk``.

The throughput figures of the sustained workload are ratios of these counters, in parts per thousand:

* ``crossing_rate_permille`` = 1000 x ``CROSS_TAKEN`` / ``CROSS_OFFERED``, required 1000;
* ``lookup_rate_permille`` = 1000 x ``LOOKUP_ISSUED`` / ``LOOKUP_WAITING``, required 1000.

Invalidate
----------

Write ``INVALIDATE`` with bit 0 set after changing any page table, guest or host. When the write reaches the ``clk`` domain, the block at once empties the prefetch TLB and stops filling it, squashes every walk and empties the front end as a redirect does (detector, holding and offer registers, queue, and the pending pages of the recent-page table), and marks as not to be written every walk-cache and nested-TLB fill that is not yet written. It then waits until no lookup is left in the pipeline, clears every set of the three caches (256 cycles), and empties the recent-page table. Only then does ``apb_pready`` complete the write, so a probe issued after the write has completed never returns a translation from before it. The write takes about 36 ``pclk`` cycles. Reads that are outstanding at the L2 stay so, and their responses fill nothing.

Where requests meet
-------------------

=========================================================== ======================================================================
Case                                                        Outcome
=========================================================== ======================================================================
A probe and a fill of the same page in one cycle            The probe sees the prefetch TLB without the fill, and misses unless the page was already held.
A walk-cache lookup and a fill of the same set              Both proceed. The lookup reads the row as it stood at its read slot and may miss; it never waits for the fill.
Two fills of the same set                                   The second reads the set only after the first has written it.
Two candidates of the same page in one cycle                One is offered; the other is dropped.
Two walks of the same page                                  Not possible while the page is in the recent-page table. A second fill of a page overwrites its entry.
A redirect and a walk's completion                          A redirect in cycle t squashes every walk that has not written the prefetch TLB by the end of cycle t.
A redirect and an L2 request waiting for ``l2_req_ready``   The request stays on the port unchanged until taken; its response fills the caches only.
An invalidate and a fill of a walk cache or nested TLB      A fill not yet written when the invalidate reaches the ``clk`` domain is never written.
A response for a squashed walk                              Fills the walk caches and nested TLB where its entry qualifies, never the prefetch TLB.
A redirect during a clear                                   The clear goes on; the redirect empties the queue as usual.
An APB transfer while the ``clk`` domain is in reset        Ends with ``apb_pslverr`` = 1, ``apb_prdata`` = 0 and no effect, unless the ``clk`` side made its access before it entered reset. That transfer may complete normally within three ``pclk`` periods, and a write is undone by the reset.
Two walks completing in one cycle                           The prefetch TLB takes one fill a cycle; the order between contexts is free.
Requests on the L2 port from several walks                  The order is free.
``WALK_LIMIT`` lowered with more walks in flight            Every walk in flight finishes. No walk starts until fewer contexts than the new limit are busy.
``WALK_LIMIT`` raised while crossings wait                  A crossing may start in the first cycle in which the new limit applies.
A redirect with ``WALK_LIMIT`` contexts busy                Squashed walks count as busy until their contexts are freed. The queue is emptied, and later crossings start only below the limit.
An invalidate with ``WALK_LIMIT`` contexts busy             As a redirect. No walk starts while the clear runs, and the limit applies again after it.
A ``COUNT_CLEAR`` with a walk limit set                     Only the counters are cleared. The limit and the walks are unchanged.
=========================================================== ======================================================================

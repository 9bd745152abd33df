Run 009: where release 1.0.2's power goes
=========================================

This record splits the power of release 1.0.2 by group and by unit, and measures how often each enabled register bank is enabled in the workload. It decided which banks release 1.1 gates. Nothing was rebuilt: both reports read what release 1.0.2's sign-off run (run 008) and its RTL already had.

Commands
--------

The power split reads the sign-off run's per-instance power (``power/instances.tsv``, the power check on the workload run ``test=workload``, mode ``func``, TT corner, extracted parasitics) and the final database for connectivity. It was run on the clean release build of 551ec6b::

    make power-split POWER_SIGNOFF=<release build>/build/signoff/full POWER_DB=<release build>/build/flow/final.odb

The enable activity comes from the testbench's workload run on release 1.0.2's RTL (1b115ce), with ``sim/enable_probe.sv`` bound into the RTL modules and nothing else changed. It is an RTL simulation of the run whose gate-level activity the power check reads, not that gate-level simulation itself::

    make enable-activity        # build/power/enable_probe/obj/bench +test=workload +period_ns=1.176

Its bank probes name release 1.0.2's registers, so on later RTL only ``make enable-activity ENABLE_GATES_ONLY=1`` builds, which reports every clock gate. To repeat this table, check out 1b115ce and copy in ``sim/enable_probe.sv``, ``scripts/enable_activity.py`` and ``flow/power.mk`` with its include line. The workload ran 62,066 ``clk`` cycles and 7,300 ``pclk`` cycles out of reset, and its summary line equals the sign-off run's.

By group
--------

========================== ======= =========
Group                      Cells   Power, mW
========================== ======= =========
Clock tree (8 gates)       750     4.35
Registers                  8,569   7.29
Combinational logic        123,056 3.55
Macros, Liberty            7       16.93
Macros, fixed per instance         17.00
Total                              49.12
========================== ======= =========

The cell count includes 85,493 fill, tap and decap cells, which draw nothing here. Each group equals the power check's own clock, sequential, combinational and macro figures. Logic and clock tree together draw 15.19 mW, so the target of release 1.1 is 12.15 mW or less.

By unit
-------

A cell belongs to the unit of its instance-name prefix. Cells that synthesis or repair named without one go to the unit of the registers that their output reaches first (3.45 mW), or are split evenly where that depth holds several units (0.10 mW). Clock buffers are split over the clock pins below them (4.35 mW).

============================== ======== ========= ======== ========== ===============
Unit                           Clock mW Registers Logic mW Registers  Per register, uW
                                        mW                 (count)
============================== ======== ========= ======== ========== ===============
``u_fill_pipeline``            0.464    1.241     1.629    1,106      1.12
``u_prefetch_tlb``             0.840    1.368     0.446    1,331      1.03
``u_walk_pipeline`` contexts   0.628    0.978     0.395    978        1.00
``u_walk_pipeline`` own        0.509    0.801     0.333    800        1.00
``u_recent_pages``             0.441    0.703     0.305    686        1.03
``u_walk_pipeline.u_l2_port``  0.342    0.589     0.136    532        1.11
``u_registers``                0.335    0.567     0.008    619        0.92
``u_crossing_detector``        0.129    0.261     0.081    209        1.25
``u_crossing_queue``           0.090    0.149     0.011    148        1.01
Walk caches and nested TLB     0.573    0.631     0.204    2,155      0.29
============================== ======== ========= ======== ========== ===============

A free-running register draws about 1.0 uW here, nearly all of it in its clock pin, whatever its data does. The registers behind the eight gates of release 1.0 draw 0.02 to 0.12 uW each, and each of those ``ICGx1`` gates 0.3 to 0.5 uW (1.5 uW for the two fill-bus gates, which are enabled in 60% of cycles).

Enable activity
---------------

Fraction of cycles in which each copy's enable is active, and in which its value changes:

================================================ ====== ===== ======== ========
Bank                                             Copies Bits  Enabled  Changes
================================================ ====== ===== ======== ========
Prefetch-TLB entries                             16     77    0.17%    0.17%
Recent-page entries                              16     36    0.28%    0.28%
Fill-queue entries                               8      81    0.26%    0.26%
L2 outstanding-read entries                      8      43    0.73%    0.73%
L2 staging register                              1      52    5.9%     5.8%
L2 request port registers                        1      55    5.9%     5.8%
Finished-walk registers                          1      113   3.6%     3.6%
Walk-context registers, state not ``IDLE``       6      163   59%      4.0%
Crossing-queue entries                           4      36    4.2%     2.6%
Event counters                                   12     32    4.7%     4.7%
``threshold``, ``gcr3``, ``ncr3``                5      12-20 0.04%    0.04%
APB hold registers (``pclk``)                    1      47    4.3%     4.2%
Response registers                               1      33    0.5%     0.5%
Crossing detector ``last_vpn_q``                 1      36    92%      4.4%
Recent-page ``offer_vpn_q``, ``hold_vpn_q``      1      72    100%     30%
Fill-bus stages (gated)                          2      552   60%      60%
================================================ ====== ===== ======== ========

The counters range from 0.04% to 15% (the lookup counters). The walk contexts are busy in 42 to 74% of cycles each, but any of their values changes in only 2.8 to 5.2%, so they were split by the cycle that loads each group of registers rather than gated on being busy.

Decision
--------

Every bank of 12 bits or more whose enable is active in under 16% of cycles is gated in release 1.1: 4,625 register bits of the RTL (4,565 registers in release 1.1's netlist, where synthesis merges equal ones), which drew about 4.6 mW here, nearly all of it in their clock pins, before their share of the tree. Not gated: the crossing detector's ``last_vpn_q`` (enabled in 92% of cycles), the recent-page offer and hold registers (no enable in the RTL), the L2 request port registers (port registers, whose skew is held to the port budget), and banks under 12 bits. The list and the reasons are in the specification's Clock gating section.

First synthesis: setting WALK_CONTEXTS
======================================

The plan sets ``WALK_CONTEXTS`` at the first synthesis, within 3 to 6, to bring the cell count nearest the requirements' estimate of 50,000. The full RTL at commit d561981 was synthesized by ORFS with the flow's settings (flow/config.mk: ``CORNER = WC``, LVT, RVT and SLVT, empty adder map, ``-noabc``, the set-up script's don't-use list), once with each value of the parameter.

Yosys's statistics (synth_stat.txt of each run, seven macros included):

=================== ========= =================
``WALK_CONTEXTS``   Cells     Chip area (um2)
=================== ========= =================
4                   39,329    15,672
5                   40,752    15,856
6                   42,097    16,027
=================== ========= =================

Each context costs about 1,350 cells. Six contexts come nearest 50,000, so the parameter is 6 from here on. The 4-context netlist held 8,231 flops and 5,474 um2 of standard cells, 18.8% of them SLVT (build/flow/reports/synth.txt).

The remaining distance to the estimate (about 8,000 cells) is not closed by adding logic. Scan replacement, clock-tree buffers and timing repair will add to the count at placement, which is recorded in the placement run.

Not checked in this run: timing. The netlist was only counted.

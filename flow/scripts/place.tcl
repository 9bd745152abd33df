# Placement

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] clock_gates.tcl]
source [file join [file dirname [info script]] spares.tcl]
load_stage 7_global
read_constraints func

# The channels' density caps served global placement only: the detailed
# placer treats any blockage as full
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}

# Add the spare fabric on the globally placed design. Spare flops stay out
# of the scan chains, so that a metal-only change never alters a chain.
note "spares"
place_spare_fabric $itp_reports/spares.txt

# Split each clock gate into copies that drive no more registers than the
# tree builder's leaf cluster, within a span, before the chains are stitched
# by gate
note "clock gates"
split_clock_gates $tech(gate_registers) $tech(gate_span) $tech(gate_cell) $itp_reports/clock_gates.txt

# Stitch the chains gate group by gate group, then every endpoint must be
# constrained
note "scan stitching"
stitch_scan_chains $itp_reports/scan_chains.txt
require_constrained

# Put a buffer on every port that meets logic, so that the legalizer and the
# router see them from here on. buffer_ports leaves out the clocks and the
# test controls under case analysis; the ECO stage buffers what is left.
# With 700 port buffers added in the ECO instead, the incremental route
# stopped on pins without an access point (DRT-1231).
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

# Repair slew, capacitance and fanout, then setup with the stage margin
note "repair"
estimate_parasitics -placement

# Free the test controls while repairing slew and load: under case analysis
# their nets look constant, and scan_en alone drives every scan flop. A
# fanout cap on them gives a tree rather than a chain of buffers. Restore
# the functional values for timing repair.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set_max_fanout 32 [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
report_worst_slack -max
# Legalization takes about 10 ps from the repaired slack, so repair to 20 ps
# over the stage's margin
repair_timing -setup -setup_margin [expr {$tech(setup_margin,place) + 20}]

# Legalize
note "detailed placement"
detailed_placement
optimize_mirroring
check_placement -verbose

# Every cell's supply pins must be on the grid's nets
global_connect
set floating {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend floating [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
if {[llength $floating]} {
  error "supply pins without a net: [lrange $floating 0 9]"
}
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $itp_reports/place_grid_$net.rpt
}

# Hold the SLVT share to the cap
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  incr cells
  if {[string match *_SL [$master getName]]} { incr slvt }
}
set slvt_pct [expr {100.0 * $slvt / $cells}]
puts [format "place: %d cells, SLVT %.1f%% (cap %d%%)" $cells $slvt_pct $tech(slvt_cap_pct)]
if {$slvt_pct > $tech(slvt_cap_pct)} {
  error [format "SLVT share %.1f%% is over the cap of %d%%" $slvt_pct $tech(slvt_cap_pct)]
}

save_stage place
write_def $itp_flow/place.def

# Floorplan

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] spares.tcl]
read_physical_libraries
read_libraries
read_verilog $itp_flow/synth.v
link_design itp
set_dont_use $tech(dont_use)

# The outline is release 1.3.1's, so that the block drops into the same
# slot of the core floorplan: a core of 211.302 x 140.670 um, 1.5 wide to 1
# high in whole rows and sites, which release 1.3 sized at 53% utilization
# of its synthesized cells, macros and spare fabric. The floorplan report
# gives the utilization that this netlist reaches in it, and the stage check
# holds it to 53% plus or minus 1. The die edge sits 2.16 um outside the
# core, a multiple of both the row height and the M4 pitch, so that rows
# and macro pins share one grid from the core's corner.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set block_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set block_area [expr {$block_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set core_width 211.302
set core_height 140.670
# The fabric's full clusters follow the core's cell-row area
set spare_area [spare_reserve [expr {$core_width * $core_height - $block_area}]]
set margin 2.16
initialize_floorplan -site $tech(site) \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
source $tech(make_tracks)

# Report the outline
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * ($cell_area + $spare_area + $macro_area) / ($core_width * $core_height)}]
set report [open $itp_reports/floorplan.txt w]
foreach line [list \
  [format "die_um %.3f %.3f" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]] \
  [format "core_um %.3f %.3f" $core_width $core_height] \
  [format "aspect %.3f" [expr {$core_width / $core_height}]] \
  [format "cell_area_um2 %.1f" $cell_area] \
  [format "spare_area_um2 %.1f" $spare_area] \
  [format "macro_area_um2 %.1f" $macro_area] \
  [format "utilization_pct %.2f" $utilization]] {
  puts "floorplan: $line"
  puts $report $line
}
close $report

save_stage 1_floorplan

# Tap cells

source [file join [file dirname [info script]] common.tcl]
load_stage 3_pins

# Cut the rows 2.16 um back from every macro, the cut-back that sized the
# channels, and drop any row left shorter than 14 um, which would get no tap
tapcell -distance 25 -tapcell_master $tech(tap_cell) -endcap_master $tech(tap_cell) \
  -halo_width_x 2.16 -halo_width_y 2.16 -row_min_width 14
global_connect

# Report rows and taps
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set taps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} { incr taps }
}
set shortest 1e9
foreach row [$block getRows] {
  set shortest [expr {min($shortest, [[$row getBBox] dx] / double($dbu))}]
}
puts [format "taps: %d tap cells, %d rows, shortest row %.2f um" $taps [llength [$block getRows]] $shortest]

save_stage 4_taps

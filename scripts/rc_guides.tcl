# Global-route wire length per net and layer, and the macro outlines

set db_file $::env(ITP_DB)
set out_file $::env(ITP_OUT)
read_db $db_file
set block [ord::get_db_block]
set units [$block getDefUnits]

# Step of the global-route grid, from its first two lines
set grid [[$block getGCellGrid] getGridX]
if {[llength $grid] < 2} {
  error "rc_guides: $db_file has no global-route grid"
}
set step [expr {[lindex $grid 1] - [lindex $grid 0]}]

set out [open $out_file w]
puts $out "# Written by scripts/rc_guides.tcl from [file tail $db_file]"
puts $out "units $units"
puts $out "gcell $step"

# Record each macro outline
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  puts $out "macro [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# Sum the guides of each net: a guide over n cells carries n - 1 steps of wire
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set guides [$net getGuides]
  if {![llength $guides]} continue
  incr routed
  array unset length
  foreach guide $guides {
    set box [$guide getBox]
    set span [expr {max([$box dx], [$box dy]) - $step}]
    if {$span <= 0} continue
    set layer [[$guide getLayer] getName]
    if {![info exists length($layer)]} { set length($layer) 0 }
    incr length($layer) $span
  }
  set fields {}
  foreach layer [lsort [array names length]] {
    lappend fields $layer $length($layer)
  }
  puts $out "net [$net getName] $fields"
}
puts $out "end $routed"
close $out
puts "rc_guides: $routed nets with guides written to $out_file"

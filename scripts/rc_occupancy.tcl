# Track occupancy along each net's global route

set db_file $::env(ITP_DB)
set out_file $::env(ITP_OUT)
read_db $db_file
set block [ord::get_db_block]
set grid [[$block getGCellGrid] getGridX]
set step [expr {[lindex $grid 1] - [lindex $grid 0]}]

# Count the nets whose wires cross each routing cell of each layer
proc cells {box step} {
  set found {}
  for {set x [expr {[$box xMin] / $step}]} {$x < [$box xMax] / $step} {incr x} {
    for {set y [expr {[$box yMin] / $step}]} {$y < [$box yMax] / $step} {incr y} {
      lappend found $x,$y
    }
  }
  return $found
}
set nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    if {max([$box dx], [$box dy]) <= $step} continue
    lappend guides [[$guide getLayer] getName] [cells $box $step] [expr {max([$box dx], [$box dy]) - $step}]
  }
  if {![llength $guides]} continue
  lappend nets [$net getName] $guides
  foreach {layer places span} $guides {
    foreach place $places {
      if {[info exists count($layer,$place)]} { incr count($layer,$place) } else { set count($layer,$place) 1 }
    }
  }
}

# Write each net's length and mean neighbour count per layer
set out [open $out_file w]
puts $out "# Written by scripts/rc_occupancy.tcl from [file tail $db_file]"
puts $out "gcell $step"
set written 0
foreach {name guides} $nets {
  array unset length
  array unset weighted
  foreach {layer places span} $guides {
    set total 0
    foreach place $places { incr total [expr {$count($layer,$place) - 1}] }
    set mean [expr {double($total) / [llength $places]}]
    if {![info exists length($layer)]} { set length($layer) 0; set weighted($layer) 0.0 }
    incr length($layer) $span
    set weighted($layer) [expr {$weighted($layer) + $span * $mean}]
  }
  set fields {}
  foreach layer [lsort [array names length]] {
    if {$length($layer) == 0} continue
    lappend fields $layer $length($layer) [format %.3f [expr {$weighted($layer) / $length($layer)}]]
  }
  puts $out "net $name $fields"
  incr written
}
puts $out "end $written"
close $out
puts "rc_occupancy: $written nets written to $out_file"

# Pin placement

source [file join [file dirname [info script]] common.tcl]
load_stage 2_macros

set block [ord::get_db_block]
set tech_db [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# The macro field's west edge splits the north and south edges
set field_x0 [$core xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set field_x0 [expr {min($field_x0, [[$inst getBBox] xMin])}]
  }
}

# Sort ports by prefix, then by bus and bit, so a bus keeps its order
proc ports_matching {patterns} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        if {![regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
          lassign [list $name 0] bus bit
        }
        lappend found [list $bus $bit $name]
        break
      }
    }
  }
  set order {}
  foreach pattern $patterns {
    foreach entry [lsort -index 1 -integer [lsort -index 0 $found]] {
      if {[string match $pattern [lindex $entry 2]] && [lindex $entry 2] ni $order} {
        lappend order [lindex $entry 2]
      }
    }
  }
  return $order
}

# Spread the named ports evenly over a span of one edge, each on a track of
# its layer; layers alternate along the span
proc spread {names edge from to layers} {
  global block tech_db dbu die
  set count [llength $names]
  if {!$count} return
  set pitch [expr {($to - $from) / double($count)}]
  set index 0
  foreach name $names {
    set layer [$tech_db findLayer [lindex $layers [expr {$index % [llength $layers]}]]]
    set grid [$block findTrackGrid $layer]
    set width [$layer getWidth]
    set length [expr {max(2 * $width, int(ceil([$layer getArea] * $dbu * $dbu / $width)))}]
    set along [expr {round($from + ($index + 0.5) * $pitch)}]
    if {$edge in {north south}} {
      lassign [$grid getGridPatternX 0] origin tracks step
      set along [expr {$origin + $step * round(($along - $origin) / double($step))}]
      set y [expr {$edge eq "north" ? [$die yMax] : [$die yMin]}]
      set location [list [expr {$along / double($dbu)}] [expr {$y / double($dbu)}]]
      set size [list [expr {$width / double($dbu)}] [expr {$length / double($dbu)}]]
    } else {
      lassign [$grid getGridPatternY 0] origin tracks step
      set along [expr {$origin + $step * round(($along - $origin) / double($step))}]
      set location [list [expr {[$die xMin] / double($dbu)}] [expr {$along / double($dbu)}]]
      set size [list [expr {$length / double($dbu)}] [expr {$width / double($dbu)}]]
    }
    place_pin -pin_name $name -layer [$layer getName] -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

# North edge: fetch and probe ports over the west part, fill outputs over
# the macro field
set north_west [ports_matching {fetch_valid* fetch_addr0* fetch_addr1* itlb_req_* itlb_rsp_*}]
set fill_out [ports_matching {fill_out_valid fill_out_data*}]
spread $north_west north [$core xMin] $field_x0 {M5}
spread $fill_out north $field_x0 [$core xMax] {M5 M7}

# South edge: L2 ports over the west part, fill inputs under the fill outputs
set south_west [ports_matching {l2_req_* l2_rsp_*}]
set fill_in [ports_matching {fill_in_valid fill_in_data*}]
spread $south_west south [$core xMin] $field_x0 {M5}
spread $fill_in south $field_x0 [$core xMax] {M5 M7}

# West edge, north to south: redirect, scan inputs, clocks and resets,
# APB, scan outputs
set west [ports_matching {scan_out* apb_p* presetn pclk clk rst_n test_mode scan_en scan_in* redirect_*}]
spread $west west [$core yMin] [$core yMax] {M4}

# Every port must now have a pin
set missing {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing]} {
  error "ports without a pin: [lrange $missing 0 9]"
}
puts "pins: [llength $north_west] + [llength $fill_out] north, [llength $south_west] + [llength $fill_in] south, [llength $west] west"

save_stage 3_pins

# Spare fabric check

set root [file normalize [file join [file dirname [info script]] ..]]
set ::env(ITP_SETUP) [expr {[info exists ::env(ITP_SETUP)] ? $::env(ITP_SETUP) : "$root/build/setup"}]
set ::env(ITP_FLOW) [expr {[info exists ::env(ITP_FLOW)] ? $::env(ITP_FLOW) : "$root/build/flow"}]
set ::env(ITP_THREADS) [expr {[info exists ::env(ITP_THREADS)] ? $::env(ITP_THREADS) : 4}]
source $root/flow/scripts/common.tcl

set passed 0
set failed 0
proc judge {condition text} {
  global passed failed
  if {[uplevel 1 [list expr $condition]]} {
    incr passed
    puts "check_spares: pass $text"
  } else {
    incr failed
    puts "check_spares: FAIL $text"
  }
}
proc give_up {text} {
  puts "check_spares: FAIL $text"
  exit 1
}

# The specification's reach: a register within 1.5 pitches of a spare flop,
# every cell within 1.5 pitches of a full cluster, both along the routing
set reach_pitches 1.5

set design [expr {[info exists ::env(ITP_DB)] ? $::env(ITP_DB) : "$::env(ITP_FLOW)/place.odb"}]
if {![file exists $design]} { give_up "no placed design at $design" }
puts "check_spares: reading $design"
read_db $design
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {$reach_pitches * $tech(spare_pitch)}]

# Clusters by name
set clusters [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(spare_[fl]\d+)_} [$inst getName] -> prefix]} continue
  dict lappend clusters $prefix $inst
}
if {![dict size $clusters]} { give_up "no spare cells in $design" }

proc census {cells} {
  set counts [dict create]
  foreach inst $cells {
    dict incr counts [[$inst getMaster] getName]
  }
  return $counts
}
proc expected {cells} {
  set counts [dict create]
  foreach {name count} $cells {
    dict incr counts $name $count
  }
  return $counts
}
proc same_counts {a b} {
  if {[dict size $a] != [dict size $b]} { return 0 }
  dict for {key value} $a {
    if {![dict exists $b $key] || [dict get $b $key] != $value} { return 0 }
  }
  return 1
}
proc centre {cells} {
  set x 0.0
  set y 0.0
  foreach inst $cells {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  return [list [expr {$x / [llength $cells] / $::dbu}] [expr {$y / [llength $cells] / $::dbu}]]
}

# Each cluster holds its kind's cells
set full {}
set logic {}
set wrong {}
set spread 0.0
dict for {prefix cells} $clusters {
  set kind [string index $prefix 6]
  set want [expected $tech([expr {$kind eq "f" ? "spare_full" : "spare_logic"}])]
  if {![same_counts [census $cells] $want]} {
    lappend wrong $prefix
  }
  lassign [centre $cells] x y
  foreach inst $cells {
    lassign [centre [list $inst]] cx cy
    set spread [expr {max($spread, abs($cx - $x) + abs($cy - $y))}]
  }
  if {$kind eq "f"} {
    lappend full [list $prefix $x $y]
  } else {
    lappend logic [list $prefix $x $y]
  }
}
judge {[llength $wrong] == 0} "every cluster holds its kind's cells ([llength $full] full, [llength $logic] logic[expr {[llength $wrong] ? ", wrong: [lrange $wrong 0 4]" : ""}])"
judge {$spread <= $tech(spare_pitch) / 2.0} [format "cluster cells lie within %.1f um of their centre (half a pitch)" $spread]

# Ties, open outputs, dont_touch and the spare clock gates
set untied {}
set driven {}
set loose {}
set clocked {}
foreach prefix [dict keys $clusters] {
  foreach inst [dict get $clusters $prefix] {
    set master [[$inst getMaster] getName]
    set sequential [regexp {^(SDF|ICG)} $master]
    if {!$sequential && ![$inst isDoNotTouch]} { lappend loose [$inst getName] }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {[$iterm isOutputSignal]} {
        if {[string match TIE* $master] || $sequential} continue
        if {$net ne "NULL"} { lappend driven [$inst getName]/$pin }
        continue
      }
      if {$pin eq "CLK" && [string match SDF* $master]} {
        set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
        if {$driver eq "NULL" || ![string match ${prefix}_icg* [[$driver getInst] getName]]} {
          lappend clocked [$inst getName]
        }
        continue
      }
      set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
      if {$driver eq "NULL" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]
          || ![string match ${prefix}_* [[$driver getInst] getName]]} {
        lappend untied [$inst getName]/$pin
      }
    }
  }
}
judge {[llength $untied] == 0} "every spare input is tied low in its cluster ([llength $untied] not[expr {[llength $untied] ? ": [lrange $untied 0 4]" : ""}])"
judge {[llength $driven] == 0} "spare gate outputs are open ([llength $driven] connected[expr {[llength $driven] ? ": [lrange $driven 0 4]" : ""}])"
judge {[llength $loose] == 0} "spare gates and ties are dont_touch ([llength $loose] not[expr {[llength $loose] ? ": [lrange $loose 0 4]" : ""}])"
judge {[llength $clocked] == 0} "spare flops hang on their cluster's gate, whose pins are tied low ([llength $clocked] not[expr {[llength $clocked] ? ": [lrange $clocked 0 4]" : ""}])"

# Nearest cluster of a kind, along the routing
proc nearest {x y sites} {
  set best ""
  set best_name ""
  foreach site $sites {
    lassign $site name sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set best_name $name
    }
  }
  return [list $best $best_name]
}

# Farthest register from a spare flop, farthest cell from a full cluster
set register_worst 0.0
set register_name ""
set cell_worst 0.0
set cell_name ""
set registers 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match spare_* [$inst getName]]} continue
  if {[$master getType] ne "CORE"} continue
  lassign [centre [list $inst]] x y
  incr cells
  lassign [nearest $x $y $full] distance
  if {$distance > $cell_worst} {
    set cell_worst $distance
    set cell_name [$inst getName]
  }
  if {[$master isSequential] && ![string match ICG* [$master getName]]} {
    incr registers
    if {$distance > $register_worst} {
      set register_worst $distance
      set register_name [$inst getName]
    }
  }
}
if {!$registers || !$cells} { give_up "no registers or cells outside the fabric" }
judge {$register_worst <= $reach} [format "farthest register from a spare flop %.1f um at %s (%d registers, reach %.2f um)" \
  $register_worst $register_name $registers $reach]
judge {$cell_worst <= $reach} [format "farthest cell from a full cluster %.1f um at %s (%d cells, reach %.2f um)" \
  $cell_worst $cell_name $cells $reach]

puts "check_spares: $passed passed, $failed failed"
if {$failed} { exit 1 }

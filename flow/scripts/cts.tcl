# Clock tree

source [file join [file dirname [info script]] late.tcl]
source [file join [file dirname [info script]] clock_gates.tcl]
set scenes {slow fast}
load_stage place $scenes
read_timing func

# Take the macros' clock pins off the clock before the tree is built. The
# tree builder would give them a tree of their own, clocked well apart from
# the registers that drive them.
set block [ord::get_db_block]
set macro_clock_net ""
foreach inst [macro_insts] {
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if {$macro_clock_net eq ""} {
    set macro_clock_net [$net getName]
  } elseif {[$net getName] ne $macro_clock_net} {
    error "macro clock pins on two nets: $macro_clock_net and [$net getName]"
  }
  $iterm disconnect
}

# Build the trees. Branch points may fall on the macros, and the few
# buffers there are legalized at once: that balanced the tree far better
# than routing its trunks around the macros. Only the clock ports' nets get
# a tree. Each clock gate drives its 16 registers or fewer straight (place
# stage), and the tree builder clocks the gates as sinks with their
# registers' insertion delay, in clusters of up to 16 within 20 um, where its
# default of 4 within 168 um joined gates far apart on one buffer.
note "clock tree synthesis"
set_propagated_clock [all_clocks]
lassign $tech(gate_cluster) gate_cluster_size gate_cluster_diameter
clock_tree_synthesis -root_buf [lindex $tech(cts_buffers) end] -buf_list [lrange $tech(cts_buffers) 0 end-1] \
  -clk_nets {clk pclk} -sink_clustering_enable -sink_clustering_max_diameter 15 -sink_clustering_size 16 \
  -macro_clustering_size $gate_cluster_size -macro_clustering_max_diameter $gate_cluster_diameter \
  -repair_clock_nets -apply_ndr none -no_obstruction_aware
detailed_placement

# Nets of the ungated tree below a root: leaves drive registers alone,
# branches drive buffers
proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] && ![string match ICG* [$master getName]]}]
}

proc tree_nets {root_name} {
  set leaves {}
  set branches {}
  set queue [list [[ord::get_db_block] findNet $root_name]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set buffers 0
    set registers 0
    set others 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {![$master isBlock] && [string match BUF* [$master getName]]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend queue $out
        }
        incr buffers
      } elseif {[is_register $inst]} {
        incr registers
      } else {
        incr others
      }
    }
    if {$buffers} {
      lappend branches $net
    } elseif {$registers >= 4 && !$others} {
      lappend leaves $net
    }
  }
  return [list $leaves $branches]
}

proc driver_distance {net x y} {
  set box [[[$net getFirstOutput] getInst] getBBox]
  return [expr {(abs([$box xMin] - $x) + abs([$box yMin] - $y)) / 1000.0}]
}

# Move each register that the tree builder hung on a branch net to the
# nearest leaf net. Such a register skips the leaf level: one flop left
# 96 um from its branch buffer broke the clock-pin slew limit, and three
# within 20 um of theirs ran 36 ps ahead of the registers' mean at the fast
# corner, which set the skew.
lassign [tree_nets $macro_clock_net] leaves branches
set moved 0
foreach net $branches {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getIoType] ne "INPUT" || ![is_register $inst]} continue
    lassign [$inst getLocation] x y
    set nearest ""
    foreach leaf $leaves {
      set distance [driver_distance $leaf $x $y]
      if {$nearest eq "" || $distance < $best} {
        set nearest $leaf
        set best $distance
      }
    }
    $iterm disconnect
    $iterm connect $nearest
    puts [format "cts: %s moved from %s to %s, %.1f um from its buffer" \
      [$inst getName] [$net getName] [$nearest getName] $best]
    incr moved
  }
}
puts "cts: $moved registers moved to a leaf net"
estimate_parasitics -placement

# Balance the outlying gates at the fast corner, where hold binds
note "gate balance"
lassign $tech(gate_balance) gate_radius gate_tolerance
balance_outlying_gates clk $gate_radius $gate_tolerance fast
estimate_parasitics -placement


# Nets of the ungated tree below the macros' old clock net, each with its
# driver's fast arrival and the locations of its driver and loads
proc ungated_tree {root_name} {
  set found {}
  set queue [list [[ord::get_db_block] findNet $root_name]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      set pin [get_pins [$inst getName]/[[$driver getMTerm] getName]]
      set points {}
      foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend points [list [$box xMin] [$box yMin]]
      }
      lappend found [list $net [clock_arrival $pin fast] $points]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || ![string match BUF* [$master getName]]} continue
      set out [[[$iterm getInst] findITerm Y] getNet]
      if {$out ne "NULL"} {
        lappend queue $out
      }
    }
  }
  return $found
}

# Registers that launch into a macro's inputs
proc launching_registers {inst} {
  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ne "clk"} {
      lappend pins [get_pins $name/[[$iterm getMTerm] getName]]
    }
  }
  set registers {}
  foreach start [get_fanin -to $pins -startpoints_only -flat] {
    set iterm [sta::sta_to_db_pin $start]
    if {$iterm ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"
        && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend registers $start
    }
  }
  return [lsort -unique $registers]
}

# Hang each macro's clock pin on the register tree through a buffer of its
# own, fed from the ungated tree net that brings the pin tap_lead ahead of
# the earliest register launching into the macro at the fast corner. The
# macro's 50 ps input hold is then met by the clock rather than by hold
# buffers. The buffer stands beside the pin, since the macro's 25 fF at the
# end of a long wire broke the clock-pin slew limit. Taps are taken near
# the pin and moved once or twice by the error measured.
set tap_lead 20
set tap_buffer [[ord::get_db] findMaster [lindex $tech(cts_buffers) 0]]
set tree [ungated_tree $macro_clock_net]

# The net nearest the target arrival among those that pass near the pin,
# at their driver or at one of their loads. A far tap would need repeaters
# to keep the clock-pin slew. With most registers near some macros behind
# clock gates, the ungated tree reaches them only through the nets that
# feed the gates.
proc pick_tap {target pin_box} {
  global tree
  set best ""
  foreach entry $tree {
    lassign $entry net arrival points
    set distance ""
    foreach point $points {
      lassign $point x y
      set d [expr {(abs($x - [$pin_box xMin]) + abs($y - [$pin_box yMin])) / 1000.0}]
      if {$distance eq "" || $d < $distance} {
        set distance $d
      }
    }
    if {$distance > 50} continue
    set cost [expr {abs($arrival - $target)}]
    if {$best eq "" || $cost < $best} {
      set best $cost
      set found $entry
    }
  }
  if {$best eq ""} {
    error "no clock tree net within 50 um of [$pin_box xMin] [$pin_box yMin]"
  }
  return $found
}

set taps {}
foreach inst [macro_insts] {
  set name [$inst getName]
  set registers [launching_registers $inst]
  if {![llength $registers]} {
    error "no register launches into $name"
  }
  set earliest ""
  foreach pin $registers {
    set arrival [clock_arrival $pin fast]
    if {$earliest eq "" || $arrival < $earliest} {
      set earliest $arrival
      set earliest_pin $pin
    }
  }
  set index [dict size $taps]
  set buffer [odb::dbInst_create $block $tap_buffer clkbuf_macro_$index]
  set pin_box [[$inst findITerm clk] getBBox]
  set macro_box [$inst getBBox]
  if {[$pin_box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$pin_box xMax]} {
    set x [expr {[$macro_box xMin] - 2000}]
  } else {
    set x [expr {[$macro_box xMax] + 1000}]
  }
  $buffer setLocation $x [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  set macro_net [odb::dbNet_create $block clknet_macro_$index]
  $macro_net setSigType CLOCK
  [$buffer findITerm Y] connect $macro_net
  [$inst findITerm clk] connect $macro_net
  dict set taps $name [dict create buffer $buffer pin $earliest_pin earliest $earliest \
    goal [expr {$earliest - $tap_lead}] target [expr {$earliest - $tap_lead - 12}]]
}

foreach round {1 2 3} {
  dict for {name tap} $taps {
    set inst [$block findInst $name]
    lassign [pick_tap [dict get $tap target] [[$inst findITerm clk] getBBox]] net arrival
    set buffer [dict get $tap buffer]
    set input [$buffer findITerm A]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect $net
    dict set taps $name net $net
    dict set taps $name tap_arrival $arrival
  }
  estimate_parasitics -placement
  dict for {name tap} $taps {
    set error [expr {[clock_arrival [get_pins $name/clk] fast] - [dict get $tap goal]}]
    puts [format "cts: round %d %s from %s, %+.1f ps from the goal" $round $name [[dict get $tap net] getName] $error]
    dict set taps $name target [expr {[dict get $tap target] - $error}]
  }
}
global_connect
estimate_parasitics -placement

# Port budgets follow the tree
retime_ports func
report_worst_slack -max
report_worst_slack -min

# Time the repairs on a global route of the built tree. Placement's estimate
# read register-to-macro paths up to 68 ps optimistic against the routed
# block, so the extracted slack came out 85 ps below the tree stage's,
# against the specification's 30 ps.
proc route_estimate {} {
  global tech
  set_routing_layers -signal $tech(min_routing_layer)-$tech(max_routing_layer) -clock M4-$tech(max_routing_layer)
  set_global_routing_layer_adjustment M2 0.5
  set_global_routing_layer_adjustment M3-$tech(max_routing_layer) 0.25
  global_route -congestion_iterations 100
  estimate_parasitics -global_routing
}
note "global route estimate"
route_estimate
report_worst_slack -max
report_worst_slack -min

# Repair slew and load with the test controls free, as at placement
note "repair"
free_test_controls
set_max_fanout 32 [get_ports {scan_en test_mode}]
repair_design
hold_test_controls
# Legalization and the second route estimate took up to 7 ps of the
# repaired slack at 1.0 ns, so repair to 10 ps over the stage's margin
repair_timing -setup -setup_margin [expr {$tech(setup_margin,cts) + 10}]

# Repair hold at both corners, with the scan paths timed, on placement's
# estimate: on the global route's, each inserted buffer is routed again
# and the repair had not passed its first iteration after 8 minutes
note "hold repair"
estimate_parasitics -placement
free_test_controls
repair_timing -hold -hold_margin 5 -setup_margin $tech(setup_margin,cts)
hold_test_controls

note "detailed placement"
detailed_placement
# No optimize_mirroring here: after the tree it broke ties between mirrored
# orientations differently from run to run (3 to 6 cells on one placed
# database), so builds did not repeat; without it two runs were identical
# (Run 006, the release record, last section)
check_placement -verbose
global_connect
note "global route estimate"
route_estimate

# Repair the few hold misses that the global route's estimate still finds,
# so that the stage meets hold on the estimate that it reports. The margin
# is the global route stage's: in shift mode a scan-in path read at least 3.7 ps less
# hold slack than here, and one at 2 ps failed the stage's shift check.
proc hold_touch_up {} {
  global tech
  foreach round {1 2 3} {
    free_test_controls
    repair_timing -hold -hold_margin 5 -setup_margin $tech(setup_margin,cts)
    hold_test_controls
    detailed_placement
    route_estimate

    # Legalizing the touch-up's buffers and routing again can reopen a few
    # misses: at 1.0 ns one round ended at -11.5 ps at the fast corner
    free_test_controls
    set hold_worst [expr {min([worst_ps slow min], [worst_ps fast min])}]
    hold_test_controls
    puts [format "cts: hold touch-up round %d, worst hold %.1f ps" $round $hold_worst]
    if {$hold_worst >= 0} {
      break
    }
  }
}
note "hold touch-up"
hold_touch_up

# Repair setup again on the route's estimate if the hold buffers took it
# near the margin: they are placed on placement's estimate, and at 1.0 ns
# one build fell from 40.5 to 21.8 ps here, against the stage's 30 ps.
# Keep the hold buffers, then touch up hold once more.
set setup_worst [worst_ps slow max]
puts [format "cts: setup after the hold repair %.1f ps" $setup_worst]
if {$setup_worst < $tech(setup_margin,cts) + 10} {
  note "setup touch-up"
  repair_timing -setup -setup_margin [expr {$tech(setup_margin,cts) + 10}] -skip_buffer_removal
  detailed_placement
  route_estimate
  hold_touch_up
  puts [format "cts: setup after the touch-up %.1f ps" [worst_ps slow max]]
}

# Macro clock lead over the launching registers, and hold buffers at macro inputs
set out [open $itp_reports/cts_macros.txt w]
dict for {name tap} $taps {
  set register [dict get $tap pin]
  set macro [clock_arrival [get_pins $name/clk] fast]
  set launch [clock_arrival $register fast]
  set buffers 0
  foreach iterm [[$block findInst $name] getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set driver [[$iterm getNet] getFirstOutput]
    while {$driver ne "NULL" && [string match hold* [[$driver getInst] getName]]} {
      incr buffers
      set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
    }
  }
  set text [format "%s: clock from %s, fast arrival %.1f ps, earliest launch %.1f ps (%s), lead %.1f ps, %d hold buffers at inputs" \
    $name [[dict get $tap net] getName] $macro $launch [get_full_name $register] [expr {$launch - $macro}] $buffers]
  puts "cts: $text"
  puts $out $text
}
set holds 0
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} { incr holds }
}
puts $out "hold buffers in all: $holds"
close $out

# Each clock gate's registers, tree cells below it, the gate's distance
# from its registers' centroid, and their spread and mean against every
# register of the gate's own clock
set out [open $itp_reports/cts_gates.txt w]
set summary [dict create]
set clock_means [dict create]
foreach clock {clk pclk} {
  lassign [::clock_arrival::measure $clock] clock_name pins means
  dict set clock_means $clock $means
}
foreach scene $scenes {
  foreach gate [clock_gates] {
    set clock_mean [sta::time_sta_ui [dict get $clock_means [clock_root_port $gate] $scene]]
    lassign [gate_fanout $gate] sinks buffers
    if {![llength $sinks]} {
      error "clock gate [$gate getName] drives no register"
    }
    set values {}
    set x 0
    set y 0
    foreach sink $sinks {
      lappend values [clock_arrival [get_pins [[$sink getInst] getName]/[[$sink getMTerm] getName]] $scene]
      set box [[$sink getInst] getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set box [$gate getBBox]
    set offset [expr {(abs(([$box xMin] + [$box xMax]) / 2.0 - $x / [llength $sinks])
      + abs(([$box yMin] + [$box yMax]) / 2.0 - $y / [llength $sinks])) / 1000.0}]
    set values [lsort -real $values]
    set text [format "%s %s: %d registers, %d buffers, %.1f um from their centroid, latency %.1f to %.1f ps, skew %.1f ps, mean %+.1f ps from the clock's %.1f ps" \
      [$gate getName] $scene [llength $sinks] [llength $buffers] $offset [lindex $values 0] [lindex $values end] \
      [expr {[lindex $values end] - [lindex $values 0]}] \
      [expr {[tcl::mathop::+ {*}$values] / [llength $values] - $clock_mean}] $clock_mean]
    puts $out $text
    set offset_mean [expr {[tcl::mathop::+ {*}$values] / [llength $values] - $clock_mean}]
    dict lappend summary $scene [list $offset [expr {[lindex $values end] - [lindex $values 0]}] $offset_mean [llength $sinks]]
  }
}
close $out
foreach scene $scenes {
  set entries [dict get $summary $scene]
  set distances [lsort -real [lmap entry $entries {lindex $entry 0}]]
  set skews [lsort -real [lmap entry $entries {lindex $entry 1}]]
  set means [lsort -real [lmap entry $entries {lindex $entry 2}]]
  set sizes [lsort -integer [lmap entry $entries {lindex $entry 3}]]
  puts [format "cts: %s %d gates, %d to %d registers each, within %.1f um of their centroid, skew below a gate at most %.1f ps, gate means %+.1f to %+.1f ps from their clock's" \
    $scene [llength $entries] [lindex $sizes 0] [lindex $sizes end] [lindex $distances end] [lindex $skews end] [lindex $means 0] [lindex $means end]]
}

report_stage cts $tech(setup_margin,cts) $scenes
check_slvt
save_stage cts

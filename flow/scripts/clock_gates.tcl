# Clock gate split

# Registers clocked straight from a gate's output
proc gate_register_pins {gate} {
  set pins {}
  set net [[$gate findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    return $pins
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isSequential] && ![string match ICG* [$master getName]]} {
      lappend pins $iterm
    }
  }
  return $pins
}

# Split a group into parts of near equal size, halving it across its
# longer side each time. Ties go by name so that the split repeats.
proc split_group {members parts} {
  if {$parts <= 1} {
    return [list $members]
  }
  set xs {}
  set ys {}
  foreach member $members {
    lappend xs [lindex $member 1]
    lappend ys [lindex $member 2]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lsort -integer -index $axis [lsort -index 0 $members]]
  set low_parts [expr {$parts / 2}]
  set split [expr {int(round([llength $sorted] * double($low_parts) / $parts))}]
  return [concat [split_group [lrange $sorted 0 [expr {$split - 1}]] $low_parts] \
    [split_group [lrange $sorted $split end] [expr {$parts - $low_parts}]]]
}

# Cut each group whose registers spread wider than span (width plus
# height, in um) at the widest gap along its longer side, until every part
# fits or holds one register
proc limit_span {groups span} {
  set limit [expr {$span * 1000}]
  set result {}
  foreach group $groups {
    set xs [lsort -integer [lmap member $group {lindex $member 1}]]
    set ys [lsort -integer [lmap member $group {lindex $member 2}]]
    set width [expr {[lindex $xs end] - [lindex $xs 0]}]
    set height [expr {[lindex $ys end] - [lindex $ys 0]}]
    if {$width + $height <= $limit || [llength $group] < 2} {
      lappend result $group
      continue
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis [lsort -index 0 $group]]
    set cut 1
    set widest -1
    for {set i 1} {$i < [llength $sorted]} {incr i} {
      set gap [expr {[lindex $sorted $i $axis] - [lindex $sorted [expr {$i - 1}] $axis]}]
      if {$gap > $widest} {
        set widest $gap
        set cut $i
      }
    }
    set result [concat $result [limit_span [list [lrange $sorted 0 [expr {$cut - 1}]] [lrange $sorted $cut end]] $span]]
  }
  return $result
}

# Give each gate one copy for every group of at most size registers that
# lie together, placed at the group's centre. One gate whose registers
# spread over a bank needs a sub-tree of its own below it, which parts from
# the rest of the clock tree near the root; each copy instead drives its
# registers straight, like a leaf buffer. The copies share the gate's enable
# and test enable. Every gate becomes the given master: the RTL's RVT ICGx1
# took 43 ps at the fast corner and 93 ps at the slow one to drive 16
# registers, against about 1.6 times for the tree's LVT buffers, so gates
# balanced at one corner were far off at the other. It must also keep the
# clock pins' slew at TT under sign-off's 60 ps: an LVT ICGx2 reached
# 102.6 ps, an ICGx4 61.7 ps and an ICGx5 55.0 ps on one routed layout,
# and an ICGx5 whose 15 registers spread over 64 um reached 67.0 ps, so a
# copy's registers must also lie within span.
proc split_clock_gates {size span master_name report_file} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no cell $master_name"
  }
  set report [open $report_file w]
  puts $report "# Clock gate copies: gate, registers, copies, registers per copy"
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
      lappend gates $inst
    }
  }
  set added 0
  foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates] {
    set members {}
    foreach pin [gate_register_pins $gate] {
      set box [[$pin getInst] getBBox]
      lappend members [list [[$pin getInst] getName] \
        [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $pin]
    }
    if {![llength $members]} {
      error "clock gate [$gate getName] drives no register"
    }
    set groups [limit_span [split_group $members [expr {([llength $members] + $size - 1) / $size}]] $span]
    set counts {}
    set index 0
    foreach group $groups {
      lappend counts [llength $group]
      set x 0
      set y 0
      foreach member $group {
        set x [expr {$x + [lindex $member 1]}]
        set y [expr {$y + [lindex $member 2]}]
      }
      set x [expr {$x / [llength $group]}]
      set y [expr {$y / [llength $group]}]
      if {$index == 0} {
        set copy $gate
        $gate swapMaster $master
      } else {
        set copy [odb::dbInst_create $block $master "[$gate getName]_$index"]
        foreach pin {CLK ENA SE} {
          [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block "[[[$gate findITerm GCLK] getNet] getName]_$index"]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        foreach member $group {
          set pin [lindex $member 3]
          $pin disconnect
          $pin connect $net
        }
        incr added
      }
      set width [[$copy getMaster] getWidth]
      $copy setLocation [expr {$x - $width / 2}] $y
      $copy setPlacementStatus PLACED
      incr index
    }
    set text "[$gate getName] [llength $members] [llength $groups] [join $counts ,]"
    puts "gates: $text"
    puts $report $text
  }
  close $report
  puts "gates: [llength $gates] gates, $added copies added"
  global_connect
  return $added
}

# The clock port behind a gate's clock input
proc clock_root_port {gate} {
  set net [[$gate findITerm CLK] getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

# Mean arrival over register clock pins, in ps
proc mean_pin_arrival {iterms scene} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [clock_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] $scene]}]
  }
  return [expr {$sum / [llength $iterms]}]
}

# Nets of a clock's tree above the gates and registers, each with its
# driver's arrival and the locations of its driver and loads
proc tree_taps {clock scene} {
  set found {}
  set queue [list [[[ord::get_db_block] findBTerm $clock] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      set arrival [clock_arrival [get_pins [$inst getName]/[[$driver getMTerm] getName]] $scene]
      set points {}
      foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend points [list [$box xMin] [$box yMin]]
      }
      lappend found [list $net $arrival $points]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || ![string match BUF* [$master getName]]} continue
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        lappend queue $out
      }
    }
  }
  return $found
}

# Hang each gate whose registers' mean arrival lies more than tolerance ps
# from the clock's mean on the tree net, within radius um, that brings it
# nearest. The tree builder balances the gates, which it clocks as sinks
# with their registers' insertion delay, only coarsely, and it hung one
# gate on a trunk net, 59 ps early at the slow corner. Only the outliers
# move, each net takes one of them, and no buffer is added: moving every
# gate or every leaf buffer this way shifted the loads of the trunks
# enough that the tree came out worse than it went in.
proc balance_outlying_gates {clock radius tolerance scene} {
  set registers {}
  set gates {}
  foreach gate [clock_gates] {
    if {[clock_root_port $gate] ne $clock} continue
    set pins [gate_register_pins $gate]
    lappend gates [list $gate $pins]
    lappend registers {*}$pins
  }
  foreach iterm [[[ord::get_db_block] findBTerm $clock] getNet] {}
  set target [mean_pin_arrival $registers $scene]
  set taps [tree_taps $clock $scene]
  set taken [dict create]
  set moves 0
  foreach entry $gates {
    lassign $entry gate pins
    set offset [expr {[mean_pin_arrival $pins $scene] - $target}]
    if {abs($offset) <= $tolerance} continue
    set input [$gate findITerm CLK]
    set here [clock_arrival [get_pins [$gate getName]/CLK] $scene]
    set driver [[$input getNet] getFirstOutput]
    set wire [expr {$here - [clock_arrival [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] $scene]}]
    set need [expr {$here - $offset}]
    set box [$gate getBBox]
    set best ""
    set best_error [expr {abs($offset) / 2.0}]
    foreach tap $taps {
      lassign $tap net arrival points
      if {$net eq [$input getNet] || [dict exists $taken [$net getName]]} continue
      set distance ""
      foreach point $points {
        lassign $point x y
        set d [expr {(abs($x - [$box xMin]) + abs($y - [$box yMin])) / 1000.0}]
        if {$distance eq "" || $d < $distance} {
          set distance $d
        }
      }
      if {$distance > $radius} continue
      set error [expr {abs($arrival + $wire - $need)}]
      if {$error < $best_error} {
        set best $net
        set best_error $error
      }
    }
    if {$best ne ""} {
      $input disconnect
      $input connect $best
      dict set taken [$best getName] 1
      incr moves
      puts [format "gates: %s %+.1f ps from the mean, moved to %s" [$gate getName] $offset [$best getName]]
    }
  }
  puts [format "gates: %d of %s's gates moved, mean %.1f ps at %s" $moves $clock $target $scene]
  return $moves
}

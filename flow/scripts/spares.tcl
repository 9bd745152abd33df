# Spare-cell fabric

proc spare_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "spares: no cell $name"
  }
  return $master
}

# Area of one cluster in um2
proc spare_cluster_area {cells} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set area 0.0
  foreach {name count} $cells {
    set master [spare_master $name]
    set area [expr {$area + $count * [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  return $area
}

# Area the fabric will take in a core of the given cell-row area, in um2
proc spare_reserve {row_area} {
  global tech
  set full [expr {round($row_area / ($tech(spare_pitch) ** 2))}]
  return [expr {$full * [spare_cluster_area $tech(spare_full)] \
    + $tech(spare_logic_clusters) * [spare_cluster_area $tech(spare_logic)]}]
}

proc is_spare {inst} {
  return [string match spare_* [$inst getName]]
}

# A point lies on the rows, clear of every macro by the margin
proc spare_point_free {x y margin rows macros} {
  foreach box $macros {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 - $margin && $x < $x1 + $margin && $y > $y0 - $margin && $y < $y1 + $margin} {
      return 0
    }
  }
  foreach box $rows {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 + $margin && $x <= $x1 - $margin && $y >= $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

# Lay a cluster's cells in three short rows about its point. The detailed
# placer legalizes them with the rest.
proc spare_cluster {prefix cells x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set created {}
  set width 0
  foreach {name count} $cells {
    set width [expr {$width + $count * [[spare_master $name] getWidth]}]
  }
  set row_width [expr {$width / 3}]
  set height [[spare_master [lindex $cells 0]] getHeight]
  set left [expr {round($x * $dbu) - $row_width / 2}]
  set cursor $left
  set row 0
  foreach {name count} $cells {
    set master [spare_master $name]
    set kind [string tolower [lindex [split $name _] 0]]
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$index]
      if {$inst eq "NULL"} {
        error "spares: could not create ${prefix}_${kind}_$index"
      }
      $inst setLocation $cursor [expr {round($y * $dbu) + ($row - 1) * $height}]
      $inst setPlacementStatus PLACED
      lappend created $inst
      set cursor [expr {$cursor + [$master getWidth]}]
      if {$cursor - $left >= $row_width && $row < 2} {
        set cursor $left
        incr row
      }
    }
  }
  return $created
}

# Tie every input of a cluster low, the spare gate's clock pin too, and
# clock the spare flops from that gate. Unused, they draw no clock power and
# add no sink to the tree: as sinks of the tree the spare gates took 30 more
# tree cells and 0.27 mW more clock power on one layout, and hanging them on
# leaf nets after the tree took back 0.13 mW. A change wires a used flop to
# the nearest leaf net by metal. Ties, gates and tie nets get dont_touch, so
# that repair neither removes nor resizes them; the flops and their gate are
# left free, as the tree builder stops on a dont_touch sequential cell.
proc spare_wire {prefix cells} {
  set block [ord::get_db_block]
  set ties {}
  set gate ""
  set flops {}
  set logic {}
  foreach inst $cells {
    set name [[$inst getMaster] getName]
    if {[string match TIELO* $name]} {
      lappend ties $inst
    } elseif {[string match TIEHI* $name]} {
      lappend ::spare_protected $inst
    } elseif {[string match ICG* $name]} {
      set gate $inst
    } elseif {[string match SDF* $name]} {
      lappend flops $inst
    } else {
      lappend logic $inst
    }
  }
  set nets {}
  foreach tie $ties {
    set net [odb::dbNet_create $block ${prefix}_tie[llength $nets]]
    [$tie findITerm L] connect $net
    lappend ::spare_protected $tie
    lappend nets $net
  }
  set sequential_tie [lindex $nets 0]
  set logic_tie [lindex $nets end]
  if {$gate ne ""} {
    set gated [odb::dbNet_create $block ${prefix}_gclk]
    $gated setSigType CLOCK
    [$gate findITerm GCLK] connect $gated
    foreach pin {CLK ENA SE} {
      [$gate findITerm $pin] connect $sequential_tie
    }
    foreach flop $flops {
      [$flop findITerm CLK] connect $gated
      foreach pin {D SI SE} {
        [$flop findITerm $pin] connect $sequential_tie
      }
    }
  }
  foreach inst $logic {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $logic_tie
      }
    }
    lappend ::spare_protected $inst
  }
  lappend ::spare_protected {*}$nets
}

# Place full clusters on a square grid over the rows, and logic clusters
# between them where the control registers lie thickest
proc place_spare_fabric {report_file} {
  global tech
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set pitch $tech(spare_pitch)
  set margin 2.0

  set ::spare_protected {}
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }

  # Control registers by half-pitch bin
  set half [expr {$pitch / 2.0}]
  set control [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential] || [string match ICG* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    set matched 0
    foreach pattern $tech(spare_control) {
      if {[string match $pattern $name]} {
        set matched 1
        break
      }
    }
    if {!$matched} continue
    lassign [$inst getLocation] x y
    set column [expr {int(($x - [$core xMin]) / double($dbu) / $half)}]
    set line [expr {int(($y - [$core yMin]) / double($dbu) / $half)}]
    dict incr control "$column $line"
  }

  set x0 [expr {[$core xMin] / double($dbu)}]
  set y0 [expr {[$core yMin] / double($dbu)}]
  set columns [expr {int(([$core xMax] - [$core xMin]) / double($dbu) / $pitch)}]
  set lines [expr {int(([$core yMax] - [$core yMin]) / double($dbu) / $pitch)}]
  set report [open $report_file w]
  puts $report "# Spare clusters: name, kind, x and y of the point in um, control registers in the grid cell"

  # Full clusters on the grid points
  set full 0
  set skipped 0
  for {set line 0} {$line <= $lines} {incr line} {
    for {set column 0} {$column <= $columns} {incr column} {
      set x [expr {$x0 + $pitch * ($column + 0.5)}]
      set y [expr {$y0 + $pitch * ($line + 0.5)}]
      if {$x > [$core xMax] / double($dbu) - $margin || $y > [$core yMax] / double($dbu) - $margin} continue
      if {![spare_point_free $x $y $margin $rows $macros]} {
        incr skipped
        continue
      }
      set prefix [format spare_f%03d $full]
      spare_wire $prefix [spare_cluster $prefix $tech(spare_full) $x $y]
      puts $report [format "%s full %.2f %.2f" $prefix $x $y]
      incr full
    }
  }

  # Logic clusters at the free half-pitch points between the full ones
  # that hold the most control registers within half a pitch
  set candidates {}
  for {set line 1} {$line <= 2 * $lines + 1} {incr line} {
    for {set column 1} {$column <= 2 * $columns + 1} {incr column} {
      if {$column % 2 && $line % 2} continue
      set x [expr {$x0 + $half * $column}]
      set y [expr {$y0 + $half * $line}]
      if {![spare_point_free $x $y $margin $rows $macros]} continue
      set count 0
      foreach {dc dl} {-1 -1 0 -1 -1 0 0 0} {
        set key "[expr {$column + $dc}] [expr {$line + $dl}]"
        if {[dict exists $control $key]} {
          incr count [dict get $control $key]
        }
      }
      if {$count} {
        lappend candidates [list $count $column $line $x $y]
      }
    }
  }
  set candidates [lsort -integer -decreasing -index 0 [lsort -integer -index 2 [lsort -integer -index 1 $candidates]]]
  set logic 0
  foreach candidate [lrange $candidates 0 [expr {$tech(spare_logic_clusters) - 1}]] {
    lassign $candidate count column line x y
    set prefix [format spare_l%03d $logic]
    spare_wire $prefix [spare_cluster $prefix $tech(spare_logic) $x $y]
    puts $report [format "%s logic %.2f %.2f %d" $prefix $x $y $count]
    incr logic
  }
  close $report
  if {$logic < $tech(spare_logic_clusters)} {
    error "spares: only $logic of $tech(spare_logic_clusters) logic clusters found a point near control registers"
  }

  set area [expr {$full * [spare_cluster_area $tech(spare_full)] + $logic * [spare_cluster_area $tech(spare_logic)]}]
  puts [format "spares: %d full and %d logic clusters at a pitch of %.2f um, %d grid points on macros, %.1f um2" \
    $full $logic $pitch $skipped $area]

  # Join the supplies before dont_touch, which global_connect respects
  global_connect
  foreach object $::spare_protected {
    $object setDoNotTouch 1
  }
  return $area
}

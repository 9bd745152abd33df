# Macro placement

source [file join [file dirname [info script]] common.tcl]
load_stage 1_floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# Row cut-back around every macro, and the grid that channels step on
set halo 2.16
set step 0.432

proc find_macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $master matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

proc size_um {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Find the macros
set guest_tag [find_macro fakeram7_64x256 *u_guest_cache*u_tag_ram*]
set guest_pointer [find_macro fakeram7_64x256 *u_guest_cache*u_pointer_ram*]
set host_tag [find_macro fakeram7_64x256 *u_host_cache*u_tag_ram*]
set host_pointer [find_macro fakeram7_64x256 *u_host_cache*u_pointer_ram*]
set nested_tag [find_macro fakeram_256x128 *u_nested_tlb*u_tag_ram*]
set translation_0 [find_macro fakeram_256x128 *u_nested_tlb*u_translation_ram_0*]
set translation_1 [find_macro fakeram_256x128 *u_nested_tlb*u_translation_ram_1*]
lassign [size_um $guest_tag] cache_width cache_height
lassign [size_um $nested_tag] tlb_width tlb_height

# Measure a unit's cells: its flops and macros by name, with flops counted
# at their scan twin's size, and the logic whose every load is in the unit
proc cell_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set width [$master getWidth]
  if {[regsub {^DFFHQN} [$master getName] SDFH twin_name]} {
    set width [[[ord::get_db] findMaster $twin_name] getWidth]
  }
  return [expr {$width * [$master getHeight] / double($dbu * $dbu)}]
}

proc unit_area {prefix} {
  set member [dict create]
  set todo {}
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {([$master isSequential] || [$master isBlock]) && [string match $prefix* [$inst getName]]} {
      dict set member [$inst getName] 1
      lappend todo $inst
      if {![$master isBlock]} {
        set area [expr {$area + [cell_area $master]}]
      }
    }
  }
  while {[llength $todo]} {
    set inst [lindex $todo end]
    set todo [lrange $todo 0 end-1]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set source [$driver getInst]
        set master [$source getMaster]
        if {[$master isBlock] || [$master isSequential] || [dict exists $member [$source getName]]} continue
        set owned 1
        foreach output [$source getITerms] {
          if {![$output isOutputSignal] || [set load_net [$output getNet]] eq "NULL"} continue
          if {[llength [$load_net getBTerms]]} { set owned 0 }
          foreach load [$load_net getITerms] {
            if {[$load isInputSignal] && ![dict exists $member [[$load getInst] getName]]} { set owned 0 }
          }
        }
        if {$owned} {
          dict set member [$source getName] 1
          lappend todo $source
          set area [expr {$area + [cell_area $master]}]
        }
      }
    }
  }
  return $area
}

# Size each channel's rows for 65% use over one macro's height, at least
# 14 um so that the rows get taps
proc channel_rows {area height} {
  global step
  set rows [expr {$area / (0.65 * $height)}]
  set rows [expr {max($rows, 14.0)}]
  return [expr {$step * ceil($rows / $step)}]
}
set guest_area [unit_area u_walk_pipeline.u_guest_cache.]
set host_area [unit_area u_walk_pipeline.u_host_cache.]
set tlb_area [unit_area u_walk_pipeline.u_nested_tlb.]
set cache_need [channel_rows [expr {max($guest_area, $host_area)}] $cache_height]
set tlb_need [channel_rows $tlb_area $tlb_height]

# Keep release 1.4's channels, so that the field and every pin stay where
# they are. Stop if a unit has outgrown its channel's rows.
set cache_rows 15.984
set tlb_rows 14.256
if {[info exists ::env(ITP_CHANNEL_ROWS)]} {
  lassign $::env(ITP_CHANNEL_ROWS) cache_rows tlb_rows
}
foreach {channel need rows} [list cache $cache_need $cache_rows nested-TLB $tlb_need $tlb_rows] {
  if {$need > $rows + 1e-6} {
    error [format "FAIL the %s channel needs %.3f um of rows and has %.3f" $channel $need $rows]
  }
}
set cache_channel [expr {$cache_rows + 2 * $halo}]
set tlb_channel [expr {$tlb_rows + 2 * $halo}]

# Lay out the field from the east edge: pointer macros flush with the core,
# the cache channel, tag macros mirrored, the nested-TLB tag macro back to
# back with them, its channel, then the two translation macros back to back
set pointer_x [expr {$core_x1 - $cache_width}]
set tag_x [expr {$pointer_x - $cache_channel - $cache_width}]
set nested_tag_x [expr {$tag_x - $tlb_width}]
set translation_0_x [expr {$nested_tag_x - $tlb_channel - $tlb_width}]
set translation_1_x [expr {$translation_0_x - $tlb_width}]
set west_width [expr {$translation_1_x - $core_x0}]
if {$west_width < 30.0} {
  error [format "the macro field leaves only %.1f um to the west region" $west_width]
}

# Centre the stack of cache pairs between the bands, on the 2.16 um grid of
# rows and M4 tracks. Leave one grid step between the pairs: a guest macro
# standing flush on a host macro puts its lowest M4 pin within spacing of
# the host macro's obstruction.
set stack_gap 2.16
set stack_height [expr {2 * $cache_height + $stack_gap}]
set host_y [expr {$core_y0 + 2.16 * round(($core_y1 - $core_y0 - $stack_height) / 2 / 2.16)}]
set guest_y [expr {$host_y + $cache_height + $stack_gap}]
set tlb_y [expr {$host_y + ($stack_height - $tlb_height) / 2}]

# Place them; place_macro puts the M4 pins on track
foreach {inst x y orient} [list \
  $host_pointer $pointer_x $host_y R0 \
  $guest_pointer $pointer_x $guest_y R0 \
  $host_tag $tag_x $host_y MY \
  $guest_tag $tag_x $guest_y MY \
  $nested_tag $nested_tag_x $tlb_y R0 \
  $translation_0 $translation_0_x $tlb_y MY \
  $translation_1 $translation_1_x $tlb_y R0] {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
}

# Check legality: inside the core, no overlap, manufacturing grid, R0 or
# MY, signal pins centred on M4 tracks
set grid [[ord::get_db_tech] getManufacturingGrid]
set m4 [[ord::get_db_tech] findLayer M4]
lassign [[$block findTrackGrid $m4] getGridPatternY 0] track_origin track_count track_step
set macros [list $guest_tag $guest_pointer $host_tag $host_pointer $nested_tag $translation_0 $translation_1]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "$name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    error "$name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    error "$name has orientation [$inst getOrient]"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "$name overlaps [$other getName]"
    }
  }
  set off_track 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
    set pin_box [$iterm getBBox]
    set centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {($centre - $track_origin) % $track_step} {
      incr off_track
    }
  }
  if {$off_track} {
    error "$name has $off_track signal pins off the M4 tracks"
  }
  $inst setPlacementStatus FIRM
}

# Cap the channels' row use. Global placement spreads to this density
# there; the detailed placer keeps what it is given.
set stack_y0 $host_y
set stack_y1 [expr {$host_y + $stack_height}]
create_blockage -region [list [expr {$tag_x + $cache_width}] $stack_y0 $pointer_x $stack_y1] -max_density 65
create_blockage -region [list [expr {$translation_0_x + $tlb_width}] $tlb_y $nested_tag_x [expr {$tlb_y + $tlb_height}]] -max_density 65

# Report the field
set report [open $itp_reports/macros.txt w]
foreach line [list \
  [format "guest_cache_area_um2 %.1f" $guest_area] \
  [format "host_cache_area_um2 %.1f" $host_area] \
  [format "nested_tlb_area_um2 %.1f" $tlb_area] \
  [format "cache_channel_um %.3f (rows %.3f, %.3f needed)" $cache_channel $cache_rows $cache_need] \
  [format "tlb_channel_um %.3f (rows %.3f, %.3f needed)" $tlb_channel $tlb_rows $tlb_need] \
  [format "macro_field_um %.3f" [expr {$core_x1 - $translation_1_x}]] \
  [format "west_region_um %.3f" $west_width] \
  [format "north_band_um %.3f" [expr {$core_y1 - $stack_y1}]] \
  [format "south_band_um %.3f" [expr {$stack_y0 - $core_y0}]]] {
  puts "macros: $line"
  puts $report $line
}
foreach inst $macros {
  set box [$inst getBBox]
  set line [format "%s %s %.3f %.3f %.3f %.3f" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  puts "macros: $line"
  puts $report $line
}
close $report

save_stage 2_macros

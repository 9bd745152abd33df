# Setup profile of a stage

source [file join [file dirname [info script]] late.tcl]
set stage $::env(ITP_PROFILE_STAGE)
set window_ps 200
read_libraries {slow fast}
read_db $itp_flow/$stage.odb
read_timing func
if {$stage eq "place"} {
  estimate_parasitics -placement
} else {
  retime_ports func
  if {$stage eq "cts"} {
    estimate_parasitics -placement
  } elseif {$stage eq "final"} {
    read_spef -corner slow $itp_flow/final.spef
    read_spef -corner fast $itp_flow/final.spef
  } else {
    estimate_parasitics -global_routing
  }
}

# Unit of a pin: its first two levels of hierarchy, without generate indices
proc unit_of {name} {
  set parts [split $name .]
  set unit [lindex $parts 0]
  if {[llength $parts] > 2} {
    append unit . [lindex $parts 1]
  }
  regsub -all {\[[0-9]+\]} $unit {[*]} unit
  return $unit
}

proc pin_name {pin} {
  return [get_full_name $pin]
}

# Collect every setup endpoint within the window of the worst
set worst [worst_ps slow max]
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -scenes slow \
  -slack_max [expr {$worst + $window_ps}] -sort_by_slack]
set out [open $itp_reports/profile_$stage.txt w]
puts $out [format "profile %s func slow: setup WNS %.1f ps; %d endpoints within %d ps of it" \
  $stage $worst [llength $paths] $window_ps]

# Endpoints by unit and by the kind of start and end
array set count {}
array set kinds {}
foreach path $paths {
  set end [get_full_name [get_property $path endpoint]]
  set start [get_full_name [get_property $path startpoint]]
  incr count([unit_of $end])
  set end_kind [expr {[string match *u_macro/* $end] ? "macro pin" : ([string match */* $end] ? "register" : "port")}]
  set start_kind [expr {[string match *u_macro/* $start] ? "macro" : ([string match */* $start] ? "register" : "port")}]
  incr kinds($start_kind\ to\ $end_kind)
}
puts $out "\nEndpoints within the window, by unit"
foreach unit [lsort [array names count]] {
  puts $out [format "  %-48s %6d" $unit $count($unit)]
}
puts $out "\nEndpoints within the window, by start and end"
foreach kind [lsort [array names kinds]] {
  puts $out [format "  %-48s %6d" $kind $kinds($kind)]
}

# The worst paths: depth, cell and wire delay, macro arc
puts $out "\nWorst paths (ps): slack, start, end, cells, cell delay, wire delay, macro clock-to-output"
set shown 0
foreach path $paths {
  if {[incr shown] > 40} { break }
  set cells 0
  set cell_ps 0.0
  set wire_ps 0.0
  set macro_ps 0.0
  set previous ""
  set previous_arrival 0.0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [expr {[get_property $point arrival] * 1.0}]
    if {$previous ne ""} {
      set delta [expr {$arrival - $previous_arrival}]
      set same_inst [expr {[get_name [$pin instance]] eq [get_name [$previous instance]]}]
      if {$same_inst && [$previous is_top_level_port] == 0} {
        if {[string match *u_macro* [get_full_name [$pin instance]]]} {
          set macro_ps [expr {$macro_ps + $delta}]
        } else {
          set cell_ps [expr {$cell_ps + $delta}]
          incr cells
        }
      } else {
        set wire_ps [expr {$wire_ps + $delta}]
      }
    }
    set previous $pin
    set previous_arrival $arrival
  }
  puts $out [format "  %7.1f %-60s %-60s %3d %6.1f %6.1f %6.1f" [expr {[get_property $path slack] * 1.0}] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
    $cells $cell_ps $wire_ps $macro_ps]
}
close $out
puts "profile: $itp_reports/profile_$stage.txt"

# Shared steps after placement

source [file join [file dirname [info script]] common.tcl]

# Clock wires are estimated with M5's own RC, the layer that the tree's
# trunks take, rather than the platform's blended clock figure
proc read_timing {mode} {
  read_constraints $mode
  set_wire_rc -clock -layer M5
}

# Read the SDC again once the tree exists, so that the port budgets count
# from the registers' mean clock arrival at every corner
proc retime_ports {mode} {
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
  read_sdc [mode_sdc $mode]
  set_propagated_clock [all_clocks]
}

# Repairs that must see the scan paths run with the test controls free
proc free_test_controls {} {
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports test_mode]
}

proc hold_test_controls {} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

proc macro_insts {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

# Mean early and late arrival of a rising clock at a pin, in ps
proc clock_arrival {pin scene} {
  sta::redirect_string_begin
  report_arrival -scene $scene $pin
  set text [sta::redirect_string_end]
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at $pin in $scene: $text"
  }
  return [expr {($early + $late) / 2.0}]
}

proc worst_ps {scene side} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $side]]
}

proc tns_ps {scene} {
  return [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] max]]
}

proc matches_any {patterns name} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

# Registers on port paths and their spread from each clock's mean arrival
proc port_register_skew {scenes} {
  set lines {}
  set controls {clk pclk rst_n presetn scan_en test_mode scan_in* scan_out*}
  set inputs {}
  set outputs {}
  foreach port [get_ports -filter "direction == input"] {
    if {![matches_any $controls [get_name $port]]} { lappend inputs $port }
  }
  foreach port [get_ports -filter "direction == output"] {
    if {![matches_any $controls [get_name $port]]} { lappend outputs $port }
  }
  set registers {}
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    dict set registers [get_full_name [$pin instance]] 1
  }
  foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
    dict set registers [get_full_name [$pin instance]] 1
  }
  foreach clock {clk pclk} {
    lassign [::clock_arrival::measure $clock] clock_name pins means
    foreach scene $scenes {
      set mean [sta::time_sta_ui [dict get $means $scene]]
      set worst 0.0
      set worst_name ""
      set count 0
      dict for {pin corners} $pins {
        set name [get_full_name [$pin instance]]
        if {![dict exists $registers $name]} continue
        incr count
        set off [expr {[sta::time_sta_ui [dict get $corners $scene]] - $mean}]
        if {abs($off) > abs($worst)} {
          set worst $off
          set worst_name $name
        }
      }
      lappend lines [format "port registers %s %s: %d, mean %.1f ps, worst %+.1f ps at %s" \
        $clock $scene $count $mean $worst $worst_name]
    }
  }
  return $lines
}

proc clock_gates {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Registers' clock pins behind a clock gate and the tree cells between.
# The tree builder's dummy loads drive nothing and count as neither.
proc gate_fanout {gate} {
  set sinks {}
  set buffers {}
  set queue [list [[$gate findITerm GCLK] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        lappend sinks $iterm
        continue
      }
      if {[$master isSequential]} {
        if {![string match ICG* [$master getName]]} {
          lappend sinks $iterm
        }
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend buffers $inst
          lappend queue [$output getNet]
        }
      }
    }
  }
  return [list $sinks $buffers]
}

# Data and enable pins of the registers behind every clock gate
proc gated_register_pins {} {
  set pins {}
  set count 0
  foreach gate [clock_gates] {
    lassign [gate_fanout $gate] sinks
    foreach sink $sinks {
      set inst [$sink getInst]
      incr count
      foreach iterm [$inst getITerms] {
        if {$iterm ne $sink && [$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
      }
    }
  }
  return [list $count $pins]
}

# Worst slack in ps among paths that end on the pins, with its endpoint
proc worst_ending {pins scene side} {
  set worst ""
  set endpoint ""
  if {![llength $pins]} {
    return [list $worst $endpoint]
  }
  foreach path [find_timing_paths -to $pins -scenes $scene -path_delay $side -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set endpoint [get_full_name [get_property $path endpoint]]
    }
  }
  return [list $worst $endpoint]
}

proc slack_text {pair} {
  lassign $pair slack endpoint
  if {$slack eq ""} {
    return "none"
  }
  return [format "%.1f ps at %s" $slack $endpoint]
}

# Clock-gating checks (each gate's enable against its clock) and, in shift
# mode, the registers behind the gates
proc gating_lines {label mode scenes} {
  set enables {}
  foreach gate [clock_gates] {
    lappend enables [get_pins [$gate getName]/ENA]
  }
  if {$mode eq "shift"} {
    lassign [gated_register_pins] registers pins
  }
  set lines {}
  foreach scene $scenes {
    lappend lines [format "%s %s %s: clock gating setup WNS %s, hold WNS %s; %d gates" $label $mode $scene \
      [slack_text [worst_ending $enables $scene max]] [slack_text [worst_ending $enables $scene min]] [llength $enables]]
    if {$mode eq "shift"} {
      lappend lines [format "%s %s %s: gated registers setup WNS %s, hold WNS %s; %d registers" $label $mode $scene \
        [slack_text [worst_ending $pins $scene max]] [slack_text [worst_ending $pins $scene min]] $registers]
    }
  }
  return $lines
}

# Stage summary at each corner, with the clock figures once a tree exists.
# Modes other than func go to a report of their own.
proc report_stage {name margin scenes {tree 1} {mode func}} {
  global itp_reports
  set label $name
  set file $itp_reports/$name.txt
  if {$mode ne "func"} {
    set label "$name $mode"
    set file $itp_reports/${name}_$mode.txt
  }
  set out [open $file w]
  foreach scene $scenes {
    set line [format "%s %s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps; margin %d ps" \
      $label $scene [worst_ps $scene max] [tns_ps $scene] [worst_ps $scene min] $margin]
    puts "report: $line"
    puts $out $line
  }
  foreach line [gating_lines $name $mode $scenes] {
    puts "report: $line"
    puts $out $line
  }
  if {$tree} {
    foreach clock {clk pclk} {
      lassign [::clock_arrival::measure $clock] clock_name pins means
      foreach scene $scenes {
        set values {}
        dict for {pin corners} $pins {
          lappend values [sta::time_sta_ui [dict get $corners $scene]]
        }
        set values [lsort -real $values]
        set line [format "clock %s %s: %d registers, latency %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
          $clock $scene [llength $values] [lindex $values 0] [lindex $values end] \
          [sta::time_sta_ui [dict get $means $scene]] [expr {[lindex $values end] - [lindex $values 0]}]]
        puts "report: $line"
        puts $out $line
      }
    }
    foreach line [port_register_skew $scenes] {
      puts "report: $line"
      puts $out $line
    }
  }
  lassign [slvt_share] cells slvt pct
  puts $out [format "cells: %d instances, %d SLVT, %.1f%%" $cells $slvt $pct]
  close $out
  foreach scene $scenes {
    report_checks -scenes $scene -path_delay max -group_path_count 10 -format end >> $file
    report_checks -scenes $scene -path_delay min -group_path_count 10 -format end >> $file
    report_checks -scenes $scene -path_delay max -fields {slew cap fanout} -digits 1 >> $file
    report_checks -scenes $scene -path_delay min -fields {slew cap fanout} -digits 1 >> $file
    report_check_types -scenes $scene -max_slew -max_capacitance -max_fanout -violators >> $file
  }
  report_gating_paths $file $scenes
}

# Worst clock-gating paths at each corner
proc report_gating_paths {file scenes} {
  set enables {}
  foreach gate [clock_gates] {
    lappend enables [get_pins [$gate getName]/ENA]
  }
  if {![llength $enables]} return
  foreach scene $scenes {
    report_checks -scenes $scene -path_delay min_max -to $enables -group_path_count [llength $enables] \
      -format end >> $file
  }
}

# SLVT share of the logic instances, without fill, decap and taps
proc slvt_share {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    if {[string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]} continue
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
  }
  return [list $cells $slvt [expr {100.0 * $slvt / $cells}]]
}

# Hold the SLVT share to the cap
proc check_slvt {} {
  global tech
  lassign [slvt_share] cells slvt pct
  puts [format "flow: %d cells, SLVT %.1f%% (cap %d%%)" $cells $pct $tech(slvt_cap_pct)]
  if {$pct > $tech(slvt_cap_pct)} {
    error [format "SLVT share %.1f%% is over the cap of %d%%" $pct $tech(slvt_cap_pct)]
  }
}

# Markers in a detailed-route report
proc router_violations {file} {
  if {![file exists $file]} {
    error "no router report $file"
  }
  set count 0
  set in [open $file]
  while {[gets $in line] >= 0} {
    if {[string match "*violation type:*" $line]} { incr count }
  }
  close $in
  return $count
}

# Extract with the platform's rules and annotate every corner from the SPEF
proc extract_and_read {name scenes} {
  global tech itp_flow
  note "extraction"
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $tech(platform_dir)/rcx_patterns.rules
  write_spef $itp_flow/$name.spef
  foreach scene $scenes {
    read_spef -corner $scene $itp_flow/$name.spef
  }
}

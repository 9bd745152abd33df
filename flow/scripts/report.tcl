# Timing report before the tree

source [file join [file dirname [info script]] late.tcl]
set mode $::env(ITP_MODE)
set scenes {slow fast}
read_libraries $scenes
read_db $::env(ITP_DB)
read_constraints $mode
if {$mode eq "func"} {
  require_constrained
}
estimate_parasitics -placement

# Summary at the slow corner, then the clock gates at both
set file $itp_reports/timing_$mode.txt
set summary [format "%s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps (ideal clocks, before the tree)" \
  $mode [worst_ps slow max] [tns_ps slow] [worst_ps slow min]]
puts "report: $summary"
set out [open $file w]
puts $out $summary
foreach line [gating_lines place $mode $scenes] {
  puts "report: $line"
  puts $out $line
}
close $out
report_checks -scenes slow -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end >> $file
report_checks -scenes slow -path_delay max -fields {slew cap input_pins fanout} -digits 1 >> $file
report_check_types -scenes slow -max_slew -max_capacitance -max_fanout -violators >> $file
report_gating_paths $file $scenes

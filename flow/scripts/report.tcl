# Timing report at the slow corner

source [file join [file dirname [info script]] common.tcl]
set mode $::env(ITP_MODE)
read_libraries
read_db $::env(ITP_DB)
read_constraints $mode

if {$mode eq "func"} {
  require_constrained
}
estimate_parasitics -placement

set wns [sta::worst_slack_cmd max]
set tns [sta::total_negative_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set file $itp_reports/timing_$mode.txt
set summary [format "%s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps (ideal clocks, before the tree)" \
  $mode [sta::time_sta_ui $wns] [sta::time_sta_ui $tns] [sta::time_sta_ui $hold]]
puts "report: $summary"
set out [open $file w]
puts $out $summary
close $out
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end >> $file
report_checks -path_delay max -fields {slew cap input_pins fanout} -digits 1 >> $file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file

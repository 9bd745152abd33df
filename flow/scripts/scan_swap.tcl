# Scan flops

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan.tcl]
load_stage 5_pdn

set swapped [swap_scan_flops]
puts "scan: $swapped flops swapped for their scan twins"

save_stage 6_scan

# Global placement

source [file join [file dirname [info script]] common.tcl]
load_stage 6_scan

# Scan inputs stay open until the chains are stitched after this stage
read_constraints func

note "global placement"
global_placement -timing_driven -density 0.60
note "done"
estimate_parasitics -placement
report_worst_slack -max

save_stage 7_global

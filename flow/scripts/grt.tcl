# Global route

source [file join [file dirname [info script]] late.tcl]
set scenes {slow fast}
load_stage cts $scenes
read_timing func
retime_ports func

# Set layers and capacity
set_routing_layers -signal $tech(min_routing_layer)-$tech(max_routing_layer) -clock M4-$tech(max_routing_layer)
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3-$tech(max_routing_layer) 0.25

note "global route"
global_route -congestion_iterations 100 -congestion_report_file $itp_reports/grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repair on the routed estimate, the scan paths timed for hold. The setup
# repair aims 5 ps above the stage margin, which legalizing and rerouting
# the new cells took back.
note "repair"
set margin [expr {$tech(setup_margin,grt) + 5}]
free_test_controls
set_max_fanout 32 [get_ports {scan_en test_mode}]
repair_design
hold_test_controls
repair_timing -setup -setup_margin $margin
free_test_controls
repair_timing -hold -hold_margin 5 -setup_margin $margin
hold_test_controls

# Legalize the new cells and reroute the nets they touch
note "incremental route"
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $itp_reports/grt_congestion_final.rpt
estimate_parasitics -global_routing -spef_file $itp_flow/grt.spef
check_placement -verbose

report_stage grt $tech(setup_margin,grt) $scenes
check_slvt
save_stage grt

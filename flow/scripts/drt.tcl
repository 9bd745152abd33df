# Detailed route, fill and the first extracted timing

source [file join [file dirname [info script]] late.tcl]
set scenes {slow fast}
load_stage grt $scenes

# Fill every row ahead of the router, which then sees the decap cells'
# metal. Decap cells added after routing can break spacing to the wires.
note "fill"
filler_placement $tech(fill_cells)
global_connect
check_placement -verbose

note "detailed route"
set_routing_layers -signal $tech(min_routing_layer)-$tech(max_routing_layer) -clock M4-$tech(max_routing_layer)
detailed_route -output_drc $itp_reports/drt_drc.rpt -save_guide_updates -verbose 1
note "routed"
puts "drt: [router_violations $itp_reports/drt_drc.rpt] violations"

# Save ahead of extraction, which drops the router's patches
global_connect
save_stage route
write_def $itp_flow/route.def

read_timing func
extract_and_read route $scenes
retime_ports func
report_stage route $tech(setup_margin,final) $scenes

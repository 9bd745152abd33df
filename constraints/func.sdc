# ITP constraints, functional mode (ps, fF)

# The core clock's period in ps: the specification's 1176 (850 MHz), or a
# speed grade's, given in the environment as ITP_CLK_PERIOD (1000 for the
# 1.0 GHz grade). The flow builds at the grade; each sign-off names its own.
if {[info exists ::env(ITP_CLK_PERIOD)]} {
  set ::itp_clk_period $::env(ITP_CLK_PERIOD)
} else {
  set ::itp_clk_period 1176
}

# Clocks
create_clock -name clk -period $::itp_clk_period [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test controls
# Scan shifting is off in functional operation
set_case_analysis 0 [get_ports scan_en]
# Functional operation uses the synchronized resets
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The macros have a typical view only, so they take twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# Count port budgets from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]

# North edge: fetch and probe ports
set_input_delay {*}$clk_outside -max 530 [get_ports {fetch_* itlb_req_*}]
set_input_delay {*}$clk_outside -min 0 [get_ports {fetch_* itlb_req_*}]
set_output_delay {*}$clk_outside -max 530 [get_ports itlb_rsp_*]
set_output_delay {*}$clk_outside -min 0 [get_ports itlb_rsp_*]

# North and south edges: fill bus
set_input_delay {*}$clk_outside -max 590 [get_ports fill_in_*]
set_input_delay {*}$clk_outside -min 0 [get_ports fill_in_*]
set_output_delay {*}$clk_outside -max 590 [get_ports fill_out_*]
set_output_delay {*}$clk_outside -min 0 [get_ports fill_out_*]

# South edge: L2 page-table port
set_input_delay {*}$clk_outside -max 650 [get_ports {l2_req_ready l2_rsp_valid l2_rsp_id* l2_rsp_pte*}]
set_input_delay {*}$clk_outside -min 0 [get_ports {l2_req_ready l2_rsp_valid l2_rsp_id* l2_rsp_pte*}]
set_output_delay {*}$clk_outside -max 650 [get_ports {l2_req_valid l2_req_addr* l2_req_id* l2_rsp_ready}]
set_output_delay {*}$clk_outside -min 0 [get_ports {l2_req_valid l2_req_addr* l2_req_id* l2_rsp_ready}]

# West edge: redirect
set_input_delay {*}$clk_outside -max 650 [get_ports redirect_*]
set_input_delay {*}$clk_outside -min 0 [get_ports redirect_*]

# West edge: APB on pclk
set_input_delay {*}$pclk_outside -max 4000 [get_ports apb_p* -filter "direction == input"]
set_input_delay {*}$pclk_outside -min 0 [get_ports apb_p* -filter "direction == input"]
set_output_delay {*}$pclk_outside -max 4000 [get_ports apb_p* -filter "direction == output"]
set_output_delay {*}$pclk_outside -min 0 [get_ports apb_p* -filter "direction == output"]

# Scan: chains 0 to 6 on clk, chain 7 on pclk
set clk_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$clk_outside -max 2000 [get_ports scan_en]
set_input_delay {*}$clk_outside -min 0 [get_ports scan_en]
set_input_delay {*}$pclk_outside -max 2000 -add_delay [get_ports scan_en]
set_input_delay {*}$pclk_outside -min 0 -add_delay [get_ports scan_en]
set_input_delay {*}$clk_outside -max 2000 $clk_scan_in
set_input_delay {*}$clk_outside -min 0 $clk_scan_in
set_output_delay {*}$clk_outside -max 2000 $clk_scan_out
set_output_delay {*}$clk_outside -min 0 $clk_scan_out
set_input_delay {*}$pclk_outside -max 2000 [get_ports {scan_in[7]}]
set_input_delay {*}$pclk_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$pclk_outside -max 2000 [get_ports {scan_out[7]}]
set_output_delay {*}$pclk_outside -min 0 [get_ports {scan_out[7]}]
# The scan budgets hold in shift mode only: the tester drives scan_in only
# while shifting, and the clk chains' 2 ns exceeds the functional period.
# Hold stays checked.
set_false_path -setup -from [get_ports scan_in*]
# The tester strobes scan_out only while shifting, for the same reason.
# Hold stays checked.
set_false_path -setup -to [get_ports scan_out*]

# Resets: each enters its own two-flop synchronizer
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock pclk [get_ports presetn]
# rst_n is asynchronous to clk, so its wire is bounded to one clk period
set_max_delay $::itp_clk_period -ignore_clock_latency -from [get_ports rst_n]
# An asynchronous input has no hold relation to clk
set_false_path -hold -from [get_ports rst_n]
# presetn is asynchronous to pclk and gets the same bound as rst_n, since
# the pclk period would allow far more than its wire needs
set_max_delay $::itp_clk_period -ignore_clock_latency -from [get_ports presetn]
# An asynchronous input has no hold relation to pclk
set_false_path -hold -from [get_ports presetn]

# Crossings between clk and pclk
# The clocks are asynchronous. The handshake levels and the clk domain's
# reset state enter two-flop synchronizers, and the held address and data
# registers are sampled only once those levels agree, so each path is
# bounded to one clk period.
set_max_delay $::itp_clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# Asynchronous clocks have no hold relation
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# Same bound from pclk to clk, for the same reason
set_max_delay $::itp_clk_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Asynchronous clocks have no hold relation
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

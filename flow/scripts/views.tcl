# Hand-off views of the final layout

source [file join [file dirname [info script]] late.tcl]
set corner $::env(ITP_CORNER)
set views $itp_flow/views
file mkdir $views
read_libraries $corner
read_db $itp_flow/final.odb
set_dont_use $tech(dont_use)

# Time from the SDC without driving cells, which the timing model would
# otherwise count into every arc
set ::clock_tree_built 1
read_sdc $views/itp.sdc
source $itp_setup/rc.tcl
read_spef $itp_flow/final.spef
set_propagated_clock [all_clocks]

note "timing model at $corner"
write_timing_model -library_name itp_$corner -cell_name itp $views/itp_$corner.lib

# Corner-free views, once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/itp.lef
  write_verilog -remove_cells [concat $tech(fill_cells) $tech(tap_cell)] $views/itp.v
  file copy -force $itp_flow/final.spef $views/itp.spef
}

# Extraction of the routed layout with the study's grounded fill

source $::env(ITP_SETUP)/tech.tcl
read_db $::env(ITP_DB)
set block [ord::get_db_block]

# Add the fill as wires of VSS, which the extraction counts as ground
set fill [odb::dbSWire_create [$block findNet VSS] ROUTED]
source $::env(ITP_FILL)
puts "rc_fill_extract: [llength [$fill getWires]] fill wires on VSS"

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $tech(platform_dir)/rcx_patterns.rules
write_spef $::env(ITP_SPEF)

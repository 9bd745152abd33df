# Extraction of the routed layout with the study's fill

source $::env(ITP_SETUP)/tech.tcl
read_db $::env(ITP_DB)
set block [ord::get_db_block]

# Draw the fill as wires of VSS, which the extraction counts as ground, or
# as fill objects
set kind $::env(ITP_FILL_KIND)
if {$kind eq "wires"} {
  set fill [odb::dbSWire_create [$block findNet VSS] ROUTED]
  proc fill_box {layer x1 y1 x2 y2} {
    odb::dbSBox_create $::fill $layer $x1 $y1 $x2 $y2 STRIPE
  }
} elseif {$kind eq "objects"} {
  proc fill_box {layer x1 y1 x2 y2} {
    odb::dbFill_create $::block 0 0 $layer $x1 $y1 $x2 $y2
  }
} else {
  error "rc_fill_extract: ITP_FILL_KIND must be wires or objects, not $kind"
}
source $::env(ITP_FILL)
puts "rc_fill_extract: [llength [$block getFills]] fill objects, [expr {$kind eq "wires" ? [llength [$fill getWires]] : 0}] fill wires on VSS"

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $tech(platform_dir)/rcx_patterns.rules
write_spef $::env(ITP_SPEF)

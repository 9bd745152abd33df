# Leakage at the slow corner

source flow/scripts/common.tcl
set db $::env(ITP_LEAK_DB)
set out_file $::env(ITP_LEAK_OUT)
read_libraries slow
read_db $db
read_sdc [mode_sdc func]

# Leakage needs no activity; the groups are OpenSTA's
sta::redirect_string_begin
report_power -digits 6
set text [sta::redirect_string_end]
set found {}
foreach line [split $text \n] {
  if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total]} {
    dict set found $group $leakage
  }
}
foreach group {Sequential Combinational Clock Macro Total} {
  if {![dict exists $found $group]} {
    error "leakage: no $group line in report_power:\n$text"
  }
}

# Logic cells by threshold flavour, without fill, decap and taps
set flavours {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
  if {[string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]} continue
  if {[regexp {_(R|L|SL)$} [$master getName] -> flavour]} {
    dict incr flavours $flavour
  }
}

set out [open $out_file w]
puts $out [format "leakage at SS, 0.63 V, 100 C of %s" $db]
foreach group {Sequential Combinational Clock Macro Total} {
  puts $out [format "  %-14s %8.3f mW" $group [expr {[dict get $found $group] * 1e3}]]
}
puts $out [format "  %-14s %8.3f mW" "logic and tree" \
  [expr {([dict get $found Sequential] + [dict get $found Combinational] + [dict get $found Clock]) * 1e3}]]
foreach flavour {L R SL} {
  puts $out [format "  cells %-8s %8d" $flavour [expr {[dict exists $flavours $flavour] ? [dict get $flavours $flavour] : 0}]]
}
close $out
puts "leakage: wrote $out_file"

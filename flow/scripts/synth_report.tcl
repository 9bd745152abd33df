# Synthesis report

source [file join [file dirname [info script]] common.tcl]
read_physical_libraries
read_libraries
read_verilog $itp_flow/synth.v
link_design itp

set logic 0
set buffers 0
set ties 0
set flops 0
set macros 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_SL $name]} { incr slvt }
  if {[regexp {^(BUF|HB)} $name]} {
    incr buffers
  } elseif {[string match TIE* $name]} {
    incr ties
  } else {
    incr logic
    if {[$master isSequential]} { incr flops }
  }
}
set total [expr {$logic + $buffers + $ties}]
set report [open $itp_reports/synth.txt w]
foreach line [list \
  "cells $total" \
  "logic_cells $logic (without buffers and ties)" \
  "buffers $buffers" \
  "ties $ties" \
  "flops $flops" \
  "macros $macros" \
  [format "cell_area_um2 %.1f" $cell_area] \
  [format "macro_area_um2 %.1f" $macro_area] \
  [format "slvt_pct %.1f" [expr {100.0 * $slvt / max($total, 1)}]]] {
  puts "synth: $line"
  puts $report $line
}
close $report

# Instance boxes by unit, for the layout picture
#
# Usage: ITP_DB=DB ITP_OUT=CSV openroad -no_init -exit scripts/layout_dump.tcl

read_db $::env(ITP_DB)
set block [ord::get_db_block]
set out [open $::env(ITP_OUT) w]

# Write the die
set die [$block getDieArea]
puts $out "die,[$die xMin],[$die yMin],[$die xMax],[$die yMax],die"

# Name each instance's unit by its hierarchy
proc unit_of {name master} {
  foreach {pattern unit} {
    spare_* spares
    *u_guest_cache* guest_cache
    *u_host_cache* host_cache
    *u_nested_tlb* nested_tlb
    *u_l2_port* l2_port
    *gen_context* contexts
    *u_walk_pipeline* walk_pipeline
    *u_prefetch_tlb* prefetch_tlb
    *u_recent_pages* recent_pages
    *u_crossing_* crossing
    *u_fill_pipeline* fill_pipeline
    *u_registers* registers
  } {
    if {[string match $pattern $name]} { return $unit }
  }
  if {[string match TAP* $master] || [string match FILL* $master] || [string match DECAP* $master]} { return physical }
  return other
}

foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    set unit macro
  } else {
    set unit [unit_of [$inst getName] $master]
  }

  # Mark a spare that a metal-only change put to use, by its driven output
  if {$unit eq "spares"} {
    foreach pin {Y QN} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { set unit spares_used }
    }
  }
  puts $out "cell,[$box xMin],[$box yMin],[$box xMax],[$box yMax],$unit"
}
close $out
puts "layout_dump: wrote $::env(ITP_OUT)"

# Bad input for check_spares: a hole in the fabric

read_db $::env(ITP_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Remove the full clusters whose cells lie west of 60 um between 40 and 100 um
set removed [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(spare_f\d+)_} [$inst getName] -> prefix]} continue
  lassign [$inst getLocation] x y
  if {$x < 60 * $dbu && $y > 40 * $dbu && $y < 100 * $dbu} {
    dict set removed $prefix 1
  }
}
foreach inst [$block getInsts] {
  if {[regexp {^(spare_f\d+)_} [$inst getName] -> prefix] && [dict exists $removed $prefix]} {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 0 }
    }
    odb::dbInst_destroy $inst
  }
}
puts "case: [dict size $removed] full clusters removed"
write_db $::env(ITP_CASE_DB)

# Floorplan check

set root [file normalize [file join [file dirname [info script]] ..]]
set ::env(ITP_SETUP) [expr {[info exists ::env(ITP_SETUP)] ? $::env(ITP_SETUP) : "$root/build/setup"}]
set ::env(ITP_FLOW) [expr {[info exists ::env(ITP_FLOW)] ? $::env(ITP_FLOW) : "$root/build/flow"}]
set ::env(ITP_THREADS) [expr {[info exists ::env(ITP_THREADS)] ? $::env(ITP_THREADS) : 4}]
source $root/flow/scripts/common.tcl

set passed 0
set failed 0
proc judge {condition text} {
  global passed failed
  if {[uplevel 1 [list expr $condition]]} {
    incr passed
    puts "check_floorplan: pass $text"
  } else {
    incr failed
    puts "check_floorplan: FAIL $text"
  }
}
proc give_up {text} {
  puts "check_floorplan: FAIL $text"
  exit 1
}

# The specification's floorplan targets
set target_utilization 53.0
set target_aspect 1.5
set min_channel_rows 14.0
set keep_out 2.0

# Read the settings the flow ran with
set settings [expr {[info exists ::env(ITP_SETTINGS)] ? $::env(ITP_SETTINGS) : "$::env(ITP_SETUP)/tech.tcl"}]
if {![file exists $settings]} { give_up "no settings at $settings" }
array unset tech
source $settings
foreach key {max_routing_layer min_routing_layer} {
  if {![info exists tech($key)]} { give_up "settings lack $key" }
}

# Utilization at the floorplan, in a database of its own
set floorplan [expr {[info exists ::env(ITP_FLOORPLAN_DB)] ? $::env(ITP_FLOORPLAN_DB) : "$::env(ITP_FLOW)/1_floorplan.odb"}]
if {![file exists $floorplan]} { give_up "no floorplan database at $floorplan" }
puts "check_floorplan: reading $floorplan"
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan
set floorplan_block [[$floorplan_db getChip] getBlock]
set floorplan_core [$floorplan_block getCoreArea]
set area 0.0
foreach inst [$floorplan_block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
}
set floorplan_core_area [expr {[$floorplan_core dx] * double([$floorplan_core dy])}]
odb::dbDatabase_destroy $floorplan_db

# Read the placed design
set design [expr {[info exists ::env(ITP_DB)] ? $::env(ITP_DB) : "$::env(ITP_FLOW)/place.odb"}]
if {![file exists $design]} { give_up "no placed design at $design" }
puts "check_floorplan: reading $design"
switch [file extension $design] {
  .odb { read_db $design }
  .def { read_physical_libraries; read_def $design }
  default { give_up "cannot read $design" }
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Utilization at the floorplan counts the spare cells that placement adds
set spare_area 0.0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [$master getWidth] * double([$master getHeight])}]
  }
}
set utilization [expr {100.0 * ($area + $spare_area) / $floorplan_core_area}]
judge {abs($utilization - $target_utilization) <= 1.0} [format "utilization at the floorplan %.2f%% with %.1f um2 of spares (%.0f%% +-1)" \
  $utilization [expr {$spare_area / ($dbu * $dbu)}] $target_utilization]
set core [$block getCoreArea]
set die [$block getDieArea]
proc um {value} { return [expr {$value / double($::dbu)}] }

# Outline
set aspect [expr {[$core dx] / double([$core dy])}]
judge {abs($aspect - $target_aspect) <= 0.01 * $target_aspect} [format "core %.2f x %.2f um, aspect %.3f (%.1f)" [um [$core dx]] [um [$core dy]] $aspect $target_aspect]

# Macros by master and name
proc macro {master pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} { lappend found $inst }
  }
  if {[llength $found] != 1} { give_up "expected one $master matching $pattern, found [llength $found]" }
  return [lindex $found 0]
}
set guest_tag [macro fakeram7_64x256 *u_guest_cache*u_tag_ram*]
set guest_pointer [macro fakeram7_64x256 *u_guest_cache*u_pointer_ram*]
set host_tag [macro fakeram7_64x256 *u_host_cache*u_tag_ram*]
set host_pointer [macro fakeram7_64x256 *u_host_cache*u_pointer_ram*]
set nested_tag [macro fakeram_256x128 *u_nested_tlb*u_tag_ram*]
set translation_0 [macro fakeram_256x128 *u_nested_tlb*u_translation_ram_0*]
set translation_1 [macro fakeram_256x128 *u_nested_tlb*u_translation_ram_1*]
set macros [list $guest_tag $guest_pointer $host_tag $host_pointer $nested_tag $translation_0 $translation_1]
set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { incr count }
}
judge {$count == 7} "seven macros ($count)"

# Orientation: R0 or MY, and pins facing each channel
foreach {inst orient} [list $guest_tag MY $host_tag MY $guest_pointer R0 $host_pointer R0 \
                          $nested_tag R0 $translation_0 MY $translation_1 R0] {
  judge {[$inst getOrient] eq $orient} "[$inst getName] is $orient ([$inst getOrient])"
}
foreach inst $macros {
  judge {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} "[$inst getName] is fixed ([$inst getPlacementStatus])"
}

# Arrangement
proc box {inst} { return [$inst getBBox] }
judge {[[box $guest_tag] yMin] >= [[box $host_tag] yMax] && [[box $guest_pointer] yMin] >= [[box $host_pointer] yMax]} \
  "guest pair stands above the host pair"
judge {[[box $guest_tag] xMin] == [[box $host_tag] xMin] && [[box $guest_pointer] xMin] == [[box $host_pointer] xMin]} \
  "the pairs are aligned"
judge {[[box $guest_tag] xMax] < [[box $guest_pointer] xMin]} "tag macros stand west of the pointer macros"
set west_of_caches [expr {min([[box $guest_tag] xMin], [[box $host_tag] xMin])}]
set east_of_tlb [expr {max([[box $nested_tag] xMax], [[box $translation_0] xMax], [[box $translation_1] xMax])}]
judge {$east_of_tlb <= $west_of_caches} "nested TLB stands west of the walk caches"
judge {[[box $translation_0] xMax] < [[box $nested_tag] xMin]} "first translation macro faces the nested-TLB tag macro across a channel"
judge {[[box $translation_1] xMax] <= [[box $translation_0] xMin]} "second translation macro stands back to back, west of the first"

# Channels: rows at least 14 um wide, with tap cells in them
proc channel {name west east} {
  global block min_channel_rows
  set x0 [[box $west] xMax]
  set x1 [[box $east] xMin]
  set y0 [expr {max([[box $west] yMin], [[box $east] yMin])}]
  set y1 [expr {min([[box $west] yMax], [[box $east] yMax])}]
  set widest 0
  set narrowest 1e12
  set rows 0
  foreach row [$block getRows] {
    set bbox [$row getBBox]
    if {[$bbox yMin] < $y0 || [$bbox yMax] > $y1} continue
    set width [expr {min([$bbox xMax], $x1) - max([$bbox xMin], $x0)}]
    if {$width <= 0} continue
    incr rows
    set narrowest [expr {min($narrowest, $width)}]
  }
  set taps 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} continue
    set bbox [$inst getBBox]
    if {[$bbox xMin] >= $x0 && [$bbox xMax] <= $x1 && [$bbox yMin] >= $y0 && [$bbox yMax] <= $y1} { incr taps }
  }
  judge {$rows > 0 && [um $narrowest] >= $min_channel_rows} [format "%s channel: %d rows, narrowest %.2f um (at least %.0f)" $name $rows [um $narrowest] $min_channel_rows]
  judge {$taps > 0} "$name channel has $taps tap cells"
}
channel guest $guest_tag $guest_pointer
channel host $host_tag $host_pointer
channel "nested TLB" $translation_0 $nested_tag

# Keep-outs: no standard cell within 2 um of a macro
set intruders {}
set margin [expr {round($keep_out * $dbu)}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
  set bbox [$inst getBBox]
  foreach macro $macros {
    set mbox [box $macro]
    if {[$bbox xMax] > [$mbox xMin] - $margin && [$bbox xMin] < [$mbox xMax] + $margin &&
        [$bbox yMax] > [$mbox yMin] - $margin && [$bbox yMin] < [$mbox yMax] + $margin} {
      lappend intruders [$inst getName]
    }
  }
}
judge {[llength $intruders] == 0} "no cell within $keep_out um of a macro ([llength $intruders][expr {[llength $intruders] ? ": [lrange $intruders 0 4]" : ""}])"

# Pin sides by prefix; fill bus pins over the macro field
set field_x0 [expr {min([[box $translation_1] xMin], [[box $translation_0] xMin])}]
set sides {
  fetch_ north itlb_ north fill_out_ north
  l2_ south fill_in_ south
  redirect_ west apb_ west clk west pclk west rst_n west presetn west scan_ west test_mode west
}
set misplaced {}
set unplaced {}
set high_pins {}
set max_level [[[ord::get_db_tech] findLayer $tech(max_routing_layer)] getRoutingLevel]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set side ""
  foreach {prefix edge} $sides {
    if {[string match $prefix* $name] && ($prefix ne "clk" || $name eq "clk")} { set side $edge; break }
  }
  set pins [$bterm getBPins]
  if {![llength $pins] || $side eq ""} {
    lappend unplaced $name
    continue
  }
  foreach bpin $pins {
    foreach pin_box [$bpin getBoxes] {
      if {[[$pin_box getTechLayer] getRoutingLevel] > $max_level} { lappend high_pins $name }
      set here ""
      if {[$pin_box yMax] == [$die yMax]} { set here north }
      if {[$pin_box yMin] == [$die yMin]} { set here south }
      if {[$pin_box xMin] == [$die xMin]} { set here west }
      if {[$pin_box xMax] == [$die xMax]} { set here east }
      set east_part [expr {[$pin_box xMin] >= $field_x0}]
      if {$here ne $side || ($side ne "west" && $east_part != [string match fill_* $name])} {
        lappend misplaced "$name ($here)"
      }
    }
  }
}
judge {[llength $unplaced] == 0} "every port has a pin and a side ([llength $unplaced] without[expr {[llength $unplaced] ? ": [lrange $unplaced 0 4]" : ""}])"
judge {[llength $misplaced] == 0} "pins on their edges, fill bus over the macro field ([llength $misplaced] misplaced[expr {[llength $misplaced] ? ": [lrange $misplaced 0 4]" : ""}])"

# Signal layers M1 to M7, supply straps on M8 and M9
judge {$tech(max_routing_layer) eq "M7"} "signal routing ends on M7 (MAX_ROUTING_LAYER $tech(max_routing_layer))"
judge {[llength $high_pins] == 0} "no signal pin above $tech(max_routing_layer) ([llength $high_pins])"
foreach supply {VDD VSS} {
  set net [$block findNet $supply]
  if {$net eq "NULL"} {
    judge 0 "$supply net exists"
    continue
  }
  set layers {}
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [$shape getWireShapeType] eq "STRIPE"} {
        set layer [[$shape getTechLayer] getName]
        if {$layer ni $layers} { lappend layers $layer }
      }
    }
  }
  judge {[lsort $layers] eq {M8 M9}} "$supply straps on M8 and M9 ([lsort $layers])"
  set pin_layers {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach pin_box [$bpin getBoxes] {
        set layer [[$pin_box getTechLayer] getName]
        if {$layer ni $pin_layers} { lappend pin_layers $layer }
      }
    }
  }
  judge {$pin_layers eq {M9}} "$supply block pins on M9 ($pin_layers)"
}

puts "$passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]

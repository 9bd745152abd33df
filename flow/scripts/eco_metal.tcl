# Metal-only ECO on spare cells

source [file join [file dirname [info script]] late.tcl]
source [file join [file dirname [info script]] clock_gates.tcl]
package require json

set scenes {slow fast}
set start_db $::env(ITP_ECO_START)
set start_spef [file rootname $start_db].spef
set patch_file $::env(ITP_ECO_PATCH)
set reach [expr {$tech(eco_reach_pitches) * $tech(spare_pitch)}]
set hold_margin $tech(eco_hold_margin)
set started [clock seconds]

# Resume a route that stopped on a pin without an access point
set resume [info exists ::env(ITP_ECO_RESUME)]
set report [open $itp_reports/eco_metal.txt [expr {$resume ? "a" : "w"}]]
proc say {text} {
  puts "eco: $text"
  puts $::report $text
  flush $::report
}

read_libraries $scenes
if {$resume} {
  read_db $itp_flow/eco_route.odb
} else {
  read_db $start_db
}
set_dont_use $tech(dont_use)
read_timing func
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} { return [expr {$value / double($::dbu)}] }
proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Names in the netlist escape the brackets of a register's name
proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

proc endpoint_slacks {pins scene side} {
  set worst ""
  foreach pin $pins {
    set paths [find_timing_paths -to $pin -scenes $scene -path_delay $side]
    foreach path $paths {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
  }
  return $worst
}

# Detailed route. On DRT-1231 take the wires off the named pins' nets and
# route again in a new session, as the timing ECO does.
proc route_changed {attempt} {
  global tech itp_flow itp_reports block
  set_routing_layers -signal $tech(min_routing_layer)-$tech(max_routing_layer) -clock M4-$tech(max_routing_layer)
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $itp_reports/eco_metal_drc.rpt -save_guide_updates -verbose 1} message]
  set log [utl::teeStringEnd]
  if {!$failed} {
    say "route attempt $attempt finished, [router_violations $itp_reports/eco_metal_drc.rpt] violations"
    global_connect
    return
  }
  if {$attempt >= 3} {
    error "the route stopped ($message)"
  }
  set cleared 0
  foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log] {
    set split [string last / $pin]
    set owner [string range $pin 0 [expr {$split - 1}]]
    set inst [$block findInst $owner]
    if {$inst eq "NULL"} continue
    set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
    if {$iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL" || [set wire [$net getWire]] eq "NULL"} continue
    odb::dbWire_destroy $wire
    incr cleared
    say "no access point at $pin, wire of [$net getName] removed"
  }
  if {!$cleared} {
    error "the route stopped and named no pin to clear ($message)"
  }
  save_stage eco_route
  set status [open $itp_reports/eco_metal_round.txt w]
  puts $status "route again, attempt [expr {$attempt + 1}]"
  close $status
  exit
}

proc finish {} {
  global itp_flow scenes tech started
  save_stage final
  write_def $itp_flow/final.def
  extract_and_read final $scenes
  retime_ports func
  report_stage final $tech(setup_margin,final) $scenes
  set after_setup [worst_ps slow max]
  set after_hold [tcl::mathfunc::min [worst_ps slow min] [worst_ps fast min]]
  say [format "after: setup WNS %.1f ps at slow, hold WNS %.1f ps (slow %.1f, fast %.1f)" \
    $after_setup $after_hold [worst_ps slow min] [worst_ps fast min]]
  say [format "run time %.1f min" [expr {([clock seconds] - $started) / 60.0}]]
  set status [open $::itp_reports/eco_metal_round.txt w]
  puts $status "done"
  close $status
}

if {$resume} {
  set in [open $itp_reports/eco_metal_round.txt]
  regexp {attempt (\d+)} [read $in] -> attempt
  close $in
  route_changed $attempt
  file delete $itp_flow/eco_route.odb
  finish
  exit
}

# Timing of the start
foreach scene $scenes {
  read_spef -corner $scene $start_spef
}
retime_ports func
say [format "start %s: setup WNS %.1f ps at slow, hold WNS %.1f ps (slow %.1f, fast %.1f)" $start_db \
  [worst_ps slow max] [tcl::mathfunc::min [worst_ps slow min] [worst_ps fast min]] [worst_ps slow min] [worst_ps fast min]]

# Read the patch
set in [open $patch_file]
set patch [json::json2dict [read $in]]
close $in
set cells [dict get $patch cells]
set leaves [dict get $patch leaves]
set registers [dict get $patch registers]
set endpoints [dict get $patch endpoints]
set patch_points [expr {[dict exists $patch points] ? [dict get $patch points] : {}}]
set kept [expr {[dict exists $patch kept] ? [dict get $patch kept] : {}}]
say "patch $patch_file: [llength $cells] cells, [llength $registers] new registers, [llength $endpoints] endpoints,\
  [llength $patch_points] points, [llength $leaves] leaves"
if {![llength $endpoints] && ![llength $patch_points] && ![llength $registers]} {
  error "the patch changes no endpoint"
}

# A point's net takes the patch output, and its driver moves to a net of its
# own that carries the old value to the patch and to the inputs that keep it
set point_of [dict create]
set point_drivers {}
foreach point $patch_points {
  set inst [find_inst [dict get $point instance]]
  if {$inst eq "NULL" || [set iterm [$inst findITerm [dict get $point pin]]] eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "point: no net on [dict get $point instance]/[dict get $point pin] in the layout"
  }
  dict set point_of [dict get $point instance]/[dict get $point pin] [llength $point_drivers]
  dict set point_of old:[dict get $point old_net] [llength $point_drivers]
  lappend point_drivers $iterm
}

# Free spares by cell, with their cluster
set free [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(spare_[fl]\d+)_} [$inst getName] -> cluster]} continue
  set master [[$inst getMaster] getName]
  if {[string match TIE* $master] || [string match ICG* $master]} continue
  set output [expr {[string match SDF* $master] ? "QN" : "Y"}]
  if {[[$inst findITerm $output] getNet] ne "NULL"} continue
  dict lappend free $master [list $inst {*}[centre_of $inst] $cluster]
}

# Layout nets of the leaves
set net_of [dict create]
set old_leaves [dict create]
set fixed [dict create]
set touched [dict create]
foreach leaf $leaves {
  set name [dict get $leaf net]
  switch [dict get $leaf kind] {
    register - cell - macro - gate {
      set inst [find_inst [dict get $leaf instance]]
      if {$inst eq "NULL"} {
        error "leaf $name: no instance [dict get $leaf instance] in the layout"
      }
      set iterm [$inst findITerm [dict get $leaf pin]]
      set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
      if {$net eq "NULL"} {
        error "leaf $name: [dict get $leaf instance]/[dict get $leaf pin] has no net in the layout"
      }
      dict set net_of $name $net
      dict lappend fixed $name [centre_of $inst]
      set key [dict get $leaf instance]/[dict get $leaf pin]
      if {[dict exists $point_of $key]} {
        dict set old_leaves $name [dict get $point_of $key]
      }
    }
    port {
      set bterm [$block findBTerm [dict get $leaf name]]
      if {$bterm eq "NULL" || [set net [$bterm getNet]] eq "NULL"} {
        error "leaf $name: no port [dict get $leaf name]"
      }
      # Take an input port's own buffer output
      set loads [$net getITerms]
      if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set buffer [[lindex $loads 0] getInst]
        set net [[$buffer findITerm Y] getNet]
        dict lappend fixed $name [centre_of $buffer]
      }
      dict set net_of $name $net
    }
    endpoint {
      # The net on a changed endpoint today, read before the rewiring
      set inst [find_inst [dict get $leaf instance]]
      if {$inst eq "NULL" || [set iterm [$inst findITerm [dict get $leaf pin]]] eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "leaf $name: no net on [dict get $leaf instance]/[dict get $leaf pin] in the layout"
      }
      set net [$iterm getNet]
      dict set net_of $name $net
      set driver [$net getFirstOutput]
      if {$driver ne "NULL"} {
        dict lappend fixed $name [centre_of [$driver getInst]]
      }
    }
    endpoint_port {
      set bterm [$block findBTerm [dict get $leaf name]]
      set driver [expr {$bterm eq "NULL" || [$bterm getNet] eq "NULL" ? "NULL" : [[$bterm getNet] getFirstOutput]}]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        error "leaf $name: port [dict get $leaf name] has no buffer"
      }
      set net [[[$driver getInst] findITerm A] getNet]
      dict set net_of $name $net
      set source [$net getFirstOutput]
      if {$source ne "NULL"} {
        dict lappend fixed $name [centre_of [$source getInst]]
      }
    }
    point {
      # A point's net, which carries the new value once the patch drives it
      if {![dict exists $point_of old:[dict get $leaf old_net]]} {
        error "leaf $name: no point on [dict get $leaf old_net]"
      }
      set driver [lindex $point_drivers [dict get $point_of old:[dict get $leaf old_net]]]
      dict set net_of $name [$driver getNet]
      dict lappend fixed $name [centre_of [$driver getInst]]
    }
    const {
      dict set net_of $name [list const [dict get $leaf value]]
    }
    default {
      error "leaf $name: unknown kind [dict get $leaf kind]"
    }
  }
}

# Endpoints, by layout pin
set endpoint_pins {}
foreach endpoint $endpoints {
  set name [dict get $endpoint net]
  if {[dict get $endpoint kind] eq "port"} {
    set bterm [$block findBTerm [dict get $endpoint name]]
    if {$bterm eq "NULL" || [set net [$bterm getNet]] eq "NULL"} {
      error "endpoint: no port [dict get $endpoint name]"
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      error "endpoint: port [dict get $endpoint name] has no buffer"
    }
    set pins [list [[$driver getInst] findITerm A]]
  } else {
    set inst [find_inst [dict get $endpoint instance]]
    if {$inst eq "NULL"} {
      error "endpoint: no instance [dict get $endpoint instance] in the layout"
    }
    set pins [list [$inst findITerm [dict get $endpoint pin]]]
    # Every copy of a clock gate shares its enable
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set old [[lindex $pins 0] getNet]
      set pins {}
      foreach iterm [$old getITerms] {
        if {[string match ICG* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq [dict get $endpoint pin]} {
          lappend pins $iterm
        }
      }
    }
  }
  foreach iterm $pins {
    lappend endpoint_pins [list $iterm $name]
    dict lappend fixed $name [centre_of [$iterm getInst]]
  }
}

# The points' nets and the inputs that keep their old values
foreach point $patch_points iterm $point_drivers {
  dict set net_of [dict get $point net] [$iterm getNet]
  dict lappend fixed [dict get $point net] [centre_of [$iterm getInst]]
}
set kept_pins {}
foreach pin $kept {
  set inst [find_inst [dict get $pin instance]]
  if {$inst eq "NULL" || [set iterm [$inst findITerm [dict get $pin pin]]] eq "NULL"} {
    error "kept input: no pin [dict get $pin instance]/[dict get $pin pin] in the layout"
  }
  if {![dict exists $point_of old:[dict get $pin old_net]]} {
    error "kept input [dict get $pin instance]/[dict get $pin pin]: no point on [dict get $pin old_net]"
  }
  lappend kept_pins [list $iterm [dict get $point_of old:[dict get $pin old_net]]]
}

# Patch items: cells and new registers, each with its pins' nets
set items {}
foreach cell $cells {
  lappend items [list cell [dict get $cell name] [dict get $cell type] [dict get $cell pins]]
}
foreach register $registers {
  set spare_type [lindex $tech(spare_full) 0]
  lappend items [list register [dict get $register name] $spare_type \
    [dict create D [dict get $register d] QN [dict get $register qn]] [dict get $register clock]]
}

# Place the items where their nets pull them: fixed pins first, then the
# items on shared nets, relaxed a few times
set position [dict create]
proc net_points {net skip} {
  global fixed position items_on
  set points {}
  if {[dict exists $fixed $net]} {
    lappend points {*}[dict get $fixed $net]
  }
  if {[dict exists $items_on $net]} {
    foreach other [dict get $items_on $net] {
      if {$other ne $skip && [dict exists $position $other]} {
        lappend points [dict get $position $other]
      }
    }
  }
  return $points
}
set items_on [dict create]
foreach item $items {
  dict for {pin net} [lindex $item 3] {
    dict lappend items_on $net [lindex $item 1]
  }
}
for {set pass 0} {$pass < 30} {incr pass} {
  foreach item $items {
    set points {}
    dict for {pin net} [lindex $item 3] {
      lappend points {*}[net_points $net [lindex $item 1]]
    }
    if {![llength $points]} continue
    set x 0.0
    set y 0.0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    dict set position [lindex $item 1] [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  }
}

# Where the fabric near an item has no spare of its type, a gate of another
# type does its work with inputs joined: pin of the spare, then pin of the
# patch cell
set substitutes {
  NOR2x1_ASAP7_75t_L {AOI21x1_ASAP7_75t_L {A1 A A2 A B B Y Y}}
  NAND2x1_ASAP7_75t_L {OAI21x1_ASAP7_75t_L {A1 A A2 A B B Y Y}}
  AND2x2_ASAP7_75t_L {AO22x1_ASAP7_75t_L {A1 A A2 B B1 A B2 B Y Y}}
  OR2x2_ASAP7_75t_L {AO22x1_ASAP7_75t_L {A1 A A2 A B1 B B2 B Y Y}}
  AOI21x1_ASAP7_75t_L {AOI22x1_ASAP7_75t_L {A1 A1 A2 A2 B1 B B2 B Y Y}}
  OAI21x1_ASAP7_75t_L {OAI22x1_ASAP7_75t_L {A1 A1 A2 A2 B1 B B2 B Y Y}}
  INVx1_ASAP7_75t_L {NAND2x1_ASAP7_75t_L {A A B A Y Y} NOR2x1_ASAP7_75t_L {A A B A Y Y}}
}
set substituted [dict create]
proc nearest_free {type x y} {
  global free
  set best ""
  set best_distance ""
  set index 0
  foreach candidate [expr {[dict exists $free $type] ? [dict get $free $type] : {}}] {
    lassign $candidate inst sx sy cluster
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return [list $best $best_distance]
}

# Take the nearest free spare of each item's cell, registers first
set assigned [dict create]
set ordered [concat [lsearch -all -inline -index 0 $items register] [lsearch -all -inline -index 0 $items cell]]
set worst_distance 0.0
foreach item $ordered {
  lassign $item kind name type pins
  if {![dict exists $position $name]} {
    error "patch $kind $name is connected to nothing in the layout"
  }
  lassign [dict get $position $name] x y
  lassign [nearest_free $type $x $y] best best_distance
  if {($best eq "" || $best_distance > $reach) && [dict exists $substitutes $type]} {
    foreach {other mapping} [dict get $substitutes $type] {
      lassign [nearest_free $other $x $y] other_best other_distance
      if {$other_best ne "" && $other_distance <= $reach && ($best eq "" || $other_distance < $best_distance
                                                          || $best_distance > $reach)} {
        set best $other_best
        set best_distance $other_distance
        dict set substituted $name [list $other $mapping]
      }
    }
    if {[dict exists $substituted $name]} {
      set original $type
      lassign [dict get $substituted $name] type mapping
      say [format "%s %s: no %s within %.1f um, a %s with inputs joined stands in" $kind $name $original $reach $type]
    }
  }
  if {$best eq "" || $best_distance > $reach} {
    set nearest [expr {$best eq "" ? "none left" : [format "the nearest is %.1f um away" $best_distance]}]
    say [format "STOP: no free spare %s within %.1f um of (%.1f, %.1f) for patch %s %s (%s). The change is larger than the fabric near it." \
      $type $reach $x $y $kind $name $nearest]
    close $report
    exit 1
  }
  set candidate [lindex [dict get $free $type] $best]
  dict set free $type [lreplace [dict get $free $type] $best $best]
  dict set assigned $name $candidate
  dict set position $name [lrange $candidate 1 2]
  set worst_distance [expr {max($worst_distance, $best_distance)}]
  say [format "%s %s (%s) on %s, %.1f um from its target (%.1f, %.1f)" $kind $name $type [[lindex $candidate 0] getName] \
    $best_distance $x $y]
}
say [format "%d spares used, farthest %.1f um from its target (reach %.1f um), %d standing in for another type" \
  [dict size $assigned] $worst_distance $reach [dict size $substituted]]

# Rewire the spares
global_route -start_incremental
proc layout_net {name} {
  global net_of block
  if {![dict exists $net_of $name]} {
    set net [odb::dbNet_create $block eco_$name]
    if {$net eq "NULL"} {
      error "could not create net eco_$name"
    }
    dict set net_of $name $net
  }
  return [dict get $net_of $name]
}
proc touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} {
    $net setDoNotTouch 0
    dict set ::touched [$net getName] $net
  }
}
# The clock's tree net that drives only sinks and whose driver lies nearest
proc nearest_leaf {clock x y} {
  global block
  set port [$block findBTerm $clock]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "no clock port $clock"
  }
  set best ""
  set nearest ""
  set queue [list [$port getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set buffers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![[$inst getMaster] isBlock] && [string match BUF* [[$inst getMaster] getName]]
          && [set out [[$inst findITerm Y] getNet]] ne "NULL"} {
        lappend queue $out
        incr buffers
      }
    }
    set driver [$net getFirstOutput]
    if {$buffers || $driver eq "NULL"} continue
    lassign [centre_of [$driver getInst]] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set nearest $net
    }
  }
  if {$nearest eq ""} {
    error "no leaf net on the $clock tree"
  }
  say [format "%s leaf %s, its buffer %.1f um away" $clock [$nearest getName] $best]
  return $nearest
}

# Move each point's driver to a net of its own. A register's scan path is
# not in the patch, which compares function only: the next flop's SI, and a
# chain's output buffer, must keep the old value or the chain breaks.
set old_nets {}
set scan_kept 0
foreach iterm $point_drivers {
  set net [$iterm getNet]
  touch $net
  set old [odb::dbNet_create $block eco_old_[llength $old_nets]]
  if {$old eq "NULL"} {
    error "could not create net eco_old_[llength $old_nets]"
  }
  set scan_loads {}
  foreach load [$net getITerms] {
    if {$load eq $iterm || ![$load isInputSignal]} continue
    set load_inst [$load getInst]
    if {[[$load getMTerm] getName] eq "SI"} {
      lappend scan_loads $load
    } elseif {[string match BUF* [[$load_inst getMaster] getName]]} {
      set out [[$load_inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        foreach port [$out getBTerms] {
          if {[string match scan_out* [$port getName]]} { lappend scan_loads $load }
        }
      }
    }
  }
  $iterm disconnect
  $iterm connect $old
  foreach load $scan_loads {
    $load disconnect
    $load connect $old
    incr scan_kept
  }
  touch $old
  lappend old_nets $old
}
dict for {name index} $old_leaves {
  dict set net_of $name [lindex $old_nets $index]
}
foreach pair $kept_pins {
  lassign $pair iterm index
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect [lindex $old_nets $index]
}
if {[llength $patch_points]} {
  say "[llength $point_drivers] points moved to nets of their own, [llength $kept_pins] inputs keep the old values,\
    $scan_kept scan inputs keep the old values"
}

proc tie_high_net {cluster} {
  global block
  set tie [$block findInst ${cluster}_tiehix1_0]
  if {$tie eq "NULL"} {
    error "cluster $cluster has no tie-high cell"
  }
  $tie setDoNotTouch 0
  set iterm [$tie findITerm H]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create $block ${cluster}_tie_high]
  }
  return [$iterm getNet]
}
foreach item $items {
  lassign $item kind name type pins clock
  lassign [dict get $assigned $name] inst sx sy cluster
  if {[dict exists $substituted $name]} {
    set joined [dict create]
    foreach {spare_pin patch_pin} [lindex [dict get $substituted $name] 1] {
      dict set joined $spare_pin [dict get $pins $patch_pin]
    }
    set pins $joined
  }
  $inst setDoNotTouch 0
  dict for {pin net_name} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "spare [$inst getName] has no pin $pin"
    }
    set target [layout_net $net_name]
    if {[lindex $target 0] eq "const"} {
      if {[lindex $target 1] == 0} continue
      set target [tie_high_net $cluster]
    }
    touch [$iterm getNet]
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $target
    touch $target
  }
  if {$kind eq "register"} {
    set clock_pin [$inst findITerm CLK]
    touch [$clock_pin getNet]
    switch [dict get $clock kind] {
      port {
        set tap [nearest_leaf [dict get $clock name] $sx $sy]
      }
      gate {
        set gate [find_inst [dict get $clock instance]]
        if {$gate eq "NULL"} {
          error "new register $name: no clock gate [dict get $clock instance] in the layout"
        }
        set tap ""
        set best ""
        foreach iterm [[[$gate findITerm ENA] getNet] getITerms] {
          set copy [$iterm getInst]
          if {![string match ICG* [[$copy getMaster] getName]]} continue
          lassign [centre_of $copy] cx cy
          set distance [expr {abs($cx - $sx) + abs($cy - $sy)}]
          if {$best eq "" || $distance < $best} {
            set best $distance
            set tap [[$copy findITerm GCLK] getNet]
          }
        }
      }
      default {
        error "new register $name: unknown clock [dict get $clock kind]"
      }
    }
    $clock_pin disconnect
    $clock_pin connect $tap
    touch $tap
    say "register $name clocked from [$tap getName]"
  }
  $inst setDoNotTouch 1
}
foreach pair $endpoint_pins {
  lassign $pair iterm net_name
  set target [layout_net $net_name]
  if {[lindex $target 0] eq "const"} {
    error "endpoint [[$iterm getInst] getName]/[[$iterm getMTerm] getName] becomes a constant, which needs a tie cell wired to it"
  }
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $target
  touch $target
}
foreach name [dict get $patch removed_registers] {
  say "register $name is gone from the new netlist and stays in place unused"
}

# Route the changed nets only: every other wire stays as it is
foreach {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
say "[dict size $touched] nets to route: [lrange [dict keys $touched] 0 19][expr {[dict size $touched] > 20 ? " ..." : ""}]"
global_route -end_incremental

# Hold on the changed endpoints, on the global route's estimate. Metal
# alone cannot resize or add a cell, so a short path takes the nearest free
# spare buffer as a delay in front of its endpoint, up to three in a row.
proc changed_pins {} {
  global endpoint_pins items assigned
  set pins {}
  foreach pair $endpoint_pins {
    lassign $pair iterm
    lappend pins [list $iterm [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
  }
  foreach item $items {
    if {[lindex $item 0] eq "register"} {
      set inst [lindex [dict get $assigned [lindex $item 1]] 0]
      lappend pins [list [$inst findITerm D] [get_pins [$inst getName]/D]]
    }
  }
  return $pins
}
set delay_cell $tech(eco_delay_cell)
set delays 0
for {set round 0} {$round <= 3} {incr round} {
  estimate_parasitics -global_routing
  set short {}
  foreach scene $scenes {
    set worst_hold ""
    set worst_setup ""
    foreach pair [changed_pins] {
      lassign $pair iterm pin
      set hold [endpoint_slacks [list $pin] $scene min]
      set setup [endpoint_slacks [list $pin] $scene max]
      if {$hold ne "" && ($worst_hold eq "" || $hold < $worst_hold)} { set worst_hold $hold }
      if {$setup ne "" && ($worst_setup eq "" || $setup < $worst_setup)} { set worst_setup $setup }
      if {$hold ne "" && $hold < $hold_margin && $iterm ni $short} { lappend short $iterm }
    }
    say [format "changed endpoints at %s on the global route: hold WNS %s ps, setup WNS %s ps" $scene \
      [expr {$worst_hold eq "" ? "none" : [format %.1f $worst_hold]}] \
      [expr {$worst_setup eq "" ? "none" : [format %.1f $worst_setup]}]]
  }
  if {![llength $short]} break
  if {$round == 3} {
    say "STOP: hold at [llength $short] changed endpoints stays below $hold_margin ps after three spare delays"
    close $report
    exit 1
  }
  global_route -start_incremental
  foreach iterm $short {
    lassign [centre_of [$iterm getInst]] x y
    set best ""
    set best_distance ""
    set index 0
    foreach candidate [expr {[dict exists $free $delay_cell] ? [dict get $free $delay_cell] : {}}] {
      lassign $candidate inst sx sy
      set distance [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    if {$best eq "" || $best_distance > $reach} {
      say "STOP: no free spare $delay_cell within $reach um of [[$iterm getInst] getName] to delay it for hold"
      close $report
      exit 1
    }
    set buffer [lindex [lindex [dict get $free $delay_cell] $best] 0]
    dict set free $delay_cell [lreplace [dict get $free $delay_cell] $best $best]
    $buffer setDoNotTouch 0
    set input [$buffer findITerm A]
    touch [$input getNet]
    $input disconnect
    set net [$iterm getNet]
    $iterm disconnect
    $input connect $net
    set delayed [odb::dbNet_create $block eco_hold_$delays]
    [$buffer findITerm Y] connect $delayed
    $iterm connect $delayed
    $buffer setDoNotTouch 1
    foreach touched_net [list $net $delayed] {
      touch $touched_net
      if {[set wire [$touched_net getWire]] ne "NULL"} { odb::dbWire_destroy $wire }
    }
    incr delays
    say [format "hold: %s/%s delayed by %s, %.1f um away" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
      [$buffer getName] $best_distance]
  }
  global_route -end_incremental
}
say "$delays spare buffers used as hold delays"
set rerouted_file [open $itp_reports/eco_metal_nets.txt w]
puts $rerouted_file [join [lsort [dict keys $touched]] \n]
close $rerouted_file

route_changed 1
finish
close $report

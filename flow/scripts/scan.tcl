# Scan insertion

# ASAP7's scan flops have only QN, so every stage of a chain inverts.
# OpenROAD's scan_replace crashes on this kit, hence this odb script.

set scan_twins {DFFHQN SDFH DFFLQN SDFL}
set scan_chains_on {clk 7 pclk 1}
set async_ports {rst_n presetn}

proc scan_net_of_port {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# Swap every flop for its scan twin of the same drive, with SE on scan_en
proc swap_scan_flops {} {
  global scan_twins
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_en [scan_net_of_port scan_en]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* $name]} continue
    if {[string match SDF* $name]} continue
    set twin ""
    foreach {plain scan} $scan_twins {
      if {[regsub "^$plain" $name $scan twin]} break
      set twin ""
    }
    if {$twin eq "" || [set twin_master [$db findMaster $twin]] eq "NULL"} {
      error "scan: flop [$inst getName] ($name) has no scan twin"
    }
    set inst_name [$inst getName]
    set scan_inst [odb::dbInst_create $block $twin_master $inst_name.scan]
    foreach pin {D CLK QN} {
      set iterm [$inst findITerm $pin]
      set net [$iterm getNet]
      $iterm disconnect
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $scan_en
    odb::dbInst_destroy $inst
    $scan_inst rename $inst_name
    incr swapped
  }
  global_connect
  return $swapped
}

# Follow a pin's driver back through buffers and inverters
proc scan_driver {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [list port [[lindex [$net getBTerms] 0] getName]]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return {none {}} }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set input ""
      foreach candidate [$inst getITerms] {
        if {[$candidate isInputSignal]} { set input $candidate }
      }
      set net [$input getNet]
      continue
    }
    return [list inst $inst [[$driver getMTerm] getName]]
  }
  return {none {}}
}

# Clock domain of a flop: the clock port behind its CLK pin, through
# buffers, inverters and clock gates
proc scan_domain {inst} {
  set iterm [$inst findITerm CLK]
  while 1 {
    lassign [scan_driver $iterm] kind what pin
    if {$kind eq "port"} { return $what }
    if {$kind eq "inst" && [string match ICG* [[$what getMaster] getName]]} {
      set iterm [$what findITerm CLK]
      continue
    }
    error "scan: no clock port behind [$inst getName]/CLK"
  }
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# Loads of an output pin, through buffers and inverters; scan inputs aside
proc scan_loads {iterm} {
  set loads {}
  set nets [list [$iterm getNet]]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {$net eq "NULL"} continue
    foreach port [$net getBTerms] {
      lappend loads [list port [$port getName]]
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set inst [$load getInst]
      set pin [[$load getMTerm] getName]
      if {$pin in {SI SE}} continue
      if {[regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} { lappend nets [$output getNet] }
        }
        continue
      }
      lappend loads [list inst $inst $pin]
    }
  }
  return $loads
}

# Whether a flop's D cone, through any logic up to flops and ports,
# reaches an asynchronous port or a flop of another domain
proc scan_crosses {inst domains} {
  global async_ports
  set domain [dict get $domains [$inst getName]]
  set seen [dict create]
  set todo [list [$inst findITerm D]]
  while {[llength $todo]} {
    set iterm [lindex $todo end]
    set todo [lrange $todo 0 end-1]
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach port [$net getBTerms] {
      if {[$port getName] in $async_ports} { return 1 }
    }
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set source [$driver getInst]
      set name [$source getName]
      if {[dict exists $seen $name]} continue
      dict set seen $name 1
      if {[dict exists $domains $name]} {
        if {[dict get $domains $name] ne $domain} { return 1 }
        continue
      }
      if {[[$source getMaster] isSequential] || [[$source getMaster] isBlock]} continue
      foreach input [$source getITerms] {
        if {[$input isInputSignal]} { lappend todo $input }
      }
    }
  }
  return 0
}

# First stages of synchronizers, each with its second stage: a flop whose
# D cone crosses from another domain or an asynchronous port, and whose
# output feeds nothing but the D of one flop of its own domain
proc scan_synchronizers {domains} {
  set pairs [dict create]
  foreach inst [scan_flops] {
    set loads [scan_loads [$inst findITerm QN]]
    if {[llength $loads] != 1} continue
    lassign [lindex $loads 0] kind load pin
    if {$kind ne "inst" || $pin ne "D" || ![dict exists $domains [$load getName]]} continue
    if {[dict get $domains [$load getName]] ne [dict get $domains [$inst getName]]} continue
    if {[scan_crosses $inst $domains]} {
      dict set pairs [$inst getName] $load
    }
  }
  return $pairs
}

# The clock gate behind a flop's CLK pin, through buffers and inverters,
# or "" for a free-running flop
proc scan_gate {inst} {
  lassign [scan_driver [$inst findITerm CLK]] kind what pin
  if {$kind eq "inst" && [string match ICG* [[$what getMaster] getName]]} {
    return $what
  }
  return ""
}

# Order items {name x y ...} along a serpentine of the given number of
# horizontal bands, east in the lowest band, west in the next. Ties go by
# name so that the order repeats.
proc scan_serpentine {items bands} {
  if {![llength $items]} {
    return {}
  }
  set ys {}
  foreach item $items {
    lappend ys [lindex $item 2]
  }
  set ys [lsort -real $ys]
  set low [lindex $ys 0]
  set span [expr {max(1.0, [lindex $ys end] - $low + 1.0)}]
  set keyed {}
  foreach item $items {
    lassign $item name x y
    set band [expr {min($bands - 1, int(($y - $low) * $bands / $span))}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $name $item]
  }
  set order {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 [lsort -index 2 $keyed]]] {
    lappend order [lindex $entry 3]
  }
  return $order
}

proc scan_centre {items} {
  set x 0.0
  set y 0.0
  foreach item $items {
    set x [expr {$x + [lindex $item 1]}]
    set y [expr {$y + [lindex $item 2]}]
  }
  return [list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]]
}

# Stitch the flops of each domain into its chains group by group, so that a
# chain steps between registers of different clock gates as seldom as the
# chain count allows: a scan hop between gates whose clocks part high in the
# tree needs hold buffers. A group is every flop behind the gates that share
# one enable net, or every free-running flop. Groups follow a serpentine of
# their centres, and inside a group each gate's own flops, then each flop,
# follow one too. The sequence is then cut into chains of equal length. A
# synchronizer's first stage is always followed by its second, so no chain
# ends on one.
proc stitch_scan_chains {report_file} {
  global scan_chains_on tech
  if {$tech(scan_order) ne "gate_groups"} {
    error "scan: no stitching order $tech(scan_order)"
  }
  set block [ord::get_db_block]
  set domains [dict create]
  set flops_of [dict create]
  foreach inst [scan_flops] {
    set domain [scan_domain $inst]
    if {![dict exists $scan_chains_on $domain]} {
      error "scan: [$inst getName] is clocked by $domain, which has no chain"
    }
    dict set domains [$inst getName] $domain
    dict lappend flops_of $domain $inst
  }
  set second_of [scan_synchronizers $domains]
  puts "scan: [dict size $second_of] synchronizers: [dict keys $second_of]"

  set chain_index 0
  set chains {}
  set group_of [dict create]
  dict for {domain count} $scan_chains_on {
    set groups [dict create]
    foreach inst [dict get $flops_of $domain] {
      set gate [scan_gate $inst]
      if {$gate eq ""} {
        set group free
        set part free
      } else {
        set group [[[$gate findITerm ENA] getNet] getName]
        set part [$gate getName]
      }
      dict set group_of [$inst getName] $group
      lassign [$inst getLocation] x y
      dict set groups $group $part [$inst getName] [list [$inst getName] $x $y $inst]
    }
    set placed_groups {}
    dict for {group parts} $groups {
      set members {}
      dict for {part flops} $parts {
        lappend members {*}[dict values $flops]
      }
      lappend placed_groups [list $group {*}[scan_centre $members] $parts]
    }
    set sequence {}
    foreach placed_group [scan_serpentine $placed_groups $count] {
      set placed_parts {}
      dict for {part flops} [lindex $placed_group 3] {
        set members [dict values $flops]
        lappend placed_parts [list $part {*}[scan_centre $members] $members]
      }
      set part_bands [expr {max(1, int(sqrt([llength $placed_parts] / 4.0)))}]
      foreach placed_part [scan_serpentine $placed_parts $part_bands] {
        set members [lindex $placed_part 3]
        set bands [expr {max(1, int(sqrt([llength $members] / 16.0)))}]
        foreach member [scan_serpentine $members $bands] {
          lappend sequence [lindex $member 3]
        }
      }
    }
    set total [llength $sequence]
    for {set chain 0} {$chain < $count} {incr chain} {
      set start [expr {$chain * $total / $count}]
      set end [expr {($chain + 1) * $total / $count}]
      lappend chains [list $chain_index $domain [lrange $sequence $start [expr {$end - 1}]]]
      incr chain_index
    }
  }

  # Move each second stage right behind its first stage
  set seconds [dict create]
  dict for {name inst} $second_of {
    dict set seconds [$inst getName] 1
  }
  set paired {}
  foreach chain $chains {
    lassign $chain index domain order
    set kept {}
    foreach inst $order {
      if {[dict exists $seconds [$inst getName]]} continue
      lappend kept $inst
      while {[dict exists $second_of [$inst getName]]} {
        set inst [dict get $second_of [$inst getName]]
        lappend kept $inst
      }
    }
    lappend paired [list $index $domain $kept]
  }

  # Connect scan_in, QN to SI along the chain, and the last QN to scan_out
  set report [open $report_file w]
  puts $report "# Scan chains: index, clock, length, whether scan_out is the inverse of the bit shifted in, steps between gate groups, then the flops from scan_in to scan_out"
  foreach chain $paired {
    lassign $chain index domain order
    set previous [scan_net_of_port "scan_in\[$index\]"]
    foreach inst $order {
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} { $si disconnect }
      $si connect $previous
      set qn [$inst findITerm QN]
      set previous [$qn getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block [$inst getName].scan_qn]
        $qn connect $previous
      }
    }
    set out [$block findBTerm "scan_out\[$index\]"]
    set old [$out getNet]
    if {$old ne "NULL"} {
      $out disconnect
      # Remove the tie cell that held scan_out low once it drives nothing
      if {![llength [$old getBTerms]]} {
        set loads 0
        foreach iterm [$old getITerms] {
          if {[$iterm isInputSignal]} { incr loads }
        }
        if {!$loads} {
          foreach iterm [$old getITerms] {
            odb::dbInst_destroy [$iterm getInst]
          }
          odb::dbNet_destroy $old
        }
      }
    }
    $out connect $previous
    set length [llength $order]
    set inverted [expr {$length % 2 ? "inverted" : "true"}]
    set crossings 0
    set last ""
    foreach inst $order {
      set group [dict get $group_of [$inst getName]]
      if {$last ne "" && $group ne $last} {
        incr crossings
      }
      set last $group
    }
    puts "scan: chain $index on $domain, $length flops, scan_out $inverted, $crossings steps between gate groups"
    puts $report "chain $index $domain $length $inverted $crossings"
    foreach inst $order {
      puts $report "  [$inst getName]"
    }
  }
  close $report
}

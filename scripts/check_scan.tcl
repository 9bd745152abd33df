# Scan chain check

set root [file normalize [file join [file dirname [info script]] ..]]
set ::env(ITP_SETUP) [expr {[info exists ::env(ITP_SETUP)] ? $::env(ITP_SETUP) : "$root/build/setup"}]
set ::env(ITP_FLOW) [expr {[info exists ::env(ITP_FLOW)] ? $::env(ITP_FLOW) : "$root/build/flow"}]
set ::env(ITP_THREADS) [expr {[info exists ::env(ITP_THREADS)] ? $::env(ITP_THREADS) : 4}]
source $root/flow/scripts/common.tcl
source $root/flow/scripts/scan.tcl

set passed 0
set failed 0
proc judge {condition text} {
  global passed failed
  if {[uplevel 1 [list expr $condition]]} {
    incr passed
    puts "check_scan: pass $text"
  } else {
    incr failed
    puts "check_scan: FAIL $text"
  }
}

# Load the design
set design $::env(ITP_DB)
if {![file exists $design]} {
  puts "check_scan: FAIL no design at $design"
  exit 1
}
puts "check_scan: reading $design"
switch [file extension $design] {
  .odb { read_db $design }
  .def { read_physical_libraries; read_def $design }
  .v {
    read_physical_libraries
    read_libraries
    read_verilog $design
    link_design itp
  }
  default {
    puts "check_scan: FAIL cannot read $design"
    exit 1
  }
}
set block [ord::get_db_block]

# Every flop a scan flop
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
  if {![string match SDF* [$master getName]]} { lappend plain [$inst getName] }
}
set flops [scan_flops]
judge {[llength $plain] == 0} "every flop is a scan flop ([llength $flops] scan, [llength $plain] plain[expr {[llength $plain] ? ": [lrange $plain 0 4]" : ""}])"

# Spare flops stay out of the chains, with SI and SE tied low
set spare_flops 0
set spare_on_chain {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || ![string match SDF* [[$inst getMaster] getName]]} continue
  incr spare_flops
  foreach pin {SI SE} {
    set net [[$inst findITerm $pin] getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {$driver eq "NULL" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} {
      lappend spare_on_chain [$inst getName]/$pin
    }
  }
}
judge {[llength $spare_on_chain] == 0} "spare flops sit out of the chains ($spare_flops spare flops, [llength $spare_on_chain] pins not tied[expr {[llength $spare_on_chain] ? ": [lrange $spare_on_chain 0 4]" : ""}])"

# SE on scan_en, through buffers only
set wrong_se {}
foreach inst $flops {
  lassign [scan_driver [$inst findITerm SE]] kind what
  if {$kind ne "port" || $what ne "scan_en"} { lappend wrong_se [$inst getName] }
}
judge {[llength $wrong_se] == 0} "every SE pin is on scan_en ([llength $wrong_se] not[expr {[llength $wrong_se] ? ": [lrange $wrong_se 0 4]" : ""}])"

# Clock domains and synchronizers
set domains [dict create]
foreach inst $flops {
  if {[catch {dict set domains [$inst getName] [scan_domain $inst]} message]} {
    judge 0 $message
  }
}
set synchronizers [scan_synchronizers $domains]
judge {[dict size $synchronizers] > 0} "synchronizer first stages found: [dict size $synchronizers]"

# Next flop on a chain: the SI pin among a net's loads, through buffers
proc next_on_chain {iterm_or_net} {
  set found {}
  set nets [list $iterm_or_net]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {$net eq "NULL"} continue
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "OUTPUT"} { lappend found [list port [$port getName]] }
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set inst [$load getInst]
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} { lappend nets [$output getNet] }
        }
      } elseif {[[$load getMTerm] getName] eq "SI"} {
        lappend found [list inst $inst]
      }
    }
  }
  return $found
}

# Trace each chain from its scan input
set on_chain [dict create]
set expected {0 clk 1 clk 2 clk 3 clk 4 clk 5 clk 6 clk 7 pclk}
dict for {index clock} $expected {
  set bterm [$block findBTerm "scan_in\[$index\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    judge 0 "chain $index: scan_in\[$index\] is not connected"
    continue
  }
  set net [$bterm getNet]
  set order {}
  set ends ""
  while 1 {
    set next [next_on_chain $net]
    if {[llength $next] != 1} {
      set ends "a fork or a dead end after [llength $order] flops ([llength $next] loads)"
      break
    }
    lassign [lindex $next 0] kind what
    if {$kind eq "port"} {
      set ends $what
      break
    }
    if {[dict exists $on_chain [$what getName]]} {
      set ends "a loop at [$what getName]"
      break
    }
    dict set on_chain [$what getName] $index
    lappend order $what
    set net [[$what findITerm QN] getNet]
  }
  judge {$ends eq "scan_out\[$index\]"} "chain $index runs from scan_in\[$index\] to $ends"
  set clocks {}
  foreach inst $order {
    set domain [expr {[dict exists $domains [$inst getName]] ? [dict get $domains [$inst getName]] : "none"}]
    if {$domain ni $clocks} { lappend clocks $domain }
  }
  judge {$clocks eq [list $clock]} "chain $index holds one domain, $clock ($clocks)"
  if {[llength $order]} {
    set last [[lindex $order end] getName]
    judge {![dict exists $synchronizers $last]} "chain $index ends on $last, not a synchronizer's first stage"
    set inverted [expr {[llength $order] % 2 ? "inverted" : "true"}]
    puts "check_scan: chain $index: [llength $order] flops on $clock, scan_out $inverted"
  }
}
set off_chain [expr {[llength $flops] - [dict size $on_chain]}]
judge {$off_chain == 0} "every scan flop is on a chain ($off_chain off)"

puts "$passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]

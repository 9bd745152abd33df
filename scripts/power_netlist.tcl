# Connectivity of the final database for the power split

set db_file $::env(ITP_DB)
set out_file $::env(ITP_OUT)
foreach lib $::env(ITP_LIBS) { read_liberty $lib }
read_db $db_file
set block [ord::get_db_block]

set out [open $out_file w]
fconfigure $out -buffersize 1000000
puts $out "# Written by scripts/power_netlist.tcl from $db_file"
puts $out "database $db_file [file size $db_file] [file mtime $db_file]"

# Classify each master by its Liberty cell
set masters 0
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    set cell [get_lib_cells -quiet */$name]
    set kind none
    if {[llength $cell]} {
      set cell [lindex $cell 0]
      if {[get_property $cell is_buffer]} {
        set kind buffer
      } elseif {[get_property $cell is_inverter]} {
        set kind inverter
      } else {
        set kind logic
      }
      foreach pin [get_lib_pins -quiet */$name/*] {
        set direction [get_property $pin direction]
        set clock [get_property $pin is_clock]
        set register [get_property $pin is_register_clock]
        if {$register} { set kind register }
        puts $out "pin $name [get_property $pin name] $direction $clock $register"
      }
    }
    if {[$master isBlock]} { set kind macro }
    puts $out "master $name [$master getType] $kind"
    incr masters
  }
}

# Record the ports and every signal connection
foreach term [$block getBTerms] {
  set net [$term getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  puts $out "port [$term getName] [string tolower [$term getIoType]] [$net getName]"
}
set count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  puts $out "inst $name [[$inst getMaster] getName]"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
    puts $out "conn $name [[$iterm getMTerm] getName] [string tolower [$iterm getIoType]] [$net getName]"
  }
  incr count
  if {$count % 20000 == 0} { puts "power_netlist: $count instances" }
}
puts $out "end $count"
close $out
puts "power_netlist: $count instances and $masters masters written to $out_file"

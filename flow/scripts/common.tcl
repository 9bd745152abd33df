# Flow session set-up

set itp_setup $::env(ITP_SETUP)
set itp_flow $::env(ITP_FLOW)
set itp_reports $itp_flow/reports
file mkdir $itp_reports
source $itp_setup/tech.tcl
set_thread_count $::env(ITP_THREADS)

# Silence the kit's Liberty notes on output-pin timing groups
suppress_message STA 1212

# Stop on any SDC or query name that matches nothing
rename ::sta::sta_warn ::sta::itp_sta_warn
proc ::sta::sta_warn {id msg} {
  if {$id in {349 351 353 354 361 363 366}} {
    error "constraint matches nothing: $msg"
  }
  ::sta::itp_sta_warn $id $msg
}

proc note {text} {
  puts "flow: [clock format [clock seconds] -format %H:%M:%S] $text"
}

proc read_libraries {{corners slow}} {
  global tech
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    foreach lib [concat $tech(libs,$corner) $tech(libs,macro)] {
      if {[llength $corners] > 1} {
        read_liberty -corner $corner $lib
      } else {
        read_liberty $lib
      }
    }
  }
}

proc read_physical_libraries {} {
  global tech
  foreach lef [concat $tech(lefs) $tech(macro_lefs)] {
    read_lef $lef
  }
}

proc load_stage {name {corners slow}} {
  global itp_flow
  read_libraries $corners
  read_db $itp_flow/$name.odb
  set_dont_use $::tech(dont_use)
}

proc read_constraints {mode} {
  global itp_setup
  read_sdc constraints/$mode.sdc
  source $itp_setup/rc.tcl
}

proc save_stage {name} {
  global itp_flow
  write_db $itp_flow/$name.odb.new
  file rename -force $itp_flow/$name.odb.new $itp_flow/$name.odb
  puts "flow: wrote $itp_flow/$name.odb"
}

# Fail on unconstrained endpoints, unclocked registers, ports without delays
proc require_constrained {} {
  if {![check_setup -verbose]} {
    error "check_setup found unconstrained or unclocked timing"
  }
}

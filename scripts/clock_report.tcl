# LOAD
# Inside a flow stage the report takes the design as it stands. Alone, it loads a saved stage
# of FLOW_LEVEL and takes CLOCK_SPEF, or else placement estimates.
if {[info commands ::ord::get_db_block] eq "" || [ord::get_db_block] eq "NULL"} {
  set ::clock_tree_built 1
  source flow/load.tcl
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
  if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)
  } else {
    estimate_parasitics -placement
  }
}

# SINKS
# Rising-edge registers, and the clock pins of the macros. Clock gates are part of the tree.
set macro_masters [lsort -unique [lmap macro [macro_insts] {[$macro getMaster] getName}]]
set register_pins {}
set macro_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] in $macro_masters} {
    lappend macro_pins $pin
  } else {
    lappend register_pins $pin
  }
}

# A sink on the port net itself means that no tree was built.
set faults {}
set port_net [get_full_name [get_nets -of_objects [get_ports $clock_port]]]
set direct 0
foreach pin [concat $register_pins $macro_pins] {
  if {[get_full_name [get_nets -of_objects $pin]] eq $port_net} {
    incr direct
  }
}
if {$direct} {
  lappend faults "no clock tree: the port $clock_port drives $direct sinks directly"
}

# FIGURES
# Skew is the spread of register arrivals, gated branches included. A macro is held to half
# that bound around the register mean less the level's planned macro advance, so that it
# stays on the register tree.
set advance 0.0
if {[info exists macro_clock_advance]} {
  set advance $macro_clock_advance
}
file mkdir $::env(FLOW_DIR)/reports
set report [open $::env(FLOW_DIR)/reports/clock.txt w]
foreach corner {slow fast} {
  set times {}
  foreach pin $register_pins {
    set time [clock_arrival $pin $corner]
    if {$time eq ""} {
      lappend faults "[get_full_name $pin] is not clocked at $corner"
      continue
    }
    lappend times $time
  }
  if {![llength $times]} {
    lappend faults "no register is clocked at $corner"
    continue
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "FLOW clock_insertion_%s_ps %.1f %.1f %.1f" $corner $low $mean $high]
  puts [format "FLOW clock_skew_%s_ps %.1f" $corner [expr {$high - $low}]]
  puts $report [format "%s registers %d insertion min %.1f mean %.1f max %.1f skew %.1f" \
    $corner [llength $times] $low $mean $high [expr {$high - $low}]]
  if {$high - $low > $clock_skew_limit} {
    lappend faults [format "register skew %.1f ps at %s is over %.1f ps" [expr {$high - $low}] $corner $clock_skew_limit]
  }

  set offsets {}
  set slews {}
  foreach pin $macro_pins {
    set time [clock_arrival $pin $corner]
    if {$time eq ""} {
      lappend faults "[get_full_name $pin] is not clocked at $corner"
      continue
    }
    set offset [expr {$time - $mean}]
    lappend offsets $offset
    set slew [pin_slew $pin $corner]
    lappend slews $slew
    puts $report [format "%s %s insertion %.1f offset %+.1f slew %.1f" $corner [get_full_name $pin] $time $offset $slew]
    if {abs($offset + $advance) > $clock_skew_limit / 2.0} {
      lappend faults [format "%s is %+.1f ps from the register mean at %s" [get_full_name $pin] $offset $corner]
    }
  }
  if {[llength $offsets]} {
    puts [format "FLOW macro_clock_offset_%s_ps %+.1f %+.1f" $corner \
      [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
    puts [format "FLOW macro_clock_slew_%s_ps %.1f %.1f" $corner \
      [tcl::mathfunc::min {*}$slews] [tcl::mathfunc::max {*}$slews]]
  }
}
close $report

if {[llength $faults]} {
  flow_fail "clock tree: [llength $faults] faults, such as [join [lrange $faults 0 4] {; }]"
}
puts "FLOW clock_check passed"

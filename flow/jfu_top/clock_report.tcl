# LOAD
# Inside a flow stage the report takes the design as it stands. Alone, it loads a saved stage
# of the top and takes CLOCK_SPEF, or else placement estimates.
if {[info commands ::ord::get_db_block] eq "" || [ord::get_db_block] eq "NULL"} {
  set ::clock_tree_built 1
  source flow/load.tcl
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
  if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    foreach corner {slow fast} {
      read_spef -corner $corner [string map [list CORNER $corner] $::env(CLOCK_SPEF)]
    }
  } else {
    estimate_parasitics -placement
  }
}

source flow/jfu_top/clock_lib.tcl

# SINKS
# Rising-edge top registers, clock gates aside, then the FIFO SRAM and partition clock pins.
set register_pins {}
set sram_pins {}
set bank_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {$master eq $bank_cell} {
    lappend bank_pins $pin
  } elseif {$master eq $macro_cell} {
    lappend sram_pins $pin
  } elseif {![string match ICG* $master]} {
    lappend register_pins $pin
  }
}

# A sink on the port net itself means that no tree was built.
set faults {}
set port_net [get_full_name [get_nets -of_objects [get_ports $clock_port]]]
set direct 0
foreach pin [concat $register_pins $sram_pins $bank_pins] {
  if {[get_full_name [get_nets -of_objects $pin]] eq $port_net} {
    incr direct
  }
}
if {$direct} {
  lappend faults "no clock tree: the port $clock_port drives $direct sinks directly"
}
if {[llength $bank_pins] != [llength $bank_places] / 4} {
  lappend faults "[llength $bank_pins] partition clock pins are clocked, [expr {[llength $bank_places] / 4}] expected"
}

# FIGURES
# Skew is the spread of top register arrivals. The SRAMs are held to the same bound around the
# register mean. A partition's registers arrive at its pin arrival plus its own mean
# insertion delay, and are held to clock_level_window around the same mean.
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

  foreach pin $sram_pins {
    set time [clock_arrival $pin $corner]
    if {$time eq ""} {
      lappend faults "[get_full_name $pin] is not clocked at $corner"
      continue
    }
    set offset [expr {$time - $mean}]
    set slew [pin_slew $pin $corner]
    puts [format "FLOW sram_clock_offset_%s_ps %s %+.1f slew %.1f" $corner [get_full_name $pin] $offset $slew]
    puts $report [format "%s %s insertion %.1f offset %+.1f slew %.1f" $corner [get_full_name $pin] $time $offset $slew]
    if {abs($offset) > $clock_skew_limit} {
      lappend faults [format "%s is %+.1f ps from the register mean at %s" [get_full_name $pin] $offset $corner]
    }
  }

  set offsets {}
  foreach pin $bank_pins {
    set name [get_full_name $pin]
    set time [clock_arrival $pin $corner]
    if {$time eq ""} {
      lappend faults "$name is not clocked at $corner"
      continue
    }
    set insertion [bank_insertion $corner]
    if {$insertion eq ""} {
      lappend faults "no $corner insertion delay of the partition: BANK_CLOCK_REPORT names no partition clock report"
      continue
    }
    set offset [bank_offset [get_property [get_cells -of_objects $pin] full_name] $corner $mean]
    lappend offsets $offset
    puts $report [format "%s %s pin %.1f insertion %.1f registers %.1f offset %+.1f" \
      $corner $name $time $insertion [expr {$time + $insertion}] $offset]
    lassign $clock_level_window early late
    if {$offset < $early || $offset > $late} {
      lappend faults [format "the registers behind %s are %+.1f ps from the top register mean at %s, outside %+g to %+g ps" \
        $name $offset $corner $early $late]
    }
  }
  if {[llength $offsets]} {
    puts [format "FLOW clock_level_offset_%s_ps %+.1f %+.1f" $corner \
      [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
  }
}

# SCAN ENABLE TREE
# The scan enable reaches every scan flop, clock gate and partition, so it must arrive
# through buffers, not from the port alone.
set block [ord::get_db_block]
set nets [list [[$block findBTerm $scan_enable] getNet]]
set buffers 0
set widest 0
set depth 0
while {[llength $nets]} {
  set next {}
  incr depth
  foreach net $nets {
    set fanout 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr fanout
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        incr buffers
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set widest [expr {max($widest, $fanout)}]
  }
  set nets $next
}
puts "FLOW scan_enable_tree buffers $buffers levels $depth widest_fanout $widest"
puts $report "scan enable tree: $buffers buffers, $depth levels, widest fanout $widest"
if {!$buffers || $widest > $scan_enable_fanout} {
  lappend faults "the scan enable tree has $buffers buffers and a fanout of $widest, over $scan_enable_fanout"
}
close $report

if {[llength $faults]} {
  flow_fail "clock tree: [llength $faults] faults, such as [join [lrange $faults 0 4] {; }]"
}
puts "FLOW clock_check passed"

# LOAD
# A saved stage of FLOW_LEVEL with its wires as WIRE_RC_CASE says: platform, the placement
# estimate with the platform's values and the clock wire of the 1.3 flow; derived, the
# placement estimate with the values that load.tcl sources; routed, the parasitics of
# WIRE_RC_SPEF at both corners. WIRE_RC_ESTIMATE_SPEF takes the estimate's parasitics.
set ::clock_tree_built 1
source flow/load.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set spef_option {}
if {[info exists ::env(WIRE_RC_ESTIMATE_SPEF)]} {
  set spef_option [list -spef_file $::env(WIRE_RC_ESTIMATE_SPEF)]
}
switch $::env(WIRE_RC_CASE) {
  platform {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer M5                ;# the clock wire of release 1.3
    estimate_parasitics -placement {*}$spef_option
  }
  derived {
    estimate_parasitics -placement {*}$spef_option
  }
  routed {
    foreach corner {slow fast} {
      read_spef -corner $corner $::env(WIRE_RC_SPEF)
    }
  }
  default {
    flow_fail "WIRE_RC_CASE is $::env(WIRE_RC_CASE), not platform, derived or routed"
  }
}

# SINKS
# Registers apart from clock gates, SRAM clock pins and partition clock pins.
set register_pins {}
set sram_pins {}
set bank_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {$master eq $macro_cell} {
    lappend sram_pins $pin
  } elseif {[info exists bank_cell] && $master eq $bank_cell} {
    lappend bank_pins $pin
  } elseif {![string match ICG* $master]} {
    lappend register_pins $pin
  }
}
if {![llength $register_pins] || ![llength $sram_pins]} {
  flow_fail "[llength $register_pins] registers and [llength $sram_pins] SRAM clock pins found"
}

# ARRIVALS
# The partition's own insertion delay comes from BANK_CLOCK_REPORT, as in the top's clock
# report. WIRE_RC_REPORT takes the register figures in the form of that report.
if {[llength $bank_pins]} {
  source flow/jfu_top/clock_lib.tcl
}
set report {}
if {[info exists ::env(WIRE_RC_REPORT)]} {
  set report [open $::env(WIRE_RC_REPORT) w]
}
foreach corner {slow fast} {
  set times {}
  foreach pin $register_pins {
    set time [clock_arrival $pin $corner]
    if {$time eq ""} {
      flow_fail "[get_full_name $pin] is not clocked at $corner"
    }
    lappend times $time
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  puts [format "WIRE_RC registers %s %d min %.2f mean %.2f max %.2f" $corner [llength $times] $low $mean $high]
  if {$report ne {}} {
    puts $report [format "%s registers %d insertion min %.1f mean %.1f max %.1f skew %.1f" \
      $corner [llength $times] $low $mean $high [expr {$high - $low}]]
  }

  foreach pin $sram_pins {
    set time [clock_arrival $pin $corner]
    if {$time eq ""} {
      flow_fail "[get_full_name $pin] is not clocked at $corner"
    }
    puts [format "WIRE_RC sram %s %s arrival %.2f offset %+.2f" $corner [get_full_name $pin] $time [expr {$time - $mean}]]
  }

  foreach pin $bank_pins {
    set bank [get_property [get_cells -of_objects $pin] full_name]
    set offset [bank_offset $bank $corner $mean]
    if {$offset eq ""} {
      flow_fail "no clock level for $bank at $corner: BANK_CLOCK_REPORT names no partition clock report"
    }
    puts [format "WIRE_RC bank %s %s pin %.2f insertion %.2f offset %+.2f" $corner $bank \
      [clock_arrival $pin $corner] [bank_insertion $corner] $offset]
  }
}
if {$report ne {}} {
  close $report
}

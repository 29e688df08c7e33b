# PORT REFERENCE
# Port delays count from the register nearest the mean clock arrival (sdc/jfu_clock.sdc,
# Partition budgets). With one corner loaded, as in sign-off, both sides take at_mean_arrival.
# With the layout flow's slow and fast corners loaded together, at_mean_arrival takes the
# register nearest both means at once, which is another register than sign-off takes at either
# corner. There the late side (setup) counts from the slow corner's nearest register and the
# early side (hold) from the fast corner's, as sign-off reads them at SS and FF.
source /opt/signoff/sdc.tcl

proc corner_reference {clock sinks corner} {
  set pins [dict get $sinks $corner]
  set mean [::clock_arrival::mean $pins]
  set ranked [lmap {pin time} $pins {list [expr {abs($time - $mean)}] [get_full_name $pin] $pin}]
  list -clock $clock -reference_pin [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]
}

proc port_references {clock} {
  if {[info commands ::clock_arrival::sinks] ne "" && [info commands ::sta::scenes] ne ""} {
    set sinks [::clock_arrival::sinks $clock]
    if {[dict exists $sinks slow] && [dict exists $sinks fast]} {
      return [list [corner_reference $clock $sinks slow] [corner_reference $clock $sinks fast]]
    }
  }
  set both [at_mean_arrival $clock]
  list $both $both
}

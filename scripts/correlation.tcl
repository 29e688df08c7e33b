# ENDPOINT SLACKS OF THE FLOW
# Every endpoint's worst setup slack at the slow corner and hold slack at the fast corner, as
# the flow's timer reads a routed database with the given parasitics. Environment: FLOW_LEVEL,
# FLOW_SDC (the mode's constraints), FLOW_INPUT, FLOW_DIR, CORRELATION_MODE (func or shift),
# CORRELATION_SPEF, CORRELATION_OUT.
set ::clock_tree_built 1
source flow/load.tcl

# CORRELATION_TIMING=plain reads the wires as release 1.3's ECO did, with the constraints and
# timer settings of the database as loaded.
if {[info exists ::env(CORRELATION_TIMING)] && $::env(CORRELATION_TIMING) eq "plain"} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(CORRELATION_SPEF)
  }
} else {
  time_routed_wires $::env(CORRELATION_SPEF)
}

# The flow leaves the scan enable free; each mode holds it as its constraints do.
set_case_analysis [expr {$::env(CORRELATION_MODE) eq "shift"}] [get_ports $scan_enable]

proc pin_name {pin} {
  if {$pin eq "NULL" || $pin eq ""} {
    return ""
  }
  get_full_name $pin
}

set out [open $::env(CORRELATION_OUT) w]
foreach {side corner} {max slow min fast} {
  set count 0
  foreach end [sta::find_timing_paths -path_delay $side -corner $corner -group_path_count 100000000 \
      -endpoint_path_count 1] {
    set slack [$end slack]
    if {$slack > 1e29 || $slack < -1e29} {
      continue
    }
    puts $out [join [list $::env(CORRELATION_MODE) $corner $side [format %.4f [expr {$slack * 1e12}]] \
      [pin_name [$end pin]] [pin_name [$end startpoint]]] \t]
    incr count
  }
  puts "CORRELATION $::env(CORRELATION_MODE) $corner $side endpoints $count"
}
close $out

# LOAD
set ::clock_tree_built 1
source flow/load.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# PROBE VALUES
# WIRE_RC_PROBE gives resistance and capacitance per um of each named layer (wires for every
# routing layer it does not name), signal and clock wire, and the resistance of each named
# via layer. Everything it leaves out is 0, so each estimated net shows how much of each value
# it takes. The signal capacitance stays above 0, because a placement estimate with none does
# nothing.
set probe $::env(WIRE_RC_PROBE)
proc probe_value {name index {fallback {}}} {
  if {[dict exists $::probe $name]} {
    return [lindex [dict get $::probe $name] $index]
  }
  if {$fallback ne {} && [dict exists $::probe $fallback]} {
    return [lindex [dict get $::probe $fallback] $index]
  }
  return 0.0
}
foreach layer [[ord::get_db_tech] getLayers] {
  set name [$layer getName]
  if {[$layer getType] eq "ROUTING"} {
    set_layer_rc -layer $name -resistance [probe_value $name 0 wires] -capacitance [probe_value $name 1 wires]
  } elseif {[$layer getType] eq "CUT" && [[$layer getLowerLayer] getType] eq "ROUTING"} {
    set_layer_rc -via $name -resistance [probe_value $name 0]
  }
}
set_wire_rc -signal -resistance [probe_value signal 0] -capacitance [expr {max([probe_value signal 1], 1e-9)}]
set_wire_rc -clock -resistance [probe_value clock 0] -capacitance [probe_value clock 1]

# ESTIMATE
estimate_parasitics -placement -spef_file $::env(WIRE_RC_PROBE_SPEF)

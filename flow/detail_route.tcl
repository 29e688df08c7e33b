set ::clock_tree_built 1
source flow/load.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# DETAILED ROUTE
# Nothing goes above the top signal layer. M1 serves only to reach the cell pins.
detailed_route -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers end] \
  -output_drc $::env(FLOW_DIR)/reports/route_drc.rpt -verbose 1

# CHECKS
set file [open $::env(FLOW_DIR)/reports/route_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $file]]
close $file
puts "FLOW route_violations $violations"
puts "FLOW antenna_nets [check_antennas]"
if {$violations} {
  flow_fail "$violations routing violations are left (reports/route_drc.rpt)"
}

save_stage $::env(FLOW_STAGE)

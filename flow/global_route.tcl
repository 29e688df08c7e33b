set ::clock_tree_built 1
source flow/load.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# GLOBAL ROUTE
# The route stops on any overflow. The congestion report then names the crowded gcells.
set_global_routing_layer_adjustment [join $signal_layers -] $route_adjustment
global_route -congestion_report_file $::env(FLOW_DIR)/reports/congestion.rpt
estimate_parasitics -global_routing

# TIMING REPAIR ON ROUTED WIRES
# Setup is repaired in functional mode, as after the tree. With the scan enable free, its
# paths would be buffered to meet the functional period, which they never need: in shift it is 10 ns.
# Hold is repaired with the enable free, so that the shift paths get their delay.
global_route -start_incremental
set_case_analysis 0 [get_ports $scan_enable]
repair_timing -setup
unset_case_analysis [get_ports $scan_enable]
repair_hold
detailed_placement
global_route -end_incremental -congestion_report_file $::env(FLOW_DIR)/reports/congestion_incremental.rpt
estimate_parasitics -global_routing

# ANTENNAS
# The kit's rules are checked on the global routes, and any net that breaks them is mended
# before detailed routing.
set antenna_nets [check_antennas]
puts "FLOW antenna_nets_before_repair $antenna_nets"
if {$antenna_nets} {
  repair_antennas -ratio_margin $antenna_margin
  set antenna_nets [check_antennas]
}
puts "FLOW antenna_nets $antenna_nets"

# CHECKS
global_connect
check_placement
check_supplies
report_to grt_setup_paths.txt {report_checks -path_delay max -corner slow -group_path_count 20 -fields {fanout cap slew}}
report_to grt_hold_paths.txt {report_checks -path_delay min -corner fast -group_path_count 20}

# FIGURES
set figures [placement_figures]
print_placement_figures $figures
print_timing_figures
check_budgets $figures

save_stage $::env(FLOW_STAGE)

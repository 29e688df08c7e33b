source flow/load.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
estimate_parasitics -placement

# PORT BUFFERS
# Every port that switches meets a buffer before any logic. The clock port is left to the tree.
buffer_ports

# ELECTRICAL REPAIR
repair_design
detailed_placement

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup
detailed_placement
estimate_parasitics -placement

# HOLD
# Hold is left to the clock tree stage, since the clocks are still ideal here. A level that
# clocks its macros early after the tree has that advance already in the hold figures.
if {[info exists macro_clock_advance]} {
  foreach macro [macro_insts] {
    set_clock_latency -[expr {double($macro_clock_advance)}] \
      [get_pins -of_objects [get_cells [$macro getName]] -filter "name == $macro_clock_pin"]
  }
}

# CHECKS
check_placement
check_supplies
estimate_parasitics -placement
report_to setup_paths.txt {report_checks -path_delay max -corner slow -group_path_count 20 -fields {fanout cap slew}}
report_to hold_paths.txt {report_checks -path_delay min -corner fast -group_path_count 20}
report_to design_area.txt {report_design_area}
set_case_analysis 0 [get_ports $scan_enable]
report_to func_setup_paths.txt {report_checks -path_delay max -corner slow -group_path_count 20 -fields {fanout cap slew}}
unset_case_analysis [get_ports $scan_enable]

# FIGURES
set figures [placement_figures]
print_placement_figures $figures
print_timing_figures
estimate_ir_drop
check_budgets $figures

write_verilog $::env(FLOW_DIR)/$::env(FLOW_STAGE).v
save_stage $::env(FLOW_STAGE) 1

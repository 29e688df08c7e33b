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

# HOLD REPAIR
# Hold delay stays off the nets into the macro pins named in hold_free_pins. A level that
# clocks its macros early after the tree has that advance already here, so that placement
# pads no macro input that the tree will cure.
protect_hold_free_nets
if {[info exists macro_clock_advance]} {
  foreach macro [macro_insts] {
    set_clock_latency -[expr {double($macro_clock_advance)}] \
      [get_pins -of_objects [get_cells [$macro getName]] -filter "name == $macro_clock_pin"]
  }
}
set cells_before_hold [llength [[ord::get_db_block] getInsts]]
repair_timing -hold -hold_margin $hold_margin
detailed_placement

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
puts [format "FLOW hold_cells %d" [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before_hold}]]
print_timing_figures
estimate_ir_drop
check_budgets $figures

write_verilog $::env(FLOW_DIR)/$::env(FLOW_STAGE).v
save_stage $::env(FLOW_STAGE) 1

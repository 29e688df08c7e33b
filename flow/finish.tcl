set ::clock_tree_built 1
source flow/load.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# FILL
filler_placement $fill_cells
global_connect
check_placement
check_supplies

# Every site of every row must hold a cell, tap or filler.
set covered {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict lappend covered [$box yMin] [list [$box xMin] [$box xMax]]
}
set gaps 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set x [$box xMin]
  set spans {}
  if {[dict exists $covered [$box yMin]]} {
    set spans [lsort -integer -index 0 [dict get $covered [$box yMin]]]
  }
  foreach span $spans {
    lassign $span x0 x1
    if {$x1 <= [$box xMin] || $x0 >= [$box xMax]} {
      continue
    }
    if {$x0 > $x} {
      incr gaps
    }
    set x [expr {max($x, $x1)}]
  }
  if {$x < [$box xMax]} {
    incr gaps
  }
}
puts "FLOW row_gaps $gaps"
if {$gaps} {
  flow_fail "$gaps gaps in the rows are left without fill"
}

# BUDGETS
set figures [placement_figures]
check_budgets $figures

# SAVE
# The database and DEF are written before extraction, which drops the router's patches.
write_verilog $::env(FLOW_DIR)/$::env(FLOW_STAGE).v
save_stage $::env(FLOW_STAGE) 1

# TIMING ON EXTRACTED WIRES
read_routed_parasitics $::env(FLOW_DIR)/$::env(FLOW_STAGE).def $::env(FLOW_DIR)/$::env(FLOW_STAGE).spef
report_to final_setup_paths.txt {report_checks -path_delay max -corner slow -group_path_count 20 -fields {fanout cap slew}}
report_to final_hold_paths.txt {report_checks -path_delay min -corner fast -group_path_count 20}
report_checks -path_delay max -corner slow -through [get_pins *u_macro/rd_out*] -to [get_pins *u_macro/wd_in*] \
  -fields {fanout cap slew} > $::env(FLOW_DIR)/reports/merge_loop.txt
report_to final_checks.txt {report_check_types -max_slew -max_capacitance -max_fanout -violators}

# FIGURES
print_placement_figures $figures
print_timing_figures
# The top clocks its partitions early by their own insertion delay, and has a report of its own.
if {[file exists flow/$::env(FLOW_LEVEL)/clock_report.tcl]} {
  source flow/$::env(FLOW_LEVEL)/clock_report.tcl
} else {
  source scripts/clock_report.tcl
}
estimate_ir_drop

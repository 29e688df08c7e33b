source flow/lib.tcl
source flow/$::env(FLOW_LEVEL)/settings.tcl
# A test case from tests/cases may replace settings.
if {[info exists ::env(FLOW_OVERRIDE)]} {
  source $::env(FLOW_OVERRIDE)
}

# LIBRARIES
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
define_corners slow fast
foreach lib $::env(LIB_SLOW) {
  read_liberty -corner slow $lib
}
foreach lib $::env(LIB_FAST) {
  read_liberty -corner fast $lib
}

# DESIGN
if {[string match *.v $::env(FLOW_INPUT)]} {
  read_verilog $::env(FLOW_INPUT)
  link_design $design
} else {
  read_db $::env(FLOW_INPUT)
}
# A stage after the clock tree sets clock_tree_built before it loads, so that the port
# budgets count from the tree's mean arrival.
read_constraints $::env(FLOW_SDC)
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# The flow leaves scan_en free, so that shift paths get hold repair and scan_en gets a tree.
unset_case_analysis [get_ports $scan_enable]

source $::env(PLATFORM_DIR)/setRC.tcl
source flow/$::env(FLOW_LEVEL)/wire_rc.tcl
set_dont_use $dont_use
set_thread_count $::env(THREADS)

# PATH GROUPS
# The worst setup path groups of one saved stage, in functional mode at SS
# (scripts/path_groups_lib.tcl). Environment: FLOW_LEVEL, FLOW_SDC, FLOW_INPUT (a stage's database),
# FLOW_DIR, PATHS_SPEF (optional, extracted parasitics), PATHS_OUT (report), PATHS_COUNT
# (paths read, 5000 unless given), PATHS_CLOCK_TREE (1 after the tree).
if {[info exists ::env(PATHS_CLOCK_TREE)] && $::env(PATHS_CLOCK_TREE)} {
  set ::clock_tree_built 1
}
source flow/load.tcl
set_case_analysis 0 [get_ports $scan_enable]
if {[info exists ::env(PATHS_SPEF)] && $::env(PATHS_SPEF) ne ""} {
  read_spef -corner slow $::env(PATHS_SPEF)
} elseif {[info exists ::clock_tree_built]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
set count 5000
if {[info exists ::env(PATHS_COUNT)]} {
  set count $::env(PATHS_COUNT)
}

source scripts/path_groups_lib.tcl
set result [report_path_groups $::env(PATHS_OUT) "$::env(FLOW_INPUT), func at SS" $count]
puts "PATHS wrote $::env(PATHS_OUT): $result"

source flow/lib.tcl

# LIBRARIES
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}

# PARTITION
read_db $::env(VIEW_INPUT)
set ::clock_tree_built $::env(VIEW_CLOCK_TREE)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# CONSTRAINTS
# The partition constraints are read without their driving cells. A timing model counts the
# driver of the clock port into every arc, and the top would then see hold 25 ps too good.
rename ::set_driving_cell ::flow_plain_set_driving_cell
proc ::set_driving_cell {args} {}
read_constraints $::env(VIEW_SDC)
rename ::set_driving_cell {}
rename ::flow_plain_set_driving_cell ::set_driving_cell

# Both modes use one view, so the scan enable stays free and the shift arcs are kept.
unset_case_analysis [get_ports scan_en]

# PARASITICS
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(VIEW_SPEF) ne ""} {
  read_spef $::env(VIEW_SPEF)
} else {
  estimate_parasitics -placement
}

# VIEWS
file mkdir [file dirname $::env(VIEW_LIB)]
write_timing_model -library_name jfu_bank_$::env(VIEW_CORNER) -cell_name jfu_bank $::env(VIEW_LIB)
if {$::env(VIEW_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}

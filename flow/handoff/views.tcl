source flow/lib.tcl

# LIBRARIES
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}

# DESIGN
read_db $::env(VIEW_INPUT)
read_spef $::env(VIEW_SPEF)

# CONSTRAINTS
# The mode's constraints without their driving cells. A timing model counts the driver of the
# clock port into every arc, and the chip would then see hold about 25 ps too good.
set ::clock_tree_built 1
rename ::set_driving_cell ::handoff_plain_set_driving_cell
proc ::set_driving_cell {args} {}
read_constraints $::env(VIEW_SDC)
rename ::set_driving_cell {}
rename ::handoff_plain_set_driving_cell ::set_driving_cell
set_propagated_clock [all_clocks]

# One view serves both modes, so the scan enable stays free and the shift arcs are kept.
unset_case_analysis [get_ports scan_en]

# VIEWS
set level $::env(VIEW_LEVEL)
write_timing_model -library_name ${level}_$::env(VIEW_CORNER) -cell_name $level $::env(VIEW_LIB)
if {$::env(VIEW_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}

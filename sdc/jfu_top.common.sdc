# UNCERTAINTY
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The FIFO SRAMs have a typical view only, so their own delays take 10%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
# Port delays count from the mean clock arrival at the top registers. Flat timing, whose
# netlist holds the partitions' registers too, names the top register nearest that mean in
# top_port_reference (scripts/flat_timing.tcl); elsewhere the top's registers are all there are.
source sdc/jfu_port_reference.sdc
if {[info exists ::top_port_reference]} {
  set outside_late [list -clock clk -reference_pin [get_pins $::top_port_reference]]
  set outside_early $outside_late
} else {
  lassign [port_references clk] outside_late outside_early
}

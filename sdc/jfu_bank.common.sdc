# UNCERTAINTY
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM has a typical view only, so its own delays take 10%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
# Half the functional period to the outside on every port, in shift too (sdc/jfu_clock.sdc).
source sdc/jfu_clock.sdc
source sdc/jfu_port_reference.sdc
lassign [port_references clk] outside_late outside_early
set data_inputs [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay {*}$outside_late -max $partition_outside $data_inputs
set_input_delay {*}$outside_early -min 0 $data_inputs
set_output_delay {*}$outside_late -max $partition_outside [all_outputs]
set_output_delay {*}$outside_early -min 0 [all_outputs]

# CLOCK
source sdc/jfu_clock.sdc
create_clock -name clk -period $period [get_ports clk]

# MODE
# Scan shift is off in functional mode.
set_case_analysis 0 [get_ports scan_en]

source sdc/jfu_top.common.sdc

# WEST INTERFACE
set west_inputs [get_ports {in_valid in_config in_lane_valid* in_key* in_addr* in_last}]
set_input_delay {*}$outside_late -max 355 $west_inputs
set_input_delay {*}$outside_early -min 0 $west_inputs
set_output_delay {*}$outside_late -max 400 [get_ports in_ready]
set_output_delay {*}$outside_early -min 0 [get_ports in_ready]

# EAST INTERFACE
set east_outputs [get_ports {out_valid out_kind out_bitmap* out_row* out_count* out_last}]
set_input_delay {*}$outside_late -max 355 [get_ports out_ready]
set_input_delay {*}$outside_early -min 0 [get_ports out_ready]
set_output_delay {*}$outside_late -max 400 $east_outputs
set_output_delay {*}$outside_early -min 0 $east_outputs

# SOUTH INTERFACE
set south_inputs [get_ports {rst_n scan_en scan_in*}]
set_input_delay {*}$outside_late -max 355 $south_inputs
set_input_delay {*}$outside_early -min 0 $south_inputs
set_output_delay {*}$outside_late -max 400 [get_ports scan_out*]
set_output_delay {*}$outside_early -min 0 [get_ports scan_out*]

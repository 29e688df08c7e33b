# CLOCK
create_clock -name clk -period 10000 [get_ports clk]

# MODE
# Every scan flop takes its scan input, and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

source sdc/jfu_top.common.sdc

# PORTS
# The tester drives and strobes every port at a share of the shift period, 40% in and 45% out.
set inputs [get_ports {rst_n scan_en scan_in* in_valid in_config in_lane_valid* in_key* in_addr* in_last out_ready}]
set outputs [all_outputs]
set_input_delay {*}$outside_late -max 4000 $inputs
set_input_delay {*}$outside_early -min 0 $inputs
set_output_delay {*}$outside_late -max 4500 $outputs
set_output_delay {*}$outside_early -min 0 $outputs

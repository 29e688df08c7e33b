# CLOCK
create_clock -name clk -period 10000 [get_ports clk]

# MODE
# Every scan flop takes its scan input, and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

source sdc/jfu_bank.common.sdc

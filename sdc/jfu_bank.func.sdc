# CLOCK
create_clock -name clk -period 889 [get_ports clk]

# MODE
# Scan shift is off in functional mode.
set_case_analysis 0 [get_ports scan_en]

source sdc/jfu_bank.common.sdc

# CLOCK
source sdc/jfu_clock.sdc
create_clock -name clk -period $period [get_ports clk]

# MODE
# Scan shift is off in functional mode.
set_case_analysis 0 [get_ports scan_en]

source sdc/jfu_bank.common.sdc

source sdc/jfu_bank.func.sdc

# idle loses its output budget.
unset_output_delay -clock clk [get_ports idle]

source sdc/jfu_bank.func.sdc

# A port name with a typo.
set_load 4 [get_ports req_valud]

# LATE CREDITS OF PARTITION 2, SUB-BANK 2
# Each late flop takes its credit bit while rst_core_n is high, a NOR of the complements of the
# bit and of the reset.
gate inv   credit_2_4_n       u_bank2/crd_return[4]
gate inv   credit_2_5_n       u_bank2/crd_return[5]
gate nor2  credit_2_4_d       credit_2_4_n  u_control.rst_core_n$_DFF_P_/QN
gate nor2  credit_2_5_d       credit_2_5_n  u_control.rst_core_n$_DFF_P_/QN
flop       credit_2_4_late_n  credit_2_4_d
flop       credit_2_5_late_n  credit_2_5_d

# COUNTER INPUTS
# The counter of that sub-bank reads the late bits in place of the partition's.
gate inv   credit_2_4_late    credit_2_4_late_n
gate inv   credit_2_5_late    credit_2_5_late_n
loads      u_bank2/crd_return[4]  credit_2_4_late
loads      u_bank2/crd_return[5]  credit_2_5_late

# CREDIT DELAY OF SUB-BANK 7
# Each late flop holds the true credit bit, so its D takes the complement of the QN output.
gate inv   retired7_0        sub_bank\[7\].u_subbank.retired\[0\]$_SDFF_PP0_/QN
gate inv   retired7_1        sub_bank\[7\].u_subbank.retired\[1\]$_SDFF_PP0_/QN
flop       retired_late_0_n  retired7_0
flop       retired_late_1_n  retired7_1

# CREDIT REGISTERS
# crd_return takes each late bit while reset_core_n is high, a NOR of the two complements.
gate nor2  credit_14_next    retired_late_0_n  reset_core_n$_DFF_P_/QN
gate nor2  credit_15_next    retired_late_1_n  reset_core_n$_DFF_P_/QN
move crd_return\[14\]$_SDFF_PP0_/D  credit_14_next
move crd_return\[15\]$_SDFF_PP0_/D  credit_15_next

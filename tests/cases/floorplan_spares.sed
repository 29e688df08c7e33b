s/\(- spare_g00_nand2_0 [A-Za-z0-9_]* + \)FIXED ( \([0-9-]*\) [0-9-]* )/\1PLACED ( \2 0 )/
s/spare_g00_flop_1\([ )]\)/extra_flop_1\1/g

# The first AND2 of the netlist becomes an OR2.
0,/AND2x2_ASAP7_75t_L/s//OR2x2_ASAP7_75t_L/

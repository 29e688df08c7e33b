# The first result register of sub-bank 0 takes a constant 0, so that sub-bank never offers a result.
/\\sub_bank\[0\]\.u_subbank\.result_valid\[0\]\$[A-Z0-9_]* /,/\.D(/s/\.D([^)]*)/.D(1'b0)/

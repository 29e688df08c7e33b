# The result valid register of sub-bank 0 takes a constant 0, so that sub-bank never offers a
# result. The register is result_valid since release 1.1 (result_valid[0] before it).
/\\sub_bank\[0\]\.u_subbank\.result_valid\(\[0\]\)\{0,1\}\$[A-Z0-9_]* /,/\.D(/s/\.D([^)]*)/.D(1'b0)/

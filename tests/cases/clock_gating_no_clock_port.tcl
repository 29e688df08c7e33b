# The routed partition with its clock port taken out.
read_db $::env(CASE_INPUT)
odb::dbBTerm_destroy [[ord::get_db_block] findBTerm clk]
write_db $::env(CASE_OUTPUT)

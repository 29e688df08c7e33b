# The SRAM of sub-bank 5 is taken out with every connection to it.
/^ *- sub_bank\\\[5\\\]\.u_subbank\.u_sram\.u_macro fakeram_256x64 /d
s/ ( sub_bank\\\[5\\\]\.u_subbank\.u_sram\.u_macro [^ ]* )//g

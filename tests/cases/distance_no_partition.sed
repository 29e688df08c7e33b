# The partition copy u_bank2 is taken out with every connection to it.
/^ *- u_bank2 jfu_bank /d
s/ ( u_bank2 [^ ]* )//g

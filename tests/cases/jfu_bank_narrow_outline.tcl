# An outline too narrow for the row of SRAMs, so facing macros overlap.
set die_width 130.032

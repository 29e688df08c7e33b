s/^\( *\)BUFx12f_ASAP7_75t_L\( clkbuf_0_clk \)/\1BUFx2_ASAP7_75t_L\2/
s/\(\\crd_return\[5\]\$_SDFF_PP0_ *(\.CLK(\)[^)]*/\1clknet_0_clk/
/\\sub_bank\[0\]\.u_subbank\.u_sram\.u_macro /,/\.clk(/s/\.clk([^)]*)/.clk(clknet_0_clk)/

# The reset branch of the input register no longer clears in_ready.
/if (port_reset) begin/,/end/{
  /in_ready <= 1'b0;/d
}

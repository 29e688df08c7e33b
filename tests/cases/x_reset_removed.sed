# The partition result port keeps its old value in reset instead of clearing rsp_valid.
s/rsp_valid <= 1'b0;/rsp_valid <= rsp_valid;/

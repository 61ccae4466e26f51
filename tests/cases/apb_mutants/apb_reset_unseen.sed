# the clk side's copy of the APB reset stuck at 0
s/^    \.data_out (apb_reset_seen)$/    .data_out ()/
/^  logic        apb_reset_seen;$/a\
  assign apb_reset_seen = 1'b0;

# lane A's write strobe reset to 1
/^  always_ff @(posedge access_a_clock) begin$/,/^  end$/s/^      cfg_write_a <= 1'b0;$/      cfg_write_a <= 1'b1;/

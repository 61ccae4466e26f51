# indicator bit stuck at 0
s/^    if (first_beat && rx_data\[15\]) begin$/    if (first_beat \&\& 1'b0) begin/

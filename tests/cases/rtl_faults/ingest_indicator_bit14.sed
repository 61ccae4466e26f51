# indicator read from bit 14
s/^    if (first_beat && rx_data\[15\]) begin$/    if (first_beat \&\& rx_data[14]) begin/

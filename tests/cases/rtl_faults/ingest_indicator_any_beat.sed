# indicator on any beat with byte 1 valid
s/^    if (first_beat && rx_data\[15\]) begin$/    if (rx_data[15] \&\& rx_keep[1]) begin/

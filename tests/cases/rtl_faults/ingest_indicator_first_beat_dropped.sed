# indicator without first beat
s/^    if (first_beat && rx_data\[15\]) begin$/    if (rx_data[15]) begin/

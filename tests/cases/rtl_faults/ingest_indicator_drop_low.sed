# indicator clears the drop
/^    if (first_beat && rx_data\[15\]) begin$/{
n
s/beat_bad = 1'b1;/beat_bad = 1'b0;/
}

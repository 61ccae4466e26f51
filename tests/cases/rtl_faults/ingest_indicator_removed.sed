# indicator check removed
/^    if (first_beat && rx_data\[15\]) begin$/,/^    end$/d

# clear writes 1
s/^      power_lost <= 1'b0;$/      power_lost <= 1'b1;/

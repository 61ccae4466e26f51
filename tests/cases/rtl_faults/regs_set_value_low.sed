# set writes 0
s/^      power_lost <= 1'b1;$/      power_lost <= 1'b0;/

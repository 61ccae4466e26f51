# bit 1 reads the isolation
s/^        top_rdata\[1\] = power_lost;$/        top_rdata[1] = isolated;/

# clear without the issue cycle
/^  assign power_lost_clear = /s/= issue & /= /

# clear without the top space
/^  assign power_lost_clear = /s/ & top_space//

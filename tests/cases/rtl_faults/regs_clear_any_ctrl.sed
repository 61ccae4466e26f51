# clear on any ctrl write
/^  assign power_lost_clear = /s/ & command_wdata\[2\]//

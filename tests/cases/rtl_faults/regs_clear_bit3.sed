# clear on bit 3
/^  assign power_lost_clear = /s/command_wdata\[2\]/command_wdata[3]/

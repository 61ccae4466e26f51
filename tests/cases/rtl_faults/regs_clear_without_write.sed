# clear on reads too
/^  assign power_lost_clear = /s/ & command_write//

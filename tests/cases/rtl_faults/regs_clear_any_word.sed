# clear on any top word
/^  assign power_lost_clear = /s/ & (word == WORD_CTRL)//

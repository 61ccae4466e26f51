# bit 1 on any word ending in 0c
s/^      read_data <= (top_space & ~command_write) ? top_rdata : 32'h0000_0000;$/      read_data <= ((top_space \& ~command_write) ? top_rdata : 32'h0000_0000) | {30'b0, (word == WORD_STATUS) \& power_lost, 1'b0};/

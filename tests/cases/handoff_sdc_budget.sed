# rxa_tready given 1000 ps of output delay, which the worst setup slack must show
0,/^set_output_delay -clock clk -max /s/^\(set_output_delay -clock clk -max \)[-0-9.]*/\11000/

# lane A's memory test left out of the refusal taken at issue
s/^  assign blocked = (window_a & refused_a) | (window_b & refused_b);$/  assign blocked = (window_a \& 1'b0) | (window_b \& refused_b);/

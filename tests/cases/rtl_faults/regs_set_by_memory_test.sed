# set by lane b memory test too
s/^    if (isolated) begin$/    if (isolated | bist_busy_b) begin/

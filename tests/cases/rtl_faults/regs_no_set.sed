# set by reset, never by isolation
s/^    if (isolated) begin$/    if (reset) begin/

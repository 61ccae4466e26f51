# reset clears the bit
# the bit differs from the patched rtl only while reset holds the read data
# at 0, since the registered isolation is still 1 in the first cycle after it
s/^    if (isolated) begin$/    if (reset) begin\n      power_lost <= 1'b0;\n    end else if (isolated) begin/

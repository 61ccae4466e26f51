# clear wins over isolation
/^    if (isolated) begin$/,/^    end$/c\
    if (power_lost_clear) begin\
      power_lost <= 1'b0;\
    end else if (isolated) begin\
      power_lost <= 1'b1;\
    end

# hold term inverted
/^      power_lost <= 1'b0;$/a\
    end else begin\
      power_lost <= ~power_lost;

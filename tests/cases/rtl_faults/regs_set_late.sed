# set from isolation two cycles late
/^  logic                power_lost;$/a\
  logic [1:0]          isolation_late;
s/^    if (isolated) begin$/    isolation_late <= {isolation_late[0], isolated};\n    if (isolation_late[1]) begin/

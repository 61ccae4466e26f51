# set for two cycles after isolation too
/^  logic                power_lost;$/a\
  logic [1:0]          isolation_late;
s/^    if (isolated) begin$/    isolation_late <= {isolation_late[0], isolated};\n    if (isolated | (|isolation_late)) begin/

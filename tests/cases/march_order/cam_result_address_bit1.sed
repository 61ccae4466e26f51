# bit 1 of the memory test's address inverted at lane B's CAM result SRAM
# alone, as sign-off's mutant had it; the instance is found by its path
/^  logic \[5:0\]    macro_address;$/a\
  logic          mutant_instance = 1'b0;\
  string         mutant_path;\
\
  initial begin\
    mutant_path = $sformatf("%m");\
    mutant_instance = mutant_path.len() >= 23 && mutant_path.substr(mutant_path.len() - 23, mutant_path.len() - 1) == "u_lane_b.u_cam.u_result";\
  end
s/^  assign macro_address = bist_select ? bist_address : address;$/  assign macro_address = bist_select ? bist_address ^ {4'b0000, mutant_instance, 1'b0} : address;/

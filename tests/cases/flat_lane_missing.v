module rmx_lane_a_only (clk);
  input clk;
endmodule

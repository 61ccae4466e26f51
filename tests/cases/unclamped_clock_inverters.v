// the isolate pin reaches the clamps through a clock inverter, which counts
// as an inversion: offer_key[0] and rx_ready are clamped through it alone,
// offer_key[1] through it and an inverter, so its clamp passes the lane's
// value while the lane is isolated
module oeta_rmx (clk, b_isolate, rst, ready, key, scan_out);
  input clk;
  input b_isolate;
  input rst;
  output ready;
  output [1:0] key;
  output scan_out;
  wire lane_ready;
  wire [1:0] lane_key;
  wire pass;
  wire pass_twice;

  rmx_lane_b u_lane_b (.rst(rst), .rx_ready(lane_ready), .offer_key({ lane_key[1], lane_key[0] }),
    .scan_out(scan_out));
  CKINVDCx20_ASAP7_75t_R \u_clamp_offer.u_isolate_inv  (.A(b_isolate), .Y(pass));
  INVx1_ASAP7_75t_R \u_clamp_offer.u_isolate_again  (.A(pass), .Y(pass_twice));
  AND2x2_ASAP7_75t_R \u_clamp_offer.g_bit[0].u_clamp_and  (.A(lane_key[0]), .B(pass), .Y(key[0]));
  AND2x2_ASAP7_75t_R \u_clamp_offer.g_bit[1].u_clamp_and  (.A(lane_key[1]), .B(pass_twice), .Y(key[1]));
  AND2x2_ASAP7_75t_R \u_clamp_rx_ready.g_bit[0].u_clamp_and  (.A(lane_ready), .B(pass), .Y(ready));
endmodule

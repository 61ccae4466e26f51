// offer_key[1] reaches a register beside its clamp, scan_out[0] reaches a
// port through a buffer, and the rx_ready clamp takes a registered isolate
module oeta_rmx (clk, b_isolate, rst, ready, key, scan_out);
  input clk;
  input b_isolate;
  input rst;
  output ready;
  output [1:0] key;
  output scan_out;
  wire lane_ready;
  wire [1:0] lane_key;
  wire lane_scan;
  wire pass;
  wire isolate_q;
  wire isolate_qn;
  wire key_copy;

  rmx_lane_b u_lane_b (.rst(rst), .rx_ready(lane_ready), .offer_key({ lane_key[1], lane_key[0] }),
    .scan_out(lane_scan));
  INVx1_ASAP7_75t_R \u_clamp_offer.u_isolate_inv  (.A(b_isolate), .Y(pass));
  AND2x2_ASAP7_75t_R \u_clamp_offer.g_bit[0].u_clamp_and  (.A(lane_key[0]), .B(pass), .Y(key[0]));
  AND2x2_ASAP7_75t_R \u_clamp_offer.g_bit[1].u_clamp_and  (.A(lane_key[1]), .B(pass), .Y(key[1]));
  DFFHQNx1_ASAP7_75t_R \offer_copy$_DFF_P_  (.CLK(clk), .D(lane_key[1]), .QN(key_copy));
  BUFx2_ASAP7_75t_R rebuffer1 (.A(lane_scan), .Y(scan_out));
  DFFHQNx1_ASAP7_75t_R \isolate_copy$_DFF_P_  (.CLK(clk), .D(b_isolate), .QN(isolate_qn));
  AND2x2_ASAP7_75t_R \u_clamp_rx_ready.g_bit[0].u_clamp_and  (.A(lane_ready), .B(isolate_qn), .Y(ready));
endmodule

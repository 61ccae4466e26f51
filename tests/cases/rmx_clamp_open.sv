// a clamp whose enable is tied on, so domain b's outputs pass while isolated
module rmx_clamp #(
  parameter int WIDTH = 1
) (
  input  logic             isolate,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    AND2x2_ASAP7_75t_R u_clamp_and (
      .A (data_in[i]),
      .B (1'b1),
      .Y (data_out[i])
    );
  end

endmodule

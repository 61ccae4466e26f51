module rmx_clamp #(
  parameter int WIDTH = 1
) (
  input  logic             isolate,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic pass;

  (* keep *) INVx1_ASAP7_75t_R u_isolate_inv (
    .A (isolate),
    .Y (pass)
  );

  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    (* keep *) AND2x2_ASAP7_75t_R u_clamp_and (
      .A (data_in[i]),
      .B (pass),
      .Y (data_out[i])
    );
  end

endmodule

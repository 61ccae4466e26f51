module rmx_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset
);

  logic [STAGES-2:0] stage;

  // asserts at once, releases on the last of STAGES edges
  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      stage <= '1;
      reset <= 1'b1;
    end else begin
      stage <= stage << 1;
      reset <= stage[STAGES-2];
    end
  end

endmodule

// release 1.5's rmx_reset_sync, kept unchanged below this line as an input of the check cases
module rmx_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset
);

  logic stage;

  // asserts at once, releases on the second edge
  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      stage <= 1'b1;
      reset <= 1'b1;
    end else begin
      stage <= 1'b0;
      reset <= stage;
    end
  end

endmodule

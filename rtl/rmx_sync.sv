module rmx_sync #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic reset,
  input  logic data_in,
  output logic data_out
);

  logic stage;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage <= RESET_VALUE;
      data_out <= RESET_VALUE;
    end else begin
      stage <= data_in;
      data_out <= stage;
    end
  end

endmodule

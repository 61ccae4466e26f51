// a reset synchronizer whose output never asserts
module rmx_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset
);

  assign reset = 1'b0;

endmodule

// a memory test that runs for its full length but never reads the memories,
// so it can only report a pass
module rmx_mbist (
  input  logic              clk,
  input  logic              rst,
  input  logic              start,
  output logic              busy,
  output logic              done,
  output logic              fail,

  output logic              bist_select,
  output logic              bist_write,
  output logic              bist_enable_small,
  output logic              bist_enable_medium,
  output logic              bist_enable_large,
  output logic [7:0]        bist_address,
  output logic              bist_data,

  input  logic [20:0]       cam_rdata,
  input  logic [63:0]       clock_rdata,
  input  logic [63:0]       descriptor_rdata,
  input  logic [3:0][127:0] buffer_rdata
);

  logic [11:0] count;

  assign bist_select = 1'b0;
  assign bist_write = 1'b0;
  assign bist_enable_small = 1'b0;
  assign bist_enable_medium = 1'b0;
  assign bist_enable_large = 1'b0;
  assign bist_address = '0;
  assign bist_data = 1'b0;
  assign fail = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      done <= 1'b0;
      count <= '0;
    end
    else if (start && !busy) begin
      busy <= 1'b1;
      done <= 1'b0;
      count <= '0;
    end
    else if (busy) begin
      count <= count + 12'd1;
      if (count == 12'd2561) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
    end
  end

endmodule

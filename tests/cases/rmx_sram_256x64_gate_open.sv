// the descriptor SRAM with its clock gate held open, so that its macro is
// clocked in every cycle
module rmx_sram_256x64 (
  input  logic          clk,
  input  logic          scan_en,
  input  logic          bist_select,
  input  logic          bist_enable,
  input  logic          bist_write,
  input  logic [7:0]    bist_address,
  input  logic          bist_data,
  input  logic          enable,
  input  logic          write,
  input  logic [7:0]    address,
  input  logic [63:0]   write_data,
  output logic [63:0]   read_data
);

  logic          macro_enable;
  logic          macro_clock;
  logic          macro_write;
  logic [7:0]    macro_address;
  logic [63:0]   macro_data;

  // test multiplexer
  assign macro_enable = bist_select ? bist_enable : enable;
  assign macro_write = bist_select ? bist_write : write;
  assign macro_address = bist_select ? bist_address : address;
  assign macro_data = bist_select ? {64{bist_data}} : write_data;

  // macro clock gate
  rmx_icg u_clock_gate (
    .clk         (clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (macro_clock)
  );

  fakeram_256x64 u_macro (
    .rd_out  (read_data),
    .addr_in (macro_address),
    .we_in   (macro_write),
    .wd_in   (macro_data),
    .clk     (macro_clock),
    .ce_in   (macro_enable)
  );

endmodule

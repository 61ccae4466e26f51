`timescale 1ns/1ps

// The design of the base commit, its modules renamed with the suffix _base,
// runs beside the testbench's dut on the dut's own input pins. The bind puts
// it inside the dut, so that the locked testbench stays as it is.
module rmx_lockstep_tb (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [15:0]  paddr,
  input  logic [31:0]  pwdata,
  input  logic [127:0] rxa_tdata,
  input  logic [15:0]  rxa_tkeep,
  input  logic [3:0]   rxa_tid,
  input  logic         rxa_tlast,
  input  logic         rxa_tvalid,
  input  logic [127:0] rxb_tdata,
  input  logic [15:0]  rxb_tkeep,
  input  logic [3:0]   rxb_tid,
  input  logic         rxb_tlast,
  input  logic         rxb_tvalid,
  input  logic [41:0]  time_count,
  input  logic         b_isolate,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [16:0]  scan_in
);

  // comparison starts once the core reset has been held this long, by which
  // it has reached every register of both lanes in both designs
  localparam int ARM_CYCLES = 4;
  localparam int NOTED = 10;

  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic         rxa_tready;
  logic         rxb_tready;
  logic [127:0] tx_tdata;
  logic [15:0]  tx_tkeep;
  logic         tx_tlast;
  logic         tx_tvalid;
  logic         tx_tuser;
  logic [16:0]  scan_out;

  oeta_rmx_base u_base (.*);

  string  run = "workload";
  longint cycle;
  longint compared;
  int     signals;
  int     apb_signals;
  longint differences;
  string  first_difference;
  bit     noted [string];
  int     reset_cycles;
  bit     armed;

  initial begin
    void'($value$plusargs("test=%s", run));
  end

  // the first difference of each signal, for the first few signals
  function automatic void difference(string name, string new_value, string old_value);
    string text;
    text = $sformatf("cycle %0d: %s new %s old %s", cycle, name, new_value, old_value);
    if (differences == 0)
      first_difference = text;
    if (!noted.exists(name) && noted.num() < NOTED) begin
      noted[name] = 1'b1;
      $display("note  lockstep %s: first difference of a signal at %s", run, text);
    end
    differences++;
  endfunction

`define LOCKSTEP_COMPARE(path) \
  count++; \
  if (oeta_rmx_tb.dut.path !== u_base.path) \
    difference(`"path`", $sformatf("%h", oeta_rmx_tb.dut.path), $sformatf("%h", u_base.path));

  // cycle counts rising edges of clk
  always @(posedge clk) begin
    cycle++;
  end

  // core clock signals, halfway through each cycle
  always @(negedge clk) begin
    int count;
    reset_cycles = oeta_rmx_tb.dut.reset === 1'b1 ? reset_cycles + 1 : 0;
    if (reset_cycles >= ARM_CYCLES)
      armed = 1'b1;
    if (armed) begin
      compared++;
      count = 0;
`define LANE(path) `LOCKSTEP_COMPARE(u_lane_a.path) `LOCKSTEP_COMPARE(u_lane_b.u_lane_b.path)
`define LANE_PORT(port) `LOCKSTEP_COMPARE(u_lane_a.port) `LOCKSTEP_COMPARE(u_lane_b.port)
`define TOP(path) `LOCKSTEP_COMPARE(path)
`define APB(path)
`include "rmx_lockstep_signals.svh"
`undef LANE
`undef LANE_PORT
`undef TOP
`undef APB
      signals = count;
    end
  end

  // apb outputs, halfway through each pclk cycle
  always @(negedge pclk) begin
    int count;
    if (armed) begin
      count = 0;
`define LANE(path)
`define LANE_PORT(port)
`define TOP(path)
`define APB(path) `LOCKSTEP_COMPARE(path)
`include "rmx_lockstep_signals.svh"
`undef LANE
`undef LANE_PORT
`undef TOP
`undef APB
      apb_signals = count;
    end
  end

`undef LOCKSTEP_COMPARE

  final begin
    if (compared == 0 || signals == 0 || apb_signals == 0)
      $display("FAIL  lockstep %s: nothing compared (%0d cycles, %0d signals, %0d in pclk)",
               run, compared, signals, apb_signals);
    else if (differences == 0)
      $display("PASS  lockstep %s: %0d cycles, %0d signals, 0 differences", run, compared, signals + apb_signals);
    else begin
      $display("note  lockstep %s: %0d differences in %0d cycles", run, differences, compared);
      $display("FAIL  lockstep %s: first difference at %s", run, first_difference);
    end
  end

endmodule

bind oeta_rmx rmx_lockstep_tb u_lockstep (.*);

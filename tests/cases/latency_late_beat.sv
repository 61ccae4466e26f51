`timescale 1ns/1ps

// holds the 500th first beat of the output link back by one cycle
module latency_late_beat;

  rmx_latency_tb check ();

  int first_beats;
  bit previous_last = 1'b1;

  always @(posedge check.bench.clk) begin
    #0.1;
    if (check.bench.tx_tvalid === 1'b1 && previous_last)
      first_beats++;
    previous_last = check.bench.tx_tlast === 1'b1 || check.bench.tx_tvalid !== 1'b1;
    if (first_beats == 500 && check.bench.tx_tvalid === 1'b1 && check.bench.tx_tlast !== 1'b1) begin
      force check.bench.tx_tvalid = 1'b0;
      @(posedge check.bench.clk);
      #0.1;
      release check.bench.tx_tvalid;
      first_beats++;
    end
  end

endmodule

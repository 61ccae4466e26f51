// the time count with the slot sample's gate opened by the sample cycle
// alone, so that a core reset that misses that cycle leaves the sample as it was
module rmx_time
  import rmx_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic [32:0]          time_count,
  input  logic [3:0]           slot_count,
  output logic [TIME_BITS-1:0] reference,
  output logic [TIME_BITS-1:0] slot_sample
);

  // the reference lags the time count by this many cycles
  localparam int REFERENCE_DELAY = 19;

  // pipeline: pin, partial products, sum, previous
  localparam int PIPELINE_DEPTH = 4;
  localparam int HOLD_START = REFERENCE_DELAY - PIPELINE_DEPTH;

  // slot sample of the next slot is taken in this slot cycle
  localparam int SAMPLE_CYCLE = 9;

  logic [32:0]          count_pin;
  logic [TIME_BITS-1:0] base;
  logic [8:0]           extension;
  logic [TIME_BITS-1:0] product_high;
  logic [TIME_BITS-1:0] product_low;
  logic [TIME_BITS-1:0] linear;
  logic [TIME_BITS-1:0] previous;
  logic                 change;
  logic [3:0]           hold_count;
  logic                 sample_clock;

  // the time path has no reset: the reference just after a core reset
  // depends on the time count during the reset, so the delay keeps running

  always_ff @(posedge clk) begin
    count_pin <= time_count;
  end

  // lin(t) = base * 300 + extension, modulo 2^24
  assign base = count_pin[32:9];
  assign extension = count_pin[8:0];

  always_ff @(posedge clk) begin
    product_high <= (base << 8) + (base << 5);
    product_low <= (base << 3) + (base << 2) + TIME_BITS'(extension);
  end

  always_ff @(posedge clk) begin
    linear <= product_high + product_low;
    previous <= linear;
  end

  // held value and counter in place of a delay line
  assign change = linear != previous;

  always_ff @(posedge clk) begin
    if (change) begin
      hold_count <= 4'(HOLD_START);
    end else if (hold_count != 4'd0) begin
      hold_count <= hold_count - 4'd1;
    end else begin
      hold_count <= 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (hold_count <= 4'd1) begin
      reference <= previous;
    end
  end

  // slot sample
  rmx_icg u_gate_slot_sample (
    .clk         (clk),
    .enable      (slot_count == 4'(SAMPLE_CYCLE)),
    .test_enable (scan_en),
    .gated_clk   (sample_clock)
  );

  always_ff @(posedge sample_clock) begin
    if (reset) begin
      slot_sample <= '0;
    end else begin
      slot_sample <= linear;
    end
  end

endmodule

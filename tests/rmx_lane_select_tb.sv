`timescale 1ns/1ps

// The lane select alone, against the rule that it implements: in each slot
// the offer is the earliest head that is not late, on the key deadline minus
// the slot sample modulo 2^24, with the lower program on a tie, and the drop
// is the lowest late head. Heads change only where the queue changes them
// (cycles 2, 5 and 7) and clear at every reset, and the sample changes at
// the slot's start. Deadlines are drawn near the sample, near half the
// modulo range and close to each other within a group of four, over the
// whole range of the upper half, so that every bit of the head order and of
// the lateness carries is used.
module rmx_lane_select_tb;
  import rmx_pkg::*;

  localparam int P = PROGRAMS_PER_LINK;
  localparam int NOTED = 5;
  localparam logic [TIME_BITS-1:0] HALF_RANGE = TIME_BITS'(1) << (TIME_BITS - 1);

  logic                                          clk = 1'b0;
  logic                                          rst = 1'b1;
  logic [3:0]                                    slot_cycle = 4'd0;
  logic [SAMPLE_COPIES-1:0][TIME_BITS-1:0]       slot_sample = '0;
  logic [P-1:0]                                  head_valid = '0;
  logic [P-1:0][TIME_BITS-1:0]                   head_deadline = '0;
  logic                                          grant = 1'b0;
  logic                                          packet_word_valid = 1'b0;
  logic [TIME_BITS-1:0]                          packet_arrival = '0;
  logic                                          packet_pcr = 1'b0;
  logic signed [DRIFT_BITS-1:0]                  drift = '0;

  logic                                          offer_valid;
  logic [TIME_BITS-1:0]                          offer_key;
  logic [PROGRAM_BITS-1:0]                       offer_program;
  logic                                          drop_valid;
  logic [PROGRAM_BITS-1:0]                       drop_program;
  logic                                          late_drop;
  logic                                          pcr_valid;
  logic [OFFSET_BASE_BITS-1:0]                   offset_base;
  logic [OFFSET_EXT_BITS-1:0]                    offset_ext;

  rmx_lane_select dut (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (1'b0),
    .slot_cycle        (slot_cycle),
    .slot_sample       (slot_sample),
    .head_valid        (head_valid),
    .head_deadline     (head_deadline),
    .offer_valid       (offer_valid),
    .offer_key         (offer_key),
    .offer_program     (offer_program),
    .drop_valid        (drop_valid),
    .drop_program      (drop_program),
    .late_drop         (late_drop),
    .grant             (grant),
    .packet_word_valid (packet_word_valid),
    .packet_arrival    (packet_arrival),
    .packet_pcr        (packet_pcr),
    .drift             (drift),
    .pcr_valid         (pcr_valid),
    .offset_base       (offset_base),
    .offset_ext        (offset_ext)
  );

  always #0.5 clk = ~clk;

  int slots = 20000;
  int seed = 1;

  // expected offer and drop of a slot, from its heads and sample
  typedef struct {
    bit                   offer_valid;
    logic [TIME_BITS-1:0] offer_key;
    int                   offer_program;
    bit                   drop_valid;
    int                   drop_program;
  } choice_t;

  function automatic choice_t choose(logic [P-1:0] valid, logic [P-1:0][TIME_BITS-1:0] deadline,
                                     logic [TIME_BITS-1:0] sample);
    choice_t choice;
    choice.offer_valid = 1'b0;
    choice.offer_key = '0;
    choice.offer_program = 0;
    choice.drop_valid = 1'b0;
    choice.drop_program = 0;
    for (int p = 0; p < P; p++) begin
      logic [TIME_BITS-1:0] key;
      if (valid[p]) begin
        key = deadline[p] - sample;
        if (key[TIME_BITS-1]) begin
          if (!choice.drop_valid) begin
            choice.drop_valid = 1'b1;
            choice.drop_program = p;
          end
        end
        else if (!choice.offer_valid || key < choice.offer_key) begin
          choice.offer_valid = 1'b1;
          choice.offer_key = key;
          choice.offer_program = p;
        end
      end
    end
    return choice;
  endfunction

  // restamp offset of a granted packet, in base and extension form
  function automatic logic [TIME_BITS-1:0] offset_of(logic [TIME_BITS-1:0] sample, logic [TIME_BITS-1:0] arrival,
                                                    logic signed [DRIFT_BITS-1:0] stamp_drift);
    logic [TIME_BITS-1:0] elapsed;
    longint               product;
    longint               correction;
    elapsed = sample - arrival;
    product = longint'(elapsed) * longint'(stamp_drift);
    correction = product >>> TIME_BITS;
    return elapsed + TIME_BITS'(correction);
  endfunction

  // deadlines drawn for the slot after the change
  logic [TIME_BITS-1:0] sample_next;
  logic [TIME_BITS-1:0] group_base [P];

  function automatic logic [TIME_BITS-1:0] near(logic [TIME_BITS-1:0] centre, int spread);
    return centre + TIME_BITS'($urandom_range(0, 2 * spread)) - TIME_BITS'(spread);
  endfunction

  function automatic logic [TIME_BITS-1:0] draw_deadline(int p);
    int kind;
    kind = $urandom_range(0, 99);
    if (kind < 25)
      return near(sample_next, 4000);
    else if (kind < 60)
      return near(group_base[p / 4], 6000);
    else if (kind < 70)
      return near(sample_next + HALF_RANGE, 3);
    else if (kind < 75)
      return near(sample_next, 3);
    else if (kind < 85)
      return head_deadline[$urandom_range(0, P - 1)];
    else
      return TIME_BITS'($urandom());
  endfunction

  // share of programs with a head, drawn for each slot, so that slots with
  // one or two heads come as often as full ones
  localparam int DENSITIES [5] = '{4, 10, 30, 70, 95};
  int density = 70;

  task automatic change_heads();
    for (int g = 0; g < (P + 3) / 4; g++)
      if ($urandom_range(0, 3) == 0)
        group_base[g] = sample_next + TIME_BITS'($urandom_range(0, 32'(HALF_RANGE) - 1));
    for (int p = 0; p < P; p++) begin
      if ($urandom_range(0, 2) == 0) begin
        head_valid[p] <= $urandom_range(0, 99) < density;
        head_deadline[p] <= draw_deadline(p);
      end
    end
  endtask

  // resets of a few cycles at random points; heads clear with the queue and
  // come back only at its next change
  int reset_left;
  int resets;

  // rising edges since the last reset, at the sampling point of each check;
  // a check needs every register that it reads to have loaded out of reset
  longint quiet;

  // stimulus, after each rising edge for the cycle that follows it
  longint cycle;
  longint slot_count;
  bit finished;

  // each process draws from its own generator, so this one is seeded too
  always @(posedge clk) begin
    logic [3:0] next_cycle;
    if (cycle == 0)
      void'($urandom(seed + 1));
    cycle <= cycle + 1;
    next_cycle = slot_cycle == 4'(SLOT_CYCLES - 1) ? 4'd0 : slot_cycle + 4'd1;
    slot_cycle <= next_cycle;

    if (reset_left > 0) begin
      reset_left--;
      rst <= reset_left != 0;
    end
    else if (cycle > 40 && $urandom_range(0, 599) == 0) begin
      reset_left = $urandom_range(1, 30);
      rst <= 1'b1;
      resets++;
    end

    if (rst || reset_left > 0) begin
      head_valid <= '0;
    end
    else if (next_cycle == 4'd3 || next_cycle == 4'd6 || next_cycle == 4'd8) begin
      change_heads();
    end

    if (next_cycle == 4'd0) begin
      for (int copy = 0; copy < SAMPLE_COPIES; copy++)
        slot_sample[copy] <= sample_next;
      slot_count++;
      density = DENSITIES[$urandom_range(0, 4)];
      sample_next = $urandom_range(0, 3) == 0 ? TIME_BITS'($urandom()) : sample_next + TIME_BITS'($urandom_range(0, 40));
    end

    packet_word_valid <= next_cycle == 4'd4 && (offer_valid || $urandom_range(0, 3) == 0);
    packet_arrival <= $urandom_range(0, 1) == 0 ? slot_sample[0] - TIME_BITS'($urandom_range(0, 1 << 20)) : TIME_BITS'($urandom());
    packet_pcr <= $urandom_range(0, 1);
    drift <= DRIFT_BITS'($urandom());
    grant <= next_cycle == 4'd6 && $urandom_range(0, 3) != 0;
  end

  always @(posedge clk) begin
    if (rst)
      quiet <= 0;
    else
      quiet <= quiet + 1;
  end

  // checks, halfway through each cycle
  longint offers_checked;
  longint offers_made;
  longint offers_late_near;
  longint drops_checked;
  longint drops_made;
  longint restamps_checked;
  longint restamps_granted;
  longint offer_errors;
  longint drop_errors;
  longint restamp_errors;
  int     noted;

  choice_t expected;
  logic [P-1:0]                slot_valid;
  logic [P-1:0][TIME_BITS-1:0] slot_deadline;
  logic [TIME_BITS-1:0]        slot_sample_seen;
  bit                          expected_drop;

  // restamp state, as the registers hold it
  logic [TIME_BITS-1:0]         stamp_sample;
  logic [TIME_BITS-1:0]         stamp_arrival;
  logic signed [DRIFT_BITS-1:0] stamp_drift;
  bit                           stamp_pcr;
  bit                           granted;

  function automatic void report(string what, string text);
    if (noted < NOTED) begin
      noted++;
      $display("note  lane select: cycle %0d: %s %s", cycle, what, text);
    end
  endfunction

  always @(negedge clk) begin
    if (rst) begin
      stamp_sample = '0;
      stamp_arrival = '0;
      stamp_drift = '0;
      stamp_pcr = 1'b0;
      granted = 1'b0;
    end
    else begin
      case (slot_cycle)
        4'd0: begin
          slot_valid = head_valid;
          slot_deadline = head_deadline;
          slot_sample_seen = slot_sample[0];
          expected = choose(slot_valid, slot_deadline, slot_sample_seen);
        end
        4'd2: if (quiet >= 2) begin
          drops_checked++;
          drops_made += drop_valid;
          if (drop_valid !== expected.drop_valid || (expected.drop_valid && drop_program !== PROGRAM_BITS'(expected.drop_program))) begin
            drop_errors++;
            report("drop", $sformatf("%b program %0d, expected %b program %0d", drop_valid, drop_program,
                                     expected.drop_valid, expected.drop_program));
          end
        end
        4'd3: if (quiet >= 5) begin
          offers_checked++;
          offers_made += offer_valid;
          if (expected.offer_valid && expected.offer_key >= HALF_RANGE - 3)
            offers_late_near++;
          if (offer_valid !== expected.offer_valid ||
              (expected.offer_valid && (offer_key !== expected.offer_key || offer_program !== PROGRAM_BITS'(expected.offer_program)))) begin
            offer_errors++;
            report("offer", $sformatf("%b key %h program %0d, expected %b key %h program %0d (sample %h)", offer_valid,
                                      offer_key, offer_program, expected.offer_valid, expected.offer_key,
                                      expected.offer_program, slot_sample_seen));
          end
        end
        4'd4: begin
          if (packet_word_valid) begin
            stamp_sample = slot_sample[0];
            stamp_arrival = packet_arrival;
            stamp_drift = drift;
            stamp_pcr = packet_pcr;
          end
        end
        4'd5: if (quiet >= 5) begin
          if (late_drop !== expected.drop_valid) begin
            drop_errors++;
            report("late drop", $sformatf("%b, expected %b", late_drop, expected.drop_valid));
          end
        end
        4'd6: granted = grant && offer_valid;
        4'd11: if (quiet >= 7) begin
          logic [TIME_BITS-1:0] offset;
          logic                 pcr_expected;
          logic [OFFSET_BASE_BITS-1:0] base_expected;
          logic [OFFSET_EXT_BITS-1:0]  ext_expected;
          offset = offset_of(stamp_sample, stamp_arrival, stamp_drift);
          pcr_expected = granted && stamp_pcr;
          base_expected = granted ? OFFSET_BASE_BITS'(offset / 300) : '0;
          ext_expected = granted ? OFFSET_EXT_BITS'(offset % 300) : '0;
          restamps_checked++;
          restamps_granted += granted;
          if (pcr_valid !== pcr_expected || offset_base !== base_expected || offset_ext !== ext_expected) begin
            restamp_errors++;
            report("restamp", $sformatf("pcr %b base %0d ext %0d, expected pcr %b base %0d ext %0d (offset %0d)", pcr_valid,
                                        offset_base, offset_ext, pcr_expected, base_expected, ext_expected, offset));
          end
        end
        default: ;
      endcase
      if (slot_cycle != 4'd5 && late_drop !== 1'b0 && quiet >= 1) begin
        drop_errors++;
        report("late drop", $sformatf("%b in slot cycle %0d", late_drop, slot_cycle));
      end
    end
  end

  initial begin
    void'($value$plusargs("slots=%d", slots));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    sample_next = TIME_BITS'($urandom());
    for (int g = 0; g < P; g++)
      group_base[g] = sample_next;
    repeat (10) @(posedge clk);
    rst <= 1'b0;
    wait (slot_count >= slots);
    @(negedge clk);
    finished = 1'b1;
    $finish;
  end

  initial begin
    #(20.0 * SLOT_CYCLES * 1000000);
    $display("note  lane select: watchdog");
    $finish;
  end

  final begin
    $display("%s  lane select offers: %0d slots checked, %0d offers, %0d with a key within 3 of half the range, %0d wrong, %0d resets",
             finished && offer_errors == 0 && offers_checked > slots / 2 && offers_made > offers_checked / 2 &&
             offers_made < offers_checked ? "PASS" : "FAIL",
             offers_checked, offers_made, offers_late_near, offer_errors, resets);
    $display("%s  lane select drops: %0d slots checked, %0d drops, %0d wrong",
             finished && drop_errors == 0 && drops_checked > slots / 2 && drops_made > drops_checked / 4 ? "PASS" : "FAIL",
             drops_checked, drops_made, drop_errors);
    $display("%s  lane select restamps: %0d slots checked, %0d granted, %0d wrong",
             finished && restamp_errors == 0 && restamps_checked > slots / 2 && restamps_granted > restamps_checked / 4 ? "PASS" : "FAIL",
             restamps_checked, restamps_granted, restamp_errors);
  end

endmodule

module rmx_queue
  import rmx_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          rst,
  input  logic                                          scan_en,
  input  logic [3:0]                                    slot_cycle,

  input  logic                                          alloc_request,
  output logic                                          alloc_ok,
  output logic [SLOT_BITS-1:0]                          alloc_slot,
  output logic [7:0]                                    alloc_row,
  input  logic                                          ingest_free,
  input  logic [SLOT_BITS-1:0]                          ingest_free_slot,

  input  logic [3:0]                                    write_enable,
  input  logic [3:0][7:0]                               write_row,
  input  logic [3:0][127:0]                             write_data,

  input  logic                                          commit_valid,
  input  logic [PROGRAM_BITS-1:0]                       commit_program,
  input  logic [SLOT_BITS-1:0]                          commit_slot,
  input  logic [TIME_BITS-1:0]                          commit_arrival,
  input  logic                                          commit_pcr,
  input  logic [BUDGET_BITS-1:0]                        budget,
  output logic                                          joined,

  output logic [PROGRAMS_PER_LINK-1:0]                  head_valid,
  output logic [PROGRAMS_PER_LINK-1:0][TIME_BITS-1:0]   head_deadline,

  input  logic                                          offer_active,
  input  logic [PROGRAM_BITS-1:0]                       offer_program,
  input  logic                                          drop_valid,
  input  logic [PROGRAM_BITS-1:0]                       drop_program,
  input  logic                                          grant,
  output logic                                          packet_word_valid,
  output logic [TIME_BITS-1:0]                          packet_arrival,
  output logic                                          packet_pcr,
  output logic [127:0]                                  beat_data,

  input  logic                                          bist_select,
  input  logic                                          bist_enable,
  input  logic                                          bist_write,
  input  logic [7:0]                                    bist_address,
  input  logic                                          bist_data,
  output logic [63:0]                                   descriptor_rdata,
  output logic [3:0][127:0]                             buffer_rdata
);

  localparam int P = PROGRAMS_PER_LINK;
  localparam int INDEX_BITS = $clog2(P);
  localparam int TREE_SLOTS = 2 ** SLOT_BITS;
  localparam int DEADLINE_SPLIT = 12;

  // per-program lists
  logic [P-1:0][SLOT_BITS-1:0]  head_slot;
  logic [P-1:0][SLOT_BITS-1:0]  tail_slot;

  // packet joining in this slot
  logic                         join_valid;
  logic [PROGRAM_BITS-1:0]      join_program;
  logic [SLOT_BITS-1:0]         join_slot;
  logic [TIME_BITS-1:0]         join_arrival;
  logic                         join_pcr;
  logic [TIME_BITS-1:0]         join_deadline;
  logic [DEADLINE_SPLIT:0]      deadline_low;
  logic [BUDGET_BITS-DEADLINE_SPLIT-1:0] budget_high;
  logic                         join_nonempty;
  logic [SLOT_BITS-1:0]         join_tail;

  // removals
  logic                         drop_active;
  logic                         drop_more;
  logic [PROGRAM_BITS-1:0]      drop_index;
  logic [SLOT_BITS-1:0]         drop_slot;
  logic                         drop_nonempty;
  logic [SLOT_BITS-1:0]         drop_head;
  logic [SLOT_BITS-1:0]         drop_tail;
  logic                         grant_active;
  logic                         grant_more;
  logic [PROGRAM_BITS-1:0]      grant_index;
  logic [SLOT_BITS-1:0]         grant_slot;
  logic [7:0]                   grant_base;
  logic [SLOT_BITS-1:0]         offer_head;
  logic [SLOT_BITS-1:0]         offer_tail;

  // buffer reads
  logic                         read_active;
  logic [3:0]                   read_beat;
  logic [SLOT_BITS-1:0]         read_slot;
  logic [7:0]                   read_base;
  logic [7:0]                   read_row;
  logic                         capture_valid;
  logic [1:0]                   capture_bank;

  // free-slot map
  logic [PACKET_SLOTS-1:0]      free_map;
  logic [PACKET_SLOTS-1:0]      lowest_free;
  logic [PACKET_SLOTS-1:0]      taken;
  logic [PACKET_SLOTS-1:0]      released;
  logic [SLOT_BITS-1:0]         lowest_index;
  logic                         any_free;

  // descriptor port
  logic                         descriptor_enable;
  logic                         descriptor_write;
  logic [7:0]                   descriptor_address;
  logic [63:0]                  descriptor_wdata;
  logic [TIME_BITS-1:0]         link_deadline;
  logic [SLOT_BITS-1:0]         link_slot;

  // bank ports
  logic [3:0]                   bank_read;
  logic [3:0]                   bank_enable;
  logic [3:0][7:0]              bank_address;

  // gated clocks
  logic                         allocation_clock;
  logic                         join_clock;
  logic                         deadline_clock;
  logic                         drop_clock;
  logic                         grant_clock;
  logic                         base_clock;
  logic                         read_clock;

  // head and tail of selected programs
  assign join_nonempty = head_valid[join_program[INDEX_BITS-1:0]];
  assign join_tail = tail_slot[join_program[INDEX_BITS-1:0]];
  assign drop_nonempty = head_valid[drop_program[INDEX_BITS-1:0]];
  assign drop_head = head_slot[drop_program[INDEX_BITS-1:0]];
  assign drop_tail = tail_slot[drop_program[INDEX_BITS-1:0]];
  assign offer_head = head_slot[offer_program[INDEX_BITS-1:0]];
  assign offer_tail = tail_slot[offer_program[INDEX_BITS-1:0]];

  // lowest free slot, from a tree of pairs. The tree's padding leaves carry
  // index 0, and with no slot free the last of them is chosen, so that the
  // allocation registers load 0 as before
  always_comb begin
    logic [TREE_SLOTS-1:0]                 node_free;
    logic [TREE_SLOTS-1:0][SLOT_BITS-1:0]  node_index;
    node_free = TREE_SLOTS'(free_map);
    for (int s = 0; s < TREE_SLOTS; s++) begin
      node_index[s] = s < PACKET_SLOTS ? SLOT_BITS'(s) : '0;
    end
    for (int width = TREE_SLOTS / 2; width >= 1; width = width / 2) begin
      for (int n = 0; n < width; n++) begin
        node_index[n] = node_free[2*n] ? node_index[2*n] : node_index[2*n+1];
        node_free[n] = node_free[2*n] || node_free[2*n+1];
      end
    end
    lowest_index = node_index[0];
    any_free = node_free[0];
    lowest_free = '0;
    lowest_free[lowest_index] = any_free;
  end

  rmx_icg u_gate_allocation (
    .clk         (clk),
    .enable      (rst || alloc_request),
    .test_enable (scan_en),
    .gated_clk   (allocation_clock)
  );

  always_ff @(posedge allocation_clock) begin
    if (rst) begin
      alloc_ok <= 1'b0;
      alloc_slot <= '0;
      alloc_row <= '0;
    end
    else begin
      alloc_ok <= any_free;
      alloc_slot <= lowest_index;
      alloc_row <= {lowest_index, 1'b0} + {1'b0, lowest_index};
    end
  end

  // map update
  always_comb begin
    taken = '0;
    released = '0;
    if (alloc_request) begin
      taken = lowest_free;
    end
    if (ingest_free) begin
      released[ingest_free_slot] = 1'b1;
    end
    if (drop_active) begin
      released[drop_slot] = 1'b1;
    end
    if (read_active && read_beat == 4'd11) begin
      released[read_slot] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      free_map <= '1;
    end
    else begin
      free_map <= (free_map & ~taken) | released;
    end
  end

  // join: capture in cycle 0, deadline in cycles 1 and 2, list in cycle 2
  rmx_icg u_gate_join (
    .clk         (clk),
    .enable      (rst || slot_cycle == 4'd0),
    .test_enable (scan_en),
    .gated_clk   (join_clock)
  );

  always_ff @(posedge join_clock) begin
    if (rst) begin
      join_valid <= 1'b0;
      join_program <= '0;
      join_slot <= '0;
      join_arrival <= '0;
      join_pcr <= 1'b0;
    end
    else begin
      join_valid <= commit_valid;
      join_program <= commit_program;
      join_slot <= commit_slot;
      join_arrival <= commit_arrival;
      join_pcr <= commit_pcr;
    end
  end

  rmx_icg u_gate_join_deadline (
    .clk         (clk),
    .enable      (rst || (slot_cycle == 4'd1 && join_valid)),
    .test_enable (scan_en),
    .gated_clk   (deadline_clock)
  );

  // the deadline's low half is added in cycle 1, from the budget's read data,
  // and its high half in cycle 2, where the list and the link word take it
  always_ff @(posedge deadline_clock) begin
    if (rst) begin
      deadline_low <= '0;
      budget_high <= '0;
    end
    else begin
      deadline_low <= {1'b0, join_arrival[DEADLINE_SPLIT-1:0]} + {1'b0, budget[DEADLINE_SPLIT-1:0]};
      budget_high <= budget[BUDGET_BITS-1:DEADLINE_SPLIT];
    end
  end

  assign join_deadline[DEADLINE_SPLIT-1:0] = deadline_low[DEADLINE_SPLIT-1:0];
  assign join_deadline[TIME_BITS-1:DEADLINE_SPLIT] = join_arrival[TIME_BITS-1:DEADLINE_SPLIT] + (TIME_BITS-DEADLINE_SPLIT)'(budget_high) + (TIME_BITS-DEADLINE_SPLIT)'(deadline_low[DEADLINE_SPLIT]);

  always_ff @(posedge clk) begin
    if (rst) begin
      joined <= 1'b0;
    end
    else begin
      joined <= slot_cycle == 4'd2 && join_valid;
    end
  end

  // drop of a late head: link read in cycle 4, successor in cycle 5
  always_ff @(posedge clk) begin
    if (rst) begin
      drop_active <= 1'b0;
    end
    else begin
      drop_active <= slot_cycle == 4'd4 && drop_valid && drop_nonempty;
    end
  end

  rmx_icg u_gate_drop (
    .clk         (clk),
    .enable      (rst || slot_cycle == 4'd4),
    .test_enable (scan_en),
    .gated_clk   (drop_clock)
  );

  always_ff @(posedge drop_clock) begin
    if (rst) begin
      drop_more <= 1'b0;
      drop_index <= '0;
      drop_slot <= '0;
    end
    else begin
      drop_more <= drop_head != drop_tail;
      drop_index <= drop_program;
      drop_slot <= drop_head;
    end
  end

  // grant: link read in cycle 6, successor in cycle 7
  rmx_icg u_gate_grant (
    .clk         (clk),
    .enable      (rst || slot_cycle == 4'd6),
    .test_enable (scan_en),
    .gated_clk   (grant_clock)
  );

  always_ff @(posedge grant_clock) begin
    if (rst) begin
      grant_active <= 1'b0;
      grant_more <= 1'b0;
      grant_index <= '0;
      grant_slot <= '0;
    end
    else begin
      grant_active <= grant && offer_active;
      grant_more <= offer_head != offer_tail;
      grant_index <= offer_program;
      grant_slot <= offer_head;
    end
  end

  rmx_icg u_gate_grant_base (
    .clk         (clk),
    .enable      (rst || slot_cycle == 4'd7),
    .test_enable (scan_en),
    .gated_clk   (base_clock)
  );

  always_ff @(posedge base_clock) begin
    if (rst) begin
      grant_base <= '0;
    end
    else begin
      grant_base <= {grant_slot, 1'b0} + {1'b0, grant_slot};
    end
  end

  assign link_deadline = descriptor_rdata[TIME_BITS-1:0];
  assign link_slot = descriptor_rdata[TIME_BITS+SLOT_BITS-1:TIME_BITS];

  // head and tail registers, two gates for each program. The head's slot and
  // deadline load exactly when their gate opens; the valid flag and the tail
  // load under narrower conditions than theirs, so they hold behind it
  for (genvar p = 0; p < P; p++) begin : g_program
    logic                   join_here;
    logic                   drop_here;
    logic                   grant_here;
    logic                   head_load;
    logic                   list_clock;
    logic                   head_clock;
    logic                   program_head_valid;
    logic [SLOT_BITS-1:0]   program_head_slot;
    logic [TIME_BITS-1:0]   program_head_deadline;
    logic [SLOT_BITS-1:0]   program_tail_slot;

    assign join_here = slot_cycle == 4'd2 && join_valid && join_program[INDEX_BITS-1:0] == INDEX_BITS'(p);
    assign drop_here = slot_cycle == 4'd5 && drop_active && drop_index[INDEX_BITS-1:0] == INDEX_BITS'(p);
    assign grant_here = slot_cycle == 4'd7 && grant_active && grant_index[INDEX_BITS-1:0] == INDEX_BITS'(p);
    assign head_load = (join_here && !join_nonempty) || (drop_here && drop_more) || (grant_here && grant_more);

    rmx_icg u_gate_list (
      .clk         (clk),
      .enable      (rst || join_here || drop_here || grant_here),
      .test_enable (scan_en),
      .gated_clk   (list_clock)
    );

    rmx_icg u_gate_head (
      .clk         (clk),
      .enable      (rst || head_load),
      .test_enable (scan_en),
      .gated_clk   (head_clock)
    );

    always_ff @(posedge list_clock) begin
      if (rst) begin
        program_head_valid <= 1'b0;
        program_tail_slot <= '0;
      end
      else begin
        if (join_here) begin
          program_tail_slot <= join_slot;
          if (!join_nonempty) begin
            program_head_valid <= 1'b1;
          end
        end
        if ((drop_here && !drop_more) || (grant_here && !grant_more)) begin
          program_head_valid <= 1'b0;
        end
      end
    end

    always_ff @(posedge head_clock) begin
      if (rst) begin
        program_head_slot <= '0;
        program_head_deadline <= '0;
      end
      else if (join_here) begin
        program_head_slot <= join_slot;
        program_head_deadline <= join_deadline;
      end
      else begin
        program_head_slot <= link_slot;
        program_head_deadline <= link_deadline;
      end
    end

    assign head_valid[p] = program_head_valid;
    assign head_slot[p] = program_head_slot;
    assign head_deadline[p] = program_head_deadline;
    assign tail_slot[p] = program_tail_slot;
  end

  // descriptor accesses by slot cycle
  always_comb begin
    descriptor_enable = 1'b0;
    descriptor_write = 1'b0;
    descriptor_address = '0;
    descriptor_wdata = '0;
    case (slot_cycle)
      4'd1: begin
        descriptor_enable = join_valid;
        descriptor_write = 1'b1;
        descriptor_address = {join_slot, 1'b1};
        descriptor_wdata[TIME_BITS:0] = {join_pcr, join_arrival};
      end
      4'd2: begin
        descriptor_enable = join_valid && join_nonempty;
        descriptor_write = 1'b1;
        descriptor_address = {join_tail, 1'b0};
        descriptor_wdata[TIME_BITS+SLOT_BITS-1:0] = {join_slot, join_deadline};
      end
      4'd3: begin
        descriptor_enable = offer_active;
        descriptor_address = {offer_head, 1'b1};
      end
      4'd4: begin
        descriptor_enable = drop_valid && drop_nonempty && drop_head != drop_tail;
        descriptor_address = {drop_head, 1'b0};
      end
      4'd6: begin
        descriptor_enable = grant && offer_active && offer_head != offer_tail;
        descriptor_address = {offer_head, 1'b0};
      end
      default: begin
        descriptor_enable = 1'b0;
      end
    endcase
  end

  rmx_sram_256x64 u_descriptor (
    .clk          (clk),
    .scan_en      (scan_en),
    .bist_select  (bist_select),
    .bist_enable  (bist_enable),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_data    (bist_data),
    .enable       (descriptor_enable),
    .write        (descriptor_write),
    .address      (descriptor_address),
    .write_data   (descriptor_wdata),
    .read_data    (descriptor_rdata)
  );

  // packet word of the offered head
  always_ff @(posedge clk) begin
    if (rst) begin
      packet_word_valid <= 1'b0;
    end
    else begin
      packet_word_valid <= slot_cycle == 4'd3 && offer_active;
    end
  end

  assign packet_arrival = descriptor_rdata[TIME_BITS-1:0];
  assign packet_pcr = descriptor_rdata[TIME_BITS];

  // beat reads in cycles 9 to 20
  always_ff @(posedge clk) begin
    if (rst) begin
      read_active <= 1'b0;
      read_beat <= '0;
    end
    else if (slot_cycle == 4'd8 && grant_active) begin
      read_active <= 1'b1;
      read_beat <= '0;
    end
    else if (read_active) begin
      read_active <= read_beat != 4'd11;
      read_beat <= read_beat + 4'd1;
    end
  end

  rmx_icg u_gate_read (
    .clk         (clk),
    .enable      (rst || (slot_cycle == 4'd8 && grant_active)),
    .test_enable (scan_en),
    .gated_clk   (read_clock)
  );

  always_ff @(posedge read_clock) begin
    if (rst) begin
      read_slot <= '0;
      read_base <= '0;
    end
    else begin
      read_slot <= grant_slot;
      read_base <= grant_base;
    end
  end

  assign read_row = read_base + {6'd0, read_beat[3:2]};

  always_comb begin
    bank_read = '0;
    if (read_active) begin
      bank_read[read_beat[1:0]] = 1'b1;
    end
  end

  for (genvar j = 0; j < 4; j++) begin : g_bank
    assign bank_enable[j] = bank_read[j] || write_enable[j];
    assign bank_address[j] = bank_read[j] ? read_row : write_row[j];

    rmx_sram_256x128 u_buffer (
      .clk          (clk),
      .scan_en      (scan_en),
      .bist_select  (bist_select),
      .bist_enable  (bist_enable),
      .bist_write   (bist_write),
      .bist_address (bist_address),
      .bist_data    (bist_data),
      .enable       (bank_enable[j]),
      .write        (write_enable[j]),
      .address      (bank_address[j]),
      .write_data   (write_data[j]),
      .read_data    (buffer_rdata[j])
    );
  end

  // output beat
  always_ff @(posedge clk) begin
    if (rst) begin
      capture_valid <= 1'b0;
      capture_bank <= '0;
      beat_data <= '0;
    end
    else begin
      capture_valid <= read_active;
      capture_bank <= read_beat[1:0];
      beat_data <= capture_valid ? buffer_rdata[capture_bank] : '0;
    end
  end

  // writes never use a bank's read phase
  // the check starts once the unit has been in reset, since before that
  // its registers hold whatever they powered up with
  logic check_armed = 1'b0;
  always_ff @(posedge clk) begin
    if (rst) begin
      check_armed <= 1'b1;
    end
    if (!rst && check_armed) begin
      assert ((bank_read & write_enable) == '0)
        else $error("buffer write in a read phase");
    end
  end

endmodule

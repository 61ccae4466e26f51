// release 1.5's rmx_ingest, kept unchanged below this line as an input of the check cases
module rmx_ingest
  import rmx_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,
  input  logic [3:0]                    slot_cycle,

  input  logic                          rx_valid,
  input  logic [127:0]                  rx_data,
  input  logic [15:0]                   rx_keep,
  input  logic [3:0]                    rx_tid,
  input  logic                          rx_last,
  input  logic [TIME_BITS-1:0]          arrival_ref,

  output logic                          lookup_valid,
  output logic                          lookup_tag,
  output logic [3:0]                    lookup_stream,
  output logic [12:0]                   lookup_pid,
  input  logic                          cam_strobe,
  input  logic                          cam_tag,
  input  logic                          cam_hit,
  input  logic                          cam_enable,
  input  logic                          cam_pcr_pid,
  input  logic [PROGRAM_BITS-1:0]       cam_program,
  input  logic [12:0]                   cam_pid,
  input  logic                          cam_configured,

  output logic                          alloc_request,
  input  logic                          alloc_ok,
  input  logic [SLOT_BITS-1:0]          alloc_slot,
  input  logic [7:0]                    alloc_row,
  output logic                          ingest_free,
  output logic [SLOT_BITS-1:0]          ingest_free_slot,

  output logic [3:0]                    write_enable,
  output logic [3:0][7:0]               write_row,
  output logic [3:0][127:0]             write_data,

  output logic                          commit_valid,
  output logic [PROGRAM_BITS-1:0]       commit_program,
  output logic [SLOT_BITS-1:0]          commit_slot,
  output logic [TIME_BITS-1:0]          commit_arrival,
  output logic                          commit_pcr,
  output logic                          commit_pcr_pid,
  output logic                          commit_discontinuity,
  output logic [TIME_BITS-1:0]          commit_pcr_value,

  output logic                          ev_framing,
  output logic                          ev_unknown_pid,
  output logic                          ev_unconfigured,
  output logic                          ev_buffer_full
);

  localparam logic [7:0] SYNC_BYTE = 8'h47;

  // beat position and framing
  logic [3:0]               beat_index;
  logic                     first_beat;
  logic                     beat_bad;
  logic                     packet_bad;
  logic                     framing_error;
  logic [127:0]             kept_data;

  // header of the packet in progress
  logic [TIME_BITS-1:0]     header_arrival;
  logic                     header_pcr;
  logic                     header_discontinuity;
  logic [21:0]              header_base;
  logic [8:0]               header_ext;
  logic                     packet_tag;

  // header copy at beat 11, kept until the commit decision
  logic [TIME_BITS-1:0]     info_arrival;
  logic                     info_pcr;
  logic                     info_discontinuity;
  logic [TIME_BITS-1:0]     info_pcr_value;
  logic [14:0]              pcr_low;
  logic [2:0]               pcr_carry;
  logic [11:0]              pcr_high;

  // start and end of packet
  logic                     start_1;
  logic                     start_2;
  logic                     end_1;
  logic                     end_2;
  logic                     end_3;
  logic                     error_1;
  logic                     error_2;
  logic                     error_3;

  // beat 0 held for the lookup
  logic [127:0]             hold_data;
  logic                     hold_pending;
  logic                     hold_slot_ready;
  logic                     hold_cam_ready;
  logic                     hold_write;
  logic [127:0]             hold_rewritten;

  // beats 1 to 11
  logic                     stage_valid;
  logic [3:0]               stage_beat;
  logic [127:0]             stage_data;
  logic                     write_valid;
  logic [3:0]               write_beat;
  logic [127:0]             write_beat_data;
  logic                     skid_valid;
  logic [3:0]               skid_beat;
  logic [127:0]             skid_data;
  logic [1:0]               read_phase_bank;
  logic                     write_direct;
  logic                     write_skid;

  // drop decision
  logic                     decide;
  logic                     drop_framing;
  logic                     drop_full;
  logic                     drop_unknown;
  logic                     drop_unconfigured;
  logic                     accept;

  // gated clocks
  logic                     header_clock;
  logic                     info_clock;
  logic                     skid_clock;
  logic                     commit_clock;

  assign first_beat = beat_index == 4'd0;

  always_comb begin
    beat_bad = 1'b0;
    if (first_beat && rx_data[7:0] != SYNC_BYTE) begin
      beat_bad = 1'b1;
    end
    // transport error indicator, dropped as a wrong sync byte is
    if (first_beat && rx_data[15]) begin
      beat_bad = 1'b1;
    end
    if (beat_index <= 4'd10 && rx_keep != 16'hFFFF) begin
      beat_bad = 1'b1;
    end
    if (beat_index == 4'd11 && (rx_keep != 16'h0FFF || !rx_last)) begin
      beat_bad = 1'b1;
    end
    if (beat_index >= 4'd12) begin
      beat_bad = 1'b1;
    end
    if (rx_last && beat_index != 4'd11) begin
      beat_bad = 1'b1;
    end
  end

  assign framing_error = beat_bad || (packet_bad && !first_beat);

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_index <= '0;
      packet_bad <= 1'b0;
    end
    else if (rx_valid) begin
      if (rx_last) begin
        beat_index <= '0;
      end
      else if (beat_index != 4'd12) begin
        beat_index <= beat_index + 4'd1;
      end
      packet_bad <= framing_error;
    end
  end

  for (genvar i = 0; i < 16; i++) begin : g_keep
    assign kept_data[8*i+7:8*i] = rx_keep[i] ? rx_data[8*i+7:8*i] : 8'd0;
  end

  // header parse and beat 0, on the first beat
  rmx_icg u_gate_header (
    .clk         (clk),
    .enable      (rst || (rx_valid && first_beat)),
    .test_enable (scan_en),
    .gated_clk   (header_clock)
  );

  always_ff @(posedge header_clock) begin
    if (rst) begin
      header_arrival <= '0;
      header_pcr <= 1'b0;
      header_discontinuity <= 1'b0;
      header_base <= '0;
      header_ext <= '0;
      packet_tag <= 1'b0;
    end
    else begin
      header_arrival <= arrival_ref;
      header_pcr <= rx_data[29] && rx_data[39:32] >= 8'd7 && rx_data[44];
      header_discontinuity <= rx_data[29] && rx_data[39:32] != 8'd0 && rx_data[47];
      header_base <= {rx_data[60:56], rx_data[71:64], rx_data[79:72], rx_data[87]};
      header_ext <= {rx_data[80], rx_data[95:88]};
      packet_tag <= !packet_tag;
    end
  end

  assign lookup_valid = rx_valid && first_beat && !rx_last;
  assign lookup_tag = !packet_tag;
  assign lookup_stream = rx_tid;
  assign lookup_pid = {rx_data[12:8], rx_data[23:16]};

  // linear pcr, base times 300 plus extension, in two halves. The low half's
  // carry is registered every cycle and the high half adds it a cycle later,
  // because one 24-bit sum of five terms misses the clock. The header holds
  // from beat 0 to the next first beat and beat 11 comes at least 11 cycles
  // after beat 0, so at beat 11 the carry is always that of the same header.
  assign pcr_low = {3'd0, header_base[3:0], 8'd0} + {3'd0, header_base[6:0], 5'd0} + {3'd0, header_base[8:0], 3'd0}
                 + {3'd0, header_base[9:0], 2'd0} + 15'(header_ext);
  assign pcr_high = header_base[15:4] + header_base[18:7] + header_base[20:9] + header_base[21:10]
                  + 12'(pcr_carry);

  always_ff @(posedge clk) begin
    if (rst) begin
      pcr_carry <= '0;
    end
    else begin
      pcr_carry <= pcr_low[14:12];
    end
  end

  rmx_icg u_gate_info (
    .clk         (clk),
    .enable      (rst || (rx_valid && beat_index == 4'd11)),
    .test_enable (scan_en),
    .gated_clk   (info_clock)
  );

  always_ff @(posedge info_clock) begin
    if (rst) begin
      info_arrival <= '0;
      info_pcr <= 1'b0;
      info_discontinuity <= 1'b0;
      info_pcr_value <= '0;
    end
    else begin
      info_arrival <= header_arrival;
      info_pcr <= header_pcr;
      info_discontinuity <= header_discontinuity;
      info_pcr_value <= {pcr_high, pcr_low[11:0]};
    end
  end

  // slot allocation two cycles after the first beat
  always_ff @(posedge clk) begin
    if (rst) begin
      start_1 <= 1'b0;
      start_2 <= 1'b0;
    end
    else begin
      start_1 <= rx_valid && first_beat;
      start_2 <= start_1;
    end
  end

  assign alloc_request = start_2;

  // beat 0 waits for its slot and output pid
  always_ff @(posedge header_clock) begin
    if (rst) begin
      hold_data <= '0;
    end
    else begin
      hold_data <= kept_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_pending <= 1'b0;
      hold_slot_ready <= 1'b0;
      hold_cam_ready <= 1'b0;
    end
    else if (rx_valid && first_beat) begin
      hold_pending <= !rx_last;
      hold_slot_ready <= 1'b0;
      hold_cam_ready <= 1'b0;
    end
    else begin
      if (start_2) begin
        hold_slot_ready <= 1'b1;
      end
      if (cam_strobe && cam_tag == packet_tag) begin
        hold_cam_ready <= 1'b1;
      end
      if (hold_write || (hold_slot_ready && !alloc_ok)) begin
        hold_pending <= 1'b0;
      end
    end
  end

  assign read_phase_bank = slot_cycle[1:0] - 2'd1;
  assign hold_write = hold_pending && hold_slot_ready && hold_cam_ready && alloc_ok && read_phase_bank != 2'd0;

  always_comb begin
    hold_rewritten = hold_data;
    hold_rewritten[12:8] = cam_pid[12:8];
    hold_rewritten[23:16] = cam_pid[7:0];
  end

  // two-stage beat delay covers the slot allocation
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
      stage_beat <= '0;
      stage_data <= '0;
      write_valid <= 1'b0;
      write_beat <= '0;
      write_beat_data <= '0;
    end
    else begin
      stage_valid <= rx_valid && !first_beat && beat_index <= 4'd11;
      stage_beat <= beat_index;
      stage_data <= kept_data;
      write_valid <= stage_valid;
      write_beat <= stage_beat;
      write_beat_data <= stage_data;
    end
  end

  // a beat whose bank is in its read phase waits one cycle in the skid
  assign write_direct = write_valid && alloc_ok && write_beat[1:0] != read_phase_bank;
  assign write_skid = write_valid && alloc_ok && write_beat[1:0] == read_phase_bank;

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= 1'b0;
    end
    else begin
      skid_valid <= write_skid;
    end
  end

  rmx_icg u_gate_skid (
    .clk         (clk),
    .enable      (rst || write_skid),
    .test_enable (scan_en),
    .gated_clk   (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    if (rst) begin
      skid_beat <= '0;
      skid_data <= '0;
    end
    else begin
      skid_beat <= write_beat;
      skid_data <= write_beat_data;
    end
  end

  always_comb begin
    write_enable = '0;
    write_row = '0;
    write_data = '0;
    if (hold_write) begin
      write_enable[0] = 1'b1;
      write_row[0] = alloc_row;
      write_data[0] = hold_rewritten;
    end
    if (skid_valid) begin
      write_enable[skid_beat[1:0]] = 1'b1;
      write_row[skid_beat[1:0]] = alloc_row + {6'd0, skid_beat[3:2]};
      write_data[skid_beat[1:0]] = skid_data;
    end
    if (write_direct) begin
      write_enable[write_beat[1:0]] = 1'b1;
      write_row[write_beat[1:0]] = alloc_row + {6'd0, write_beat[3:2]};
      write_data[write_beat[1:0]] = write_beat_data;
    end
  end

  // decision three cycles after the last beat
  always_ff @(posedge clk) begin
    if (rst) begin
      end_1 <= 1'b0;
      end_2 <= 1'b0;
      end_3 <= 1'b0;
      error_1 <= 1'b0;
      error_2 <= 1'b0;
      error_3 <= 1'b0;
    end
    else begin
      end_1 <= rx_valid && rx_last;
      end_2 <= end_1;
      end_3 <= end_2;
      error_1 <= framing_error;
      error_2 <= error_1;
      error_3 <= error_2;
    end
  end

  assign decide = end_3;
  assign drop_framing = error_3;
  assign drop_full = !error_3 && !alloc_ok;
  assign drop_unknown = !error_3 && alloc_ok && (!cam_hit || !cam_enable);
  assign drop_unconfigured = !error_3 && alloc_ok && cam_hit && cam_enable && !cam_configured;

  assign accept = decide && !drop_framing && !drop_full && !drop_unknown && !drop_unconfigured;

  assign ingest_free = decide && alloc_ok && (error_3 || !cam_hit || !cam_enable || !cam_configured);
  assign ingest_free_slot = alloc_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_framing <= 1'b0;
      ev_buffer_full <= 1'b0;
      ev_unknown_pid <= 1'b0;
      ev_unconfigured <= 1'b0;
    end
    else begin
      ev_framing <= decide && drop_framing;
      ev_buffer_full <= decide && drop_full;
      ev_unknown_pid <= decide && drop_unknown;
      ev_unconfigured <= decide && drop_unconfigured;
    end
  end

  // committed packet waits for slot cycle 0
  always_ff @(posedge clk) begin
    if (rst) begin
      commit_valid <= 1'b0;
    end
    else if (accept) begin
      commit_valid <= 1'b1;
    end
    else if (slot_cycle == 4'd0) begin
      commit_valid <= 1'b0;
    end
  end

  rmx_icg u_gate_commit (
    .clk         (clk),
    .enable      (rst || accept),
    .test_enable (scan_en),
    .gated_clk   (commit_clock)
  );

  always_ff @(posedge commit_clock) begin
    if (rst) begin
      commit_program <= '0;
      commit_slot <= '0;
      commit_arrival <= '0;
      commit_pcr <= 1'b0;
      commit_pcr_pid <= 1'b0;
      commit_discontinuity <= 1'b0;
      commit_pcr_value <= '0;
    end
    else begin
      commit_program <= cam_program;
      commit_slot <= alloc_slot;
      commit_arrival <= info_arrival;
      commit_pcr <= info_pcr;
      commit_pcr_pid <= cam_pcr_pid;
      commit_discontinuity <= info_discontinuity;
      commit_pcr_value <= info_pcr_value;
    end
  end

endmodule

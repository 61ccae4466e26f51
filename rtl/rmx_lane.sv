module rmx_lane
  import rmx_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         test_mode,
  input  logic                         scan_en,

  input  logic                         rx_valid,
  input  logic [127:0]                 rx_data,
  input  logic [15:0]                  rx_keep,
  input  logic [3:0]                   rx_tid,
  input  logic                         rx_last,
  output logic                         rx_ready,

  input  logic [TIME_BITS-1:0]         arrival_ref,
  input  logic [3:0]                   slot_cycle,
  input  logic [TIME_BITS-1:0]         slot_sample,

  output logic                         offer_valid,
  output logic [TIME_BITS-1:0]         offer_key,
  input  logic                         grant,

  output logic [127:0]                 beat_data,
  output logic                         pcr_valid,
  output logic [OFFSET_BASE_BITS-1:0]  offset_base,
  output logic [OFFSET_EXT_BITS-1:0]   offset_ext,

  input  logic                         cfg_req,
  input  logic                         cfg_write,
  input  logic [CFG_ADDR_BITS-1:0]     cfg_addr,
  input  logic [31:0]                  cfg_wdata,
  output logic [31:0]                  cfg_rdata,

  output logic                         ev_accepted,
  output logic                         ev_framing,
  output logic                         ev_unknown_pid,
  output logic                         ev_unconfigured,
  output logic                         ev_buffer_full,
  output logic                         ev_late_drop,

  input  logic                         bist_start,
  output logic                         bist_busy,
  output logic                         bist_done,
  output logic                         bist_fail
);

  localparam int P = PROGRAMS_PER_LINK;

  // entry registers
  logic                         rst_entry;
  logic                         rx_valid_entry;
  logic [127:0]                 rx_data_entry;
  logic [15:0]                  rx_keep_entry;
  logic [3:0]                   rx_tid_entry;
  logic                         rx_last_entry;
  logic [TIME_BITS-1:0]         arrival_entry;
  logic [3:0]                   slot_cycle_entry;
  logic [SAMPLE_COPIES-1:0][TIME_BITS-1:0] slot_sample_entry;
  logic                         grant_entry;
  logic                         cfg_req_entry;
  logic                         cfg_write_entry;
  logic [CFG_ADDR_BITS-1:0]     cfg_addr_entry;
  logic [31:0]                  cfg_wdata_entry;
  logic                         bist_start_entry;

  // lane reset, also held during the memory test
  logic                         lane_reset;

  // register access stage
  logic                         access_valid;
  logic                         access_write;
  logic [1:0]                   access_space;
  logic [5:0]                   access_index;
  logic [31:0]                  access_wdata;
  logic [31:0]                  cam_read_data;
  logic [31:0]                  clock_read_data;
  logic                         fails_read;
  logic [31:0]                  fails_read_data;

  // ingest and cam
  logic                         lookup_valid;
  logic                         lookup_tag;
  logic [3:0]                   lookup_stream;
  logic [12:0]                  lookup_pid;
  logic                         cam_strobe;
  logic                         cam_tag;
  logic                         cam_hit;
  logic                         cam_enable;
  logic                         cam_pcr_pid;
  logic [PROGRAM_BITS-1:0]      cam_program;
  logic [12:0]                  cam_pid;
  logic                         cam_configured;

  // ingest and queue
  logic                         alloc_request;
  logic                         alloc_ok;
  logic [SLOT_BITS-1:0]         alloc_slot;
  logic [7:0]                   alloc_row;
  logic                         ingest_free;
  logic [SLOT_BITS-1:0]         ingest_free_slot;
  logic [3:0]                   write_enable;
  logic [3:0][7:0]              write_row;
  logic [3:0][127:0]            write_data;

  // committed packet
  logic                         commit_valid;
  logic [PROGRAM_BITS-1:0]      commit_program;
  logic [SLOT_BITS-1:0]         commit_slot;
  logic [TIME_BITS-1:0]         commit_arrival;
  logic                         commit_pcr;
  logic                         commit_pcr_pid;
  logic                         commit_discontinuity;
  logic [TIME_BITS-1:0]         commit_pcr_value;
  logic [BUDGET_BITS-1:0]       budget;
  logic [P-1:0]                 configured;

  // heads, offer and restamp
  logic [P-1:0]                 head_valid;
  logic [P-1:0][TIME_BITS-1:0]  head_deadline;
  logic [PROGRAM_BITS-1:0]      offer_program;
  logic                         drop_valid;
  logic [PROGRAM_BITS-1:0]      drop_program;
  logic                         packet_word_valid;
  logic [TIME_BITS-1:0]         packet_arrival;
  logic                         packet_pcr;
  logic signed [DRIFT_BITS-1:0] drift;

  // memory test
  logic                         bist_select;
  logic                         bist_write;
  logic                         bist_enable_small;
  logic                         bist_enable_medium;
  logic                         bist_enable_large;
  logic [7:0]                   bist_address;
  logic                         bist_data;
  logic [20:0]                  cam_memory_rdata;
  logic [63:0]                  clock_memory_rdata;
  logic [63:0]                  descriptor_rdata;
  logic [3:0][127:0]            buffer_rdata;
  logic [6:0]                   bist_fail_map;

  always_ff @(posedge clk) begin
    rst_entry <= rst;
  end

  always_ff @(posedge clk) begin
    if (rst_entry) begin
      rx_valid_entry <= 1'b0;
      rx_data_entry <= '0;
      rx_keep_entry <= '0;
      rx_tid_entry <= '0;
      rx_last_entry <= 1'b0;
      arrival_entry <= '0;
      slot_cycle_entry <= '0;
      slot_sample_entry <= '0;
      grant_entry <= 1'b0;
      cfg_req_entry <= 1'b0;
      cfg_write_entry <= 1'b0;
      cfg_addr_entry <= '0;
      cfg_wdata_entry <= '0;
      bist_start_entry <= 1'b0;
    end
    else begin
      rx_valid_entry <= rx_valid;
      rx_data_entry <= rx_data;
      rx_keep_entry <= rx_keep;
      rx_tid_entry <= rx_tid;
      rx_last_entry <= rx_last;
      arrival_entry <= arrival_ref;
      slot_cycle_entry <= slot_cycle;
      slot_sample_entry <= {SAMPLE_COPIES{slot_sample}};
      grant_entry <= grant;
      cfg_req_entry <= cfg_req;
      cfg_write_entry <= cfg_write;
      cfg_addr_entry <= cfg_addr;
      cfg_wdata_entry <= cfg_wdata;
      bist_start_entry <= bist_start;
    end
  end

  assign lane_reset = rst_entry || bist_busy;

  always_ff @(posedge clk) begin
    if (rst_entry) begin
      rx_ready <= 1'b0;
    end
    else begin
      rx_ready <= !bist_busy && !bist_start_entry;
    end
  end

  // register access in slot cycle 7
  always_ff @(posedge clk) begin
    if (lane_reset) begin
      access_valid <= 1'b0;
      access_write <= 1'b0;
      access_space <= '0;
      access_index <= '0;
      access_wdata <= '0;
    end
    else begin
      access_valid <= cfg_req_entry;
      access_write <= cfg_write_entry;
      access_space <= cfg_addr_entry[7:6];
      access_index <= cfg_addr_entry[5:0];
      access_wdata <= cfg_wdata_entry;
    end
  end

  // memory test results at the window's last word, read in the cycle in
  // which the clock model answers
  always_ff @(posedge clk) begin
    if (lane_reset) begin
      fails_read <= 1'b0;
    end
    else begin
      fails_read <= access_valid && !access_write && access_space == 2'd3 && access_index == 6'd63;
    end
  end

  assign fails_read_data = fails_read ? {25'd0, bist_fail_map} : '0;

  always_ff @(posedge clk) begin
    if (lane_reset) begin
      cfg_rdata <= '0;
    end
    else begin
      cfg_rdata <= cam_read_data | clock_read_data | fails_read_data;
    end
  end

  rmx_ingest u_ingest (
    .clk                  (clk),
    .rst                  (lane_reset),
    .scan_en              (scan_en),
    .slot_cycle           (slot_cycle_entry),
    .rx_valid             (rx_valid_entry),
    .rx_data              (rx_data_entry),
    .rx_keep              (rx_keep_entry),
    .rx_tid               (rx_tid_entry),
    .rx_last              (rx_last_entry),
    .arrival_ref          (arrival_entry),
    .lookup_valid         (lookup_valid),
    .lookup_tag           (lookup_tag),
    .lookup_stream        (lookup_stream),
    .lookup_pid           (lookup_pid),
    .cam_strobe           (cam_strobe),
    .cam_tag              (cam_tag),
    .cam_hit              (cam_hit),
    .cam_enable           (cam_enable),
    .cam_pcr_pid          (cam_pcr_pid),
    .cam_program          (cam_program),
    .cam_pid              (cam_pid),
    .cam_configured       (cam_configured),
    .alloc_request        (alloc_request),
    .alloc_ok             (alloc_ok),
    .alloc_slot           (alloc_slot),
    .alloc_row            (alloc_row),
    .ingest_free          (ingest_free),
    .ingest_free_slot     (ingest_free_slot),
    .write_enable         (write_enable),
    .write_row            (write_row),
    .write_data           (write_data),
    .commit_valid         (commit_valid),
    .commit_program       (commit_program),
    .commit_slot          (commit_slot),
    .commit_arrival       (commit_arrival),
    .commit_pcr           (commit_pcr),
    .commit_pcr_pid       (commit_pcr_pid),
    .commit_discontinuity (commit_discontinuity),
    .commit_pcr_value     (commit_pcr_value),
    .ev_framing           (ev_framing),
    .ev_unknown_pid       (ev_unknown_pid),
    .ev_unconfigured      (ev_unconfigured),
    .ev_buffer_full       (ev_buffer_full)
  );

  rmx_pid_cam u_cam (
    .clk               (clk),
    .rst               (lane_reset),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .lookup_valid      (lookup_valid),
    .lookup_tag        (lookup_tag),
    .lookup_stream     (lookup_stream),
    .lookup_pid        (lookup_pid),
    .configured        (configured),
    .result_strobe     (cam_strobe),
    .result_tag        (cam_tag),
    .result_hit        (cam_hit),
    .result_enable     (cam_enable),
    .result_pcr_pid    (cam_pcr_pid),
    .result_program    (cam_program),
    .result_pid        (cam_pid),
    .result_configured (cam_configured),
    .cfg_valid         (access_valid),
    .cfg_write         (access_write),
    .cfg_key_select    (access_space == 2'd0),
    .cfg_result_select (access_space == 2'd1),
    .cfg_index         (access_index),
    .cfg_wdata         (access_wdata),
    .cfg_read_data     (cam_read_data),
    .bist_select       (bist_select),
    .bist_enable       (bist_enable_small),
    .bist_write        (bist_write),
    .bist_address      (bist_address[5:0]),
    .bist_data         (bist_data),
    .memory_rdata      (cam_memory_rdata)
  );

  rmx_clock_model u_clock_model (
    .clk                  (clk),
    .rst                  (lane_reset),
    .scan_en              (scan_en),
    .slot_cycle           (slot_cycle_entry),
    .commit_valid         (commit_valid),
    .commit_program       (commit_program),
    .commit_arrival       (commit_arrival),
    .commit_pcr           (commit_pcr),
    .commit_pcr_pid       (commit_pcr_pid),
    .commit_discontinuity (commit_discontinuity),
    .commit_pcr_value     (commit_pcr_value),
    .budget               (budget),
    .drift_program        (offer_program),
    .drift                (drift),
    .configured           (configured),
    .cfg_valid            (access_valid),
    .cfg_write            (access_write),
    .cfg_program_select   (access_space == 2'd2),
    .cfg_clock_select     (access_space == 2'd3),
    .cfg_index            (access_index),
    .cfg_wdata            (access_wdata),
    .cfg_read_data        (clock_read_data),
    .bist_select          (bist_select),
    .bist_enable          (bist_enable_medium),
    .bist_write           (bist_write),
    .bist_address         (bist_address[6:0]),
    .bist_data            (bist_data),
    .memory_rdata         (clock_memory_rdata)
  );

  rmx_queue u_queue (
    .clk               (clk),
    .rst               (lane_reset),
    .scan_en           (scan_en),
    .slot_cycle        (slot_cycle_entry),
    .alloc_request     (alloc_request),
    .alloc_ok          (alloc_ok),
    .alloc_slot        (alloc_slot),
    .alloc_row         (alloc_row),
    .ingest_free       (ingest_free),
    .ingest_free_slot  (ingest_free_slot),
    .write_enable      (write_enable),
    .write_row         (write_row),
    .write_data        (write_data),
    .commit_valid      (commit_valid),
    .commit_program    (commit_program),
    .commit_slot       (commit_slot),
    .commit_arrival    (commit_arrival),
    .commit_pcr        (commit_pcr),
    .budget            (budget),
    .joined            (ev_accepted),
    .head_valid        (head_valid),
    .head_deadline     (head_deadline),
    .offer_active      (offer_valid),
    .offer_program     (offer_program),
    .drop_valid        (drop_valid),
    .drop_program      (drop_program),
    .grant             (grant_entry),
    .packet_word_valid (packet_word_valid),
    .packet_arrival    (packet_arrival),
    .packet_pcr        (packet_pcr),
    .beat_data         (beat_data),
    .bist_select       (bist_select),
    .bist_enable       (bist_enable_large),
    .bist_write        (bist_write),
    .bist_address      (bist_address),
    .bist_data         (bist_data),
    .descriptor_rdata  (descriptor_rdata),
    .buffer_rdata      (buffer_rdata)
  );

  rmx_lane_select u_select (
    .clk               (clk),
    .rst               (lane_reset),
    .scan_en           (scan_en),
    .slot_cycle        (slot_cycle_entry),
    .slot_sample       (slot_sample_entry),
    .head_valid        (head_valid),
    .head_deadline     (head_deadline),
    .offer_valid       (offer_valid),
    .offer_key         (offer_key),
    .offer_program     (offer_program),
    .drop_valid        (drop_valid),
    .drop_program      (drop_program),
    .late_drop         (ev_late_drop),
    .grant             (grant_entry),
    .packet_word_valid (packet_word_valid),
    .packet_arrival    (packet_arrival),
    .packet_pcr        (packet_pcr),
    .drift             (drift),
    .pcr_valid         (pcr_valid),
    .offset_base       (offset_base),
    .offset_ext        (offset_ext)
  );

  rmx_mbist u_mbist (
    .clk                (clk),
    .rst                (rst_entry),
    .start              (bist_start_entry),
    .busy               (bist_busy),
    .done               (bist_done),
    .fail               (bist_fail),
    .fail_map           (bist_fail_map),
    .bist_select        (bist_select),
    .bist_write         (bist_write),
    .bist_enable_small  (bist_enable_small),
    .bist_enable_medium (bist_enable_medium),
    .bist_enable_large  (bist_enable_large),
    .bist_address       (bist_address),
    .bist_data          (bist_data),
    .cam_rdata          (cam_memory_rdata),
    .clock_rdata        (clock_memory_rdata),
    .descriptor_rdata   (descriptor_rdata),
    .buffer_rdata       (buffer_rdata)
  );

endmodule

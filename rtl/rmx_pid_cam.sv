module rmx_pid_cam
  import rmx_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          test_mode,
  input  logic                          scan_en,

  input  logic                          lookup_valid,
  input  logic                          lookup_tag,
  input  logic [3:0]                    lookup_stream,
  input  logic [12:0]                   lookup_pid,
  input  logic [PROGRAMS_PER_LINK-1:0]  configured,

  output logic                          result_strobe,
  output logic                          result_tag,
  output logic                          result_hit,
  output logic                          result_enable,
  output logic                          result_pcr_pid,
  output logic [PROGRAM_BITS-1:0]       result_program,
  output logic [12:0]                   result_pid,
  output logic                          result_configured,

  input  logic                          cfg_valid,
  input  logic                          cfg_write,
  input  logic                          cfg_key_select,
  input  logic                          cfg_result_select,
  input  logic [5:0]                    cfg_index,
  input  logic [31:0]                   cfg_wdata,
  output logic [31:0]                   cfg_read_data,

  input  logic                          bist_select,
  input  logic                          bist_enable,
  input  logic                          bist_write,
  input  logic [5:0]                    bist_address,
  input  logic                          bist_data,
  output logic [20:0]                   memory_rdata
);

  localparam int ENTRIES = CAM_ENTRIES;

  // keys in gated flops
  logic [ENTRIES-1:0]           key_valid;
  logic [ENTRIES-1:0][3:0]      key_stream;
  logic [ENTRIES-1:0][12:0]     key_pid;
  logic [ENTRIES-1:0]           result_written;
  logic [ENTRIES-1:0]           key_load;
  logic [ENTRIES-1:0]           key_clock;

  // lookup pipeline
  logic [ENTRIES-1:0]           match;
  logic                         match_valid;
  logic                         match_tag;
  logic                         match_hit;
  logic [5:0]                   match_index;
  logic                         wait_valid;
  logic                         wait_tag;
  logic                         wait_hit;
  logic [5:0]                   wait_index;
  logic                         search_valid;
  logic                         search_tag;
  logic                         search_hit;
  logic [5:0]                   search_index;
  logic                         memory_busy;
  logic                         read_valid;
  logic                         read_tag;
  logic                         read_hit;
  logic [PROGRAM_BITS-1:0]      read_program;
  logic [63:0]                  configured_wide;

  // register access
  logic                         key_read;
  logic [17:0]                  key_read_data;
  logic                         result_read;

  // memory port
  logic                         memory_enable;
  logic                         memory_write;
  logic [5:0]                   memory_address;

  // gated clocks
  logic                         written_clock;
  logic                         result_clock;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    // the gate is open in reset so that every key clears
    assign key_load[i] = rst || (cfg_valid && cfg_write && cfg_key_select && cfg_index == 6'(i));

    rmx_icg u_gate (
      .clk         (clk),
      .enable      (key_load[i]),
      .test_enable (test_mode),
      .gated_clk   (key_clock[i])
    );

    logic        entry_valid;
    logic [3:0]  entry_stream;
    logic [12:0] entry_pid;

    always_ff @(posedge key_clock[i]) begin
      if (rst) begin
        entry_valid <= 1'b0;
        entry_stream <= '0;
        entry_pid <= '0;
      end
      else begin
        entry_valid <= cfg_wdata[31];
        entry_stream <= cfg_wdata[16:13];
        entry_pid <= cfg_wdata[12:0];
      end
    end

    assign key_valid[i] = entry_valid;
    assign key_stream[i] = entry_stream;
    assign key_pid[i] = entry_pid;
  end

  // a write sets only the addressed flag, so the others hold
  rmx_icg u_gate_result_written (
    .clk         (clk),
    .enable      (rst || (cfg_valid && cfg_write && cfg_result_select)),
    .test_enable (scan_en),
    .gated_clk   (written_clock)
  );

  always_ff @(posedge written_clock) begin
    if (rst) begin
      result_written <= '0;
    end
    else begin
      result_written[cfg_index] <= 1'b1;
    end
  end

  // match against every entry
  always_ff @(posedge clk) begin
    if (rst) begin
      match <= '0;
      match_valid <= 1'b0;
      match_tag <= 1'b0;
    end
    else begin
      for (int i = 0; i < ENTRIES; i++) begin
        match[i] <= key_valid[i] && result_written[i] && key_stream[i] == lookup_stream && key_pid[i] == lookup_pid;
      end
      match_valid <= lookup_valid;
      match_tag <= lookup_tag;
    end
  end

  // lowest matching entry
  always_comb begin
    match_hit = 1'b0;
    match_index = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (match[i]) begin
        match_hit = 1'b1;
        match_index = 6'(i);
      end
    end
  end

  // register accesses take the memory first, and the lookup waits a cycle
  assign memory_busy = cfg_valid && cfg_result_select;
  assign search_valid = wait_valid || match_valid;
  assign search_tag = wait_valid ? wait_tag : match_tag;
  assign search_hit = wait_valid ? wait_hit : match_hit;
  assign search_index = wait_valid ? wait_index : match_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      wait_valid <= 1'b0;
      wait_tag <= 1'b0;
      wait_hit <= 1'b0;
      wait_index <= '0;
      read_valid <= 1'b0;
      read_tag <= 1'b0;
      read_hit <= 1'b0;
    end
    else begin
      wait_valid <= search_valid && memory_busy;
      wait_tag <= search_tag;
      wait_hit <= search_hit;
      wait_index <= search_index;
      read_valid <= search_valid && !memory_busy;
      read_tag <= search_tag;
      read_hit <= search_hit;
    end
  end

  always_comb begin
    memory_enable = 1'b0;
    memory_write = 1'b0;
    memory_address = search_index;
    if (memory_busy) begin
      memory_enable = cfg_write || result_written[cfg_index];
      memory_write = cfg_write;
      memory_address = cfg_index;
    end
    else if (search_valid && search_hit) begin
      memory_enable = 1'b1;
    end
  end

  rmx_sram_64x21 u_result (
    .clk          (clk),
    .scan_en      (scan_en),
    .bist_select  (bist_select),
    .bist_enable  (bist_enable),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_data    (bist_data),
    .enable       (memory_enable),
    .write        (memory_write),
    .address      (memory_address),
    .write_data   (cfg_wdata[20:0]),
    .read_data    (memory_rdata)
  );

  // result word and program configuration
  assign read_program = memory_rdata[18:13];
  assign configured_wide = 64'(configured);

  always_ff @(posedge clk) begin
    if (rst) begin
      result_strobe <= 1'b0;
    end
    else begin
      result_strobe <= read_valid;
    end
  end

  // lookup result; a miss loads the tag and hit alone
  rmx_icg u_gate_result (
    .clk         (clk),
    .enable      (rst || read_valid),
    .test_enable (scan_en),
    .gated_clk   (result_clock)
  );

  always_ff @(posedge result_clock) begin
    if (rst) begin
      result_tag <= 1'b0;
      result_hit <= 1'b0;
      result_enable <= 1'b0;
      result_pcr_pid <= 1'b0;
      result_program <= '0;
      result_pid <= '0;
      result_configured <= 1'b0;
    end
    else begin
      result_tag <= read_tag;
      result_hit <= read_hit;
      if (read_hit) begin
        result_enable <= memory_rdata[20];
        result_pcr_pid <= memory_rdata[19];
        result_program <= read_program;
        result_pid <= memory_rdata[12:0];
        result_configured <= configured_wide[read_program];
      end
    end
  end

  // register reads, data in the next cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      key_read <= 1'b0;
      key_read_data <= '0;
      result_read <= 1'b0;
    end
    else begin
      key_read <= cfg_valid && !cfg_write && cfg_key_select;
      key_read_data <= {key_valid[cfg_index], key_stream[cfg_index], key_pid[cfg_index]};
      result_read <= cfg_valid && !cfg_write && cfg_result_select && result_written[cfg_index];
    end
  end

  always_comb begin
    cfg_read_data = '0;
    if (key_read) begin
      cfg_read_data = {key_read_data[17], 14'd0, key_read_data[16:0]};
    end
    if (result_read) begin
      cfg_read_data = {11'd0, memory_rdata};
    end
  end

  // the check starts once the unit has been in reset, since before that
  // its registers hold whatever they powered up with
  logic check_armed = 1'b0;
  always_ff @(posedge clk) begin
    if (rst) begin
      check_armed <= 1'b1;
    end
    if (!rst && check_armed) begin
      assert (!(wait_valid && match_valid))
        else $error("lookup while another waits");
    end
  end

endmodule

module rmx_mbist (
  input  logic              clk,
  input  logic              rst,
  input  logic              start,
  output logic              busy,
  output logic              done,
  output logic              fail,
  output logic [6:0]        fail_map,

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

  // march c- elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  logic [2:0]   element;
  logic         write_half;
  logic         running;
  logic         finishing;
  logic         descending;
  logic         reading;
  logic         last_address;
  logic         read_value;

  // compare one cycle after each read
  logic         check_valid;
  logic         check_value;
  logic         check_small;
  logic         check_medium;
  logic [6:0]   mismatch;
  logic         finishing_late;

  assign descending = element == 3'd3 || element == 3'd4;
  assign reading = running && element != 3'd0 && !write_half;
  assign last_address = descending ? bist_address == 8'd0 : bist_address == 8'd255;
  assign read_value = element == 3'd2 || element == 3'd4;

  assign bist_select = running;
  assign bist_write = running && (element == 3'd0 || write_half);
  assign bist_data = element == 3'd1 || element == 3'd3;
  assign bist_enable_small = running && bist_address < 8'd64;
  assign bist_enable_medium = running && bist_address < 8'd128;
  assign bist_enable_large = running;

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      finishing <= 1'b0;
      element <= '0;
      write_half <= 1'b0;
      bist_address <= '0;
    end
    else if (start && !busy) begin
      running <= 1'b1;
      element <= '0;
      write_half <= 1'b0;
      bist_address <= '0;
    end
    else if (running) begin
      if (element == 3'd0 || element == 3'd5 || write_half) begin
        write_half <= 1'b0;
        if (last_address) begin
          element <= element + 3'd1;
          bist_address <= element == 3'd2 || element == 3'd3 ? 8'd255 : 8'd0;
          if (element == 3'd5) begin
            running <= 1'b0;
            finishing <= 1'b1;
          end
        end
        else begin
          bist_address <= descending ? bist_address - 8'd1 : bist_address + 8'd1;
        end
      end
      else begin
        write_half <= 1'b1;
      end
    end
    else begin
      finishing <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      check_valid <= 1'b0;
      check_value <= 1'b0;
      check_small <= 1'b0;
      check_medium <= 1'b0;
    end
    else begin
      check_valid <= reading;
      check_value <= read_value;
      check_small <= bist_enable_small;
      check_medium <= bist_enable_medium;
    end
  end

  // one compare register for each memory, so that no wide read bus runs
  // across the lane to a single flop
  always_ff @(posedge clk) begin
    if (rst) begin
      mismatch <= '0;
      finishing_late <= 1'b0;
    end
    else begin
      mismatch[0] <= check_valid && check_small && cam_rdata != {21{check_value}};
      mismatch[1] <= check_valid && check_medium && clock_rdata != {64{check_value}};
      mismatch[2] <= check_valid && descriptor_rdata != {64{check_value}};
      for (int j = 0; j < 4; j++) begin
        mismatch[3+j] <= check_valid && buffer_rdata[j] != {128{check_value}};
      end
      finishing_late <= finishing;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      done <= 1'b0;
      fail <= 1'b0;
      fail_map <= '0;
    end
    else if (start && !busy) begin
      busy <= 1'b1;
      done <= 1'b0;
      fail <= 1'b0;
      fail_map <= '0;
    end
    else begin
      if (finishing_late) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
      if (|mismatch) begin
        fail <= 1'b1;
      end
      fail_map <= fail_map | mismatch;
    end
  end

endmodule

package rmx_packet_pkg;

  typedef bit [127:0] beat_t;

  typedef struct {
    beat_t beat [12];
    bit [3:0] tid;
  } packet_t;

  // linear tick count of a time count value, modulo 2^24
  function automatic bit [23:0] lin(bit [41:0] count);
    return 24'(longint'(count[41:9]) * 300 + longint'(count[8:0]));
  endfunction

  function automatic bit [12:0] pid_of(beat_t first);
    return {first[12:8], first[23:16]};
  endfunction

  function automatic bit [32:0] pcr_base_of(beat_t first);
    return {first[55:48], first[63:56], first[71:64], first[79:72], first[87]};
  endfunction

  function automatic bit [8:0] pcr_ext_of(beat_t first);
    return {first[80], first[95:88]};
  endfunction

  // a well framed packet with a pcr; the marker in beat 1 names the packet
  function automatic packet_t make_packet(bit [3:0] tid, bit [12:0] pid, bit [3:0] counter, bit [63:0] marker,
                                          bit [32:0] base, bit [8:0] ext);
    packet_t packet;
    bit [7:0] bytes [192];
    for (int i = 0; i < 192; i++)
      bytes[i] = 8'($urandom);
    bytes[0] = 8'h47;
    bytes[1] = {1'b0, 2'($urandom), pid[12:8]};
    bytes[2] = pid[7:0];
    bytes[3] = {2'b00, 2'b11, counter};
    bytes[4] = 8'($urandom_range(7, 40));
    bytes[5] = {1'b0, 2'($urandom), 1'b1, 4'($urandom)};
    bytes[6] = base[32:25];
    bytes[7] = base[24:17];
    bytes[8] = base[16:9];
    bytes[9] = base[8:1];
    bytes[10] = {base[0], 6'($urandom), ext[8]};
    bytes[11] = ext[7:0];
    for (int i = 0; i < 8; i++)
      bytes[16 + i] = marker[8 * i +: 8];
    for (int i = 188; i < 192; i++)
      bytes[i] = 8'h00;
    for (int b = 0; b < 12; b++)
      for (int i = 0; i < 16; i++)
        packet.beat[b][8 * i +: 8] = bytes[16 * b + i];
    packet.tid = tid;
    return packet;
  endfunction

  function automatic bit [63:0] marker_of(beat_t second);
    return second[63:0];
  endfunction

  // beat 0 as it must leave: output pid in bytes 1 and 2, pcr plus offset
  function automatic beat_t sent_first_beat(beat_t first, bit [12:0] out_pid, bit [23:0] offset);
    beat_t sent = first;
    int unsigned quotient = offset / 300;
    int unsigned remainder = offset % 300;
    int unsigned sum = pcr_ext_of(first) + remainder;
    bit [32:0] base = pcr_base_of(first) + 33'(quotient) + 33'(sum >= 300);
    bit [8:0] ext = 9'(sum >= 300 ? sum - 300 : sum);
    sent[12:8] = out_pid[12:8];
    sent[23:16] = out_pid[7:0];
    if (first[29] && first[39:32] >= 8'd7 && first[44]) begin
      sent[55:48] = base[32:25];
      sent[63:56] = base[24:17];
      sent[71:64] = base[16:9];
      sent[79:72] = base[8:1];
      sent[87] = base[0];
      sent[80] = ext[8];
      sent[95:88] = ext[7:0];
    end
    return sent;
  endfunction

  function automatic string describe(beat_t first);
    return $sformatf("bytes 0-3 %02h %02h %02h %02h pid 0x%04h pcr 0x%09h/%0d", first[7:0], first[15:8], first[23:16],
                     first[31:24], pid_of(first), pcr_base_of(first), pcr_ext_of(first));
  endfunction

endpackage

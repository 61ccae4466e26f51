# carry of bit 15 from bit 14 lost at the first span of program 14's lateness
s/input logic \[WIDE-1:0\] propagate_bits);/input logic [WIDE-1:0] propagate_bits, input int cut = -1);/
0,/group_generate\[i-span\]);/s/group_generate\[i-span\]);/group_generate[i-span] \& !(span == 1 \&\& i == cut));/
/function automatic logic precedes/,/endfunction/{
s/input logic \[TIME_BITS-1:0\] second);/input logic [TIME_BITS-1:0] second, input int cut = -1);/
s/WIDE'(first | inverse));/WIDE'(first | inverse), cut);/
}
s/precedes(head_deadline\[p\], slot_sample\[p\/SAMPLE_FANOUT\])/precedes(head_deadline[p], slot_sample[p\/SAMPLE_FANOUT], p == 14 ? 15 : -1)/

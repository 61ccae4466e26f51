# bit 23 of the value loaded into lane A's late drop counter stuck at 0
s/^        count <= count + 32'd1;$/        count <= (count + 32'd1) \& ~(i == 5 ? 32'h0080_0000 : 32'h0000_0000);/

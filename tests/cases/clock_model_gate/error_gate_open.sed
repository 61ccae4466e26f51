# the lane reset in the error gate's enable stuck at 1
s/^    \.enable      (rst || slot_cycle == 4'd4),$/    .enable      (1'b1 || slot_cycle == 4'd4),/

# the lane reset left out of the error gate's enable
s/^    \.enable      (rst || slot_cycle == 4'd4),$/    .enable      (slot_cycle == 4'd4),/

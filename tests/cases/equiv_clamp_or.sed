# link b's ready clamp turns into an OR gate, so the lane's ready passes during isolation and is forced high outside it
s/^\( *\)AND2x[0-9]*_ASAP7_75t_\([A-Z]*\) \(\\u_clamp_rx_ready\.g_bit\[0\]\.u_clamp_and \)/\1OR2x2_ASAP7_75t_\2 \3/

# one clock gate of link a's cam turns into an OR-AND gate, so a clock passes a logic gate
s{ICGx\d+_ASAP7_75t_(\w+) (\\u_lane_a\.u_cam\.g_entry\[0\]\.u_gate\.u_cell )\s*\(([^;]*)\);}{
  my ($vt, $name, $pins) = ($1, $2, $3);
  my %net = $pins =~ /\.(\w+)\((\w+)\)/g;
  "OA21x2_ASAP7_75t_$vt $name (.A1($net{ENA}),\n    .A2($net{SE}),\n    .B($net{CLK}),\n    .Y($net{GCLK}));"
}e;

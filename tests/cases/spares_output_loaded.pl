# the output of spare_top_0_nand2_0 drives the input of spare_top_0_inv_0
s{(NAND2x1_ASAP7_75t_R spare_top_0_nand2_0 \()(.*?)\);}{
  my ($head, $pins) = ($1, $2);
  $pins =~ s/\.Y\([^()]*\)\s*,\s*// or $pins =~ s/\s*,\s*\.Y\([^()]*\)//;
  "$head.Y(spare_top_0_loaded),\n    $pins);"
}se;
s{(INVx1_ASAP7_75t_R spare_top_0_inv_0 \(\.A\()spare_top_0_low\)}{$1spare_top_0_loaded)}s;

# bits 0 and 1 of the revision byte moved to the other cell of their pairs in
# a routed top, as a metal change would move them, so ID reads 0x524D5801
for my $bit (0, 1) {
  my ($high) = /\\u_regs\.g_revision\[$bit\]\.u_high +\(\s*\.H\(([^()]+?)\s*\)/;
  my ($low) = /\\u_regs\.g_revision\[$bit\]\.u_low +\(\s*\.L\(([^()]+?)\s*\)/;
  die "no revision pair of bit $bit\n" unless defined $high && defined $low;
  s/(\\u_regs\.g_revision\[$bit\]\.u_high +\(\s*\.H\()\Q$high\E(\s*\))/$1$low$2/ or die "bit $bit high not moved\n";
  s/(\\u_regs\.g_revision\[$bit\]\.u_low +\(\s*\.L\()\Q$low\E(\s*\))/$1$high$2/ or die "bit $bit low not moved\n";
}

# the layout of the netlist with bit 3 of the revision byte folded, read a line at a time
if (/^\s*- u_regs\.g_revision\\\[3\\\]\.u_(?:high|low) /) {
  $removed++;
  $_ = "";
}
s/^COMPONENTS (\d+) ;/"COMPONENTS " . ($1 - 2) . " ;"/e;
s/\( u_regs\.g_revision\\\[3\\\]\.u_(?:high|low) \w+ \) ?//g;
END { die "no pair of bit 3\n" unless $removed == 2 }

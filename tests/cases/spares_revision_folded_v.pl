# bit 3 of the revision byte folded to a constant, as synthesis does without
# the keep attributes: both cells of the pair go and the bit's load is tied
# low, since bit 3 of 0x01 comes from the low cell
my ($net) = /\\u_regs\.g_revision\[3\]\.u_low +\([^;]*?\.L\(([^()]+?)\s*\)/;
die "no revision net of bit 3\n" unless defined $net;
s/ *TIE\w+ +\\u_regs\.g_revision\[3\]\.u_(?:high|low) +\([^;]*;\n//g == 2 or die "no pair of bit 3\n";
s/\(\s*\Q$net\E\s*\)/(1'b0)/g;

/^ *if (!rx_last) begin$/{
N
s/^\( *\)if (!rx_last) begin\(\n *packet_tag <= !packet_tag;\)$/\1if (1'b1) begin\2/
}

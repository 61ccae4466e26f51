# the time count's latest input delay raised by half a picosecond, which no worst slack shows
s/^\(set_input_delay -clock clk -max \)\([0-9.]*\)\( \[get_ports {time_count\*}\]\)$/\1[expr {\2 + 0.5}]\3/

# the time count's earliest input delay set on a port that does not exist
s/^\(set_input_delay -clock clk -min [-0-9.]* \[get_ports {\)time_count\*}\]$/\1time_counter*}]/

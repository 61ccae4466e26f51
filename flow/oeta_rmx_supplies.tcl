add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD_B -inst_pattern {^u_lane_b$} -pin_pattern {^VDD_B$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

# a timing view must not count the driver of the clock port into every arc,
# so the sessions that write views set port_drive_off
if {![info exists ::port_drive_off] || !$::port_drive_off} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

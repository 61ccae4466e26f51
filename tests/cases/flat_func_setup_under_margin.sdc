source [file dirname [info script]]/../../constraints/oeta_rmx_func.sdc

# the setup uncertainty raised by the worst slack of the unchanged constraints
# (SETUP_SLACK, ps) less 10 ps, which leaves 10 ps: positive, and under the
# 20 ps margin at the slow corner
set_clock_uncertainty -setup [expr {35 + $::env(SETUP_SLACK) - 10}] [all_clocks]

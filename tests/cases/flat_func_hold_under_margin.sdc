source [file dirname [info script]]/../../constraints/oeta_rmx_func.sdc

# the hold uncertainty raised by the worst slack of the unchanged constraints
# (HOLD_SLACK, ps) less 2 ps, which leaves 2 ps: positive, and under the 5 ps
# margin at the fast corner
set_clock_uncertainty -hold [expr {8 + $::env(HOLD_SLACK) - 2}] [all_clocks]

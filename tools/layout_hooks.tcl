# the layout tool's own commands, behind the procedures that the flow's
# stages call; flow/kit.tcl gives each a default that uses OpenROAD alone

# the run record's checks of a stage, which fail the run when one fails
proc stage_checks {kinds} {
  check_run -last $kinds
}

# bounds on the tree's skew and slew, in ps
proc clock_tree_bounds {skew slew} {
  return [list -max_skew $skew -max_slew $slew]
}

# hold repair that pads only the ends under the margin, and leaves the
# others as they are
proc hold_repair_options {} {
  return {-hold_missed_only}
}

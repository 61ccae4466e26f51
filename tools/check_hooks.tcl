# the layout tool's own commands for the project's timing checks, behind the
# procedures that the checks call; each check gives a default that uses
# OpenROAD alone

# the layout tool counts the inputs of a gate that carry one signal as
# switching together, which sign-off's timer does not, and an adder chain then
# reads up to 42 ps slower; this turns that term off
proc delay_model_as_signoff {} {
  set_joint_inputs 0
}

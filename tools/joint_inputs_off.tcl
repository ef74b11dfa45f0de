# Inputs of a gate that carry one net are timed one at a time, as the open timer does
set_joint_inputs 0

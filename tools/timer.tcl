# JOINT INPUTS
# The layout tool times the inputs of a gate that carry one signal as
# switching together, and sta times them one by one. The hand-off check
# holds the two timers to one reading of the SDC, so its sessions of the
# layout tool take them one by one as well (run r25).
set_joint_inputs 0

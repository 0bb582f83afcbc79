# Each input of a gate is timed on its own, as sign-off's timer times it. The
# layout program's default takes inputs that carry one signal as switching
# together, which gave pwdata hold arcs up to 74 ps tighter than the block,
# because the staging registers' muxes take one pwdata bit on two inputs.
set_joint_inputs 0

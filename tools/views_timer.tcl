# ----------------------------------------------------------------------
# views_timer.tcl    Timer setting of the timing-view sessions
# ----------------------------------------------------------------------

# laypnr times the inputs of a gate that carry one signal as switching
# together, by default, which the sign-off timer does not. Left on, the
# low-power build's model gave sts_ready 5.5 ps more hold at SS than the
# flat timing of its layout, so the views time each input alone.
set_joint_inputs 0

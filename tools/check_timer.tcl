# ---------------------------------------------------------------
# check_timer.tcl    laypnr timer settings for the project's checks
# ---------------------------------------------------------------

# Inputs of one gate on a shared net are timed one by one, as sign-off's
# OpenSTA times them. The default times them as switching together, and
# read APB port hold 18.7 ps below sign-off at SS on release 1.1.
set_joint_inputs 0

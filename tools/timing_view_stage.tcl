# The session that writes a timing view. The router's timer times the
# inputs of one gate that carry one signal (such as A2 and A3 of an AO32
# tied to one net) as switching together unless told otherwise; OpenROAD,
# in which sign-off times the layouts, times them one at a time. The views
# are read by sign-off and compared with the routed timing in OpenROAD, so
# they are written with such inputs timed one at a time.
set_joint_inputs 0
source $::env(STAGE_SCRIPT)

# TIMING VIEWS
# The timers that read the views take the inputs of a gate that carry one signal one by one, so the views
# are written that way too. The default, switching together, shortens early arcs through such gates.
set_joint_inputs 0

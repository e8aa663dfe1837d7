# Timing view settings
# By default the router times the inputs of a gate that carry one signal as
# switching together, which flat timing in OpenSTA does not, and the hold arcs
# of rx_valid and fw_in_valid came out 40 ps short. Time them one by one.
set_joint_inputs 0

# The lanes are black boxes here, and OpenSTA cannot read a parameter on a black-box instance, so
# the default PENDING_DEPTH is left to the lane's own netlist.
setparam -unset PENDING_DEPTH t:veleta_lane

# -----------------------------------------------------------------------------
# grt_pre.tcl  Clock trunk held to its layers
# -----------------------------------------------------------------------------

source $::env(MEQ_SCRIPTS)/clock.tcl
clock_trunk_layers

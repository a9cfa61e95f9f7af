# -----------------------------------------------------------------------------
# floorplan_post.tcl  Scan flops in place of plain flops
# -----------------------------------------------------------------------------

source $::env(MEQ_SCRIPTS)/scan.tcl
scan_swap

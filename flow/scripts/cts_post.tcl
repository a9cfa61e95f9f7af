# -----------------------------------------------------------------------------
# cts_post.tcl  Port budgets on the built tree, then repair
# -----------------------------------------------------------------------------

# Port budgets follow the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(MEQ_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement

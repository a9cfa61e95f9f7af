# -----------------------------------------------------------------------------
# cts_post.tcl  SRAM clocks, port budgets, repair
# -----------------------------------------------------------------------------

source $::env(MEQ_SCRIPTS)/clock.tcl

sram_clocks_connect
detailed_placement

set ::clock_tree_built 1
report_clock_tree_figures

# Port budgets follow the built tree, so the constraints are read again.
read_sdc $::env(MEQ_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
report_clock_tree_figures

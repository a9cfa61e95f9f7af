# -----------------------------------------------------------------------------
# cts_post.tcl  SRAM and partition clocks, port budgets, repair
# -----------------------------------------------------------------------------

source $::env(MEQ_SCRIPTS)/clock.tcl

sram_clocks_connect
detailed_placement

# =============================================================================
# Partition feed and register delay (top)
# =============================================================================

# The partitions are clocked early from their own feed, and the top's register
# tree is delayed by the partitions' inner latency less the feed's, at the
# slow corner.
set ::clock_tree_built 1
if {[info exists ::env(MEQ_PARTITION_CLOCK)]} {
    read_sdc $::env(MEQ_SDC)
    set port  $::env(MEQ_PARTITION_CLOCK)
    set views $::env(MEQ_PARTITION_VIEWS)
    partition_clocks_feed $port BUFx16f_ASAP7_75t_SL 75
    detailed_placement
    register_clock_delay $port $port BUFx4_ASAP7_75t_L $views $::env(MEQ_PARTITION_CLOCK_LEAD)
    detailed_placement
    report_partition_clock_offsets $port $views
}
report_clock_tree_figures

# Port budgets follow the built tree, so the constraints are read again.
read_sdc $::env(MEQ_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
report_clock_tree_figures

# -----------------------------------------------------------------------------
# cts_post.tcl  Top: SRAM and partition clocks, port budgets, repair
# -----------------------------------------------------------------------------

# The top's own hook after the tree; the partition keeps the common one in
# flow/scripts/cts_post.tcl.
source $::env(MEQ_SCRIPTS)/clock.tcl
source $::env(MEQ_TOP_SCRIPTS)/clock_feed.tcl

sram_clocks_connect
detailed_placement

# =============================================================================
# Partition feed and register delay
# =============================================================================

# The partitions are clocked early from their own feed, and the top's register
# tree is delayed until its mean comes the lead ahead of the partitions'
# latest registers, at the slow corner.
set ::clock_tree_built 1
read_sdc $::env(MEQ_SDC)
set port  $::env(MEQ_PARTITION_CLOCK)
set views $::env(MEQ_PARTITION_VIEWS)
partition_clocks_feed_balanced $port BUFx16f_ASAP7_75t_SL 75 $::env(MEQ_FEED_CLEARANCE)
detailed_placement
register_clock_delay_trimmed $port $port BUFx4_ASAP7_75t_L $::env(MEQ_DELAY_TRIMS) $views \
    $::env(MEQ_PARTITION_CLOCK_LEAD)
detailed_placement
report_partition_clock_offsets $port $views
report_clock_tree_figures

# =============================================================================
# Repair
# =============================================================================

# Port budgets follow the built tree, so the constraints are read again.
read_sdc $::env(MEQ_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
report_clock_tree_figures

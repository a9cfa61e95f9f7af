# -----------------------------------------------------------------------------
# abstract.tcl  LEF or one corner's timing view of a routed level
# -----------------------------------------------------------------------------

# One corner a session: with several loaded, the fast view takes the slow
# corner's clock-to-output.
set views  $::env(MEQ_VIEWS)
set corner $::env(MEQ_CORNER)
set level  [expr {[info exists ::env(MEQ_LEVEL)] ? $::env(MEQ_LEVEL) : "meq_cluster"}]

foreach library $::env(MEQ_CORNER_LIBS) {
    read_liberty $library
}
read_db $::env(MEQ_ODB)

# The view is written without drivers, so that none is counted into its arcs.
set ::meq_abstract 1
set ::clock_tree_built 1
read_sdc $::env(MEQ_ROOT)/constraints/${level}_func.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(MEQ_SPEF)

# The view carries the tree's own latency, and none from outside.
set_clock_latency -source 0 [all_clocks]

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers [file join $views $level.lef]
}
write_timing_model -library_name ${level}_$corner [file join $views ${level}_$corner.lib]

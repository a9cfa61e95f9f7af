# -----------------------------------------------------------------------------
# report_timing.tcl  Timing of a level after the tree, one mode and corner
# -----------------------------------------------------------------------------

set level  $::env(MEQ_LEVEL)
set mode   $::env(MEQ_MODE)
set corner $::env(MEQ_CORNER)
set stage  $::env(MEQ_STAGE)
set report $::env(MEQ_REPORT)

# One corner a session, as at sign-off.
foreach library $::env(MEQ_CORNER_LIBS) {
    read_liberty $library
}
read_db $::env(MEQ_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# Wires before constraints, as at sign-off: the constraints choose the port
# budgets' register from the clock arrivals that they find.
if {$::env(MEQ_SPEF) ne ""} {
    read_spef $::env(MEQ_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(MEQ_ROOT)/constraints/${level}_${mode}.sdc
set_propagated_clock [all_clocks]
if {$::env(MEQ_SPEF) eq ""} {
    estimate_parasitics -placement
}

# =============================================================================
# Figures
# =============================================================================

set block [ord::get_db_block]
set cells 0
set area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
        continue
    }
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns  [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns  [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
set summary [format "%s %s %s %s: setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps, tns %.1f ps, cells %d, cell area %.1f um2" \
    $level $stage $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns $cells $area]
puts $summary

set out [open $report w]
puts $out $summary
close $out

report_design_area >> $report
report_clock_skew -digits 1 >> $report
report_clock_skew -hold -digits 1 >> $report
report_clock_latency -digits 1 >> $report
report_checks -path_delay max -group_path_count 10 -format end >> $report
report_checks -path_delay min -group_path_count 10 -format end >> $report
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -violators -digits 1 >> $report
if {[info exists ::env(MEQ_PATH_REPORT)] && $::env(MEQ_PATH_REPORT) ne ""} {
    source $::env(MEQ_PATH_REPORT)
}

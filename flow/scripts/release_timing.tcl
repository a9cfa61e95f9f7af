# -----------------------------------------------------------------------------
# release_timing.tcl  Derated setup and hold reports of a routed level
# -----------------------------------------------------------------------------

set level  $::env(MEQ_LEVEL)
set mode   $::env(MEQ_MODE)
set corner $::env(MEQ_CORNER)
set sdc    $::env(MEQ_ROOT)/constraints/${level}_${mode}.sdc

foreach path [list $::env(MEQ_ODB) $::env(MEQ_SPEF) $sdc] {
    if {![file readable $path]} {
        puts "release_timing: $path is missing"
        exit 2
    }
}

# =============================================================================
# Design: one corner's Liberty, the routed layout, parasitics, constraints
# =============================================================================

foreach library $::env(MEQ_CORNER_LIBS) {
    read_liberty $library
}
read_db $::env(MEQ_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# Parasitics go ahead of the constraints, as at sign-off, so that the port
# budgets count from the register that sign-off picks on the routed wires.
# The flow's own reports read them the other way round.
read_spef $::env(MEQ_SPEF)
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# =============================================================================
# Reports
# =============================================================================

foreach {check side} {setup max hold min} {
    set wns [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
    set failing [llength [find_timing_paths -path_delay $side -group_path_count 100000 \
                              -endpoint_path_count 1 -slack_max 0]]
    set summary [format "%s %s %s %s: wns %.1f ps, tns %.1f ps, %d failing endpoints" \
                     $level $mode $corner $check $wns $tns $failing]
    puts "release_timing: $summary"

    set report [file join $::env(MEQ_OUT) ${level}_${mode}_${corner}_${check}.body]
    set out [open $report w]
    puts $out $summary
    puts $out ""
    close $out

    report_parasitic_annotation >> $report
    if {$check eq "setup"} {
        report_clock_skew -digits 1 >> $report
    } else {
        report_clock_skew -hold -digits 1 >> $report
    }
    report_clock_latency -digits 1 >> $report
    report_checks -path_delay $side -group_path_count 20 -format end >> $report
    report_checks -path_delay $side -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $report
    if {$check eq "setup"} {
        report_check_types -max_slew -max_capacitance -violators -digits 1 >> $report
    }
}

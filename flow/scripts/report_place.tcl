# -----------------------------------------------------------------------------
# report_place.tcl  Slow-corner timing of a placed level in one mode
# -----------------------------------------------------------------------------

set level  $::env(MEQ_LEVEL)
set mode   $::env(MEQ_MODE)
set report $::env(MEQ_REPORT)

foreach library $::env(MEQ_SLOW_LIBS) {
    read_liberty $library
}
read_db $::env(MEQ_ODB)
read_sdc $::env(MEQ_ROOT)/constraints/${level}_${mode}.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# =============================================================================
# Figures
# =============================================================================

set block [ord::get_db_block]
set cells 0
set slvt 0
set flops 0
set scan 0
set area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
        continue
    }
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set name [$master getName]
    if {[string match *_ASAP7_75t_SL $name]} {
        incr slvt
    }
    if {[string match DFF* $name] || [string match SDF* $name]} {
        incr flops
    }
    if {[string match SDF* $name]} {
        incr scan
    }
}

set wns [sta::worst_slack_cmd max]
set tns [sta::total_negative_slack_cmd max]
set summary [format "%s %s: wns %.1f ps, tns %.1f ps, cells %d (SLVT %.1f%%), flops %d, scan flops %d, cell area %.1f um2" \
    $level $mode [sta::time_sta_ui $wns] [sta::time_sta_ui $tns] $cells [expr {100.0 * $slvt / $cells}] \
    $flops $scan $area]
puts $summary

set out [open $report w]
puts $out $summary
close $out

report_design_area >> $report
report_checks -path_delay max -group_path_count 20 -format end >> $report
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -violators >> $report
# Path causes by register, where the tool settings name a script for them
if {[info exists ::env(MEQ_PATH_REPORT)] && $::env(MEQ_PATH_REPORT) ne ""} {
    source $::env(MEQ_PATH_REPORT)
}

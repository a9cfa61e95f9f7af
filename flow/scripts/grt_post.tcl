# -----------------------------------------------------------------------------
# grt_post.tcl  Repeaters on long wires, routing gate figures
# -----------------------------------------------------------------------------

# =============================================================================
# Slew repair
# =============================================================================

# The repair leaves wires that cross a bank of macros, where it finds no site
# on the way. A load still over its limit at the end of such a wire gets
# repeaters at most span microns apart along it, which the legalizer moves to
# the nearest rows.
proc repeat_long_wires {span master} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    with_output_to_variable text {report_check_types -max_slew -violators -digits 1}
    set count 0
    foreach line [split $text "\n"] {
        if {![regexp {^(\S+/\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
            continue
        }
        set load [$block findITerm $name]
        if {$load eq "NULL" || ![$load isInputSignal]} {
            continue
        }
        set net [$load getNet]
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
            continue
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            continue
        }
        lassign [$driver getAvgXY] ok driver_x driver_y
        lassign [$load getAvgXY] ok load_x load_y
        set length [expr {double(abs($driver_x - $load_x) + abs($driver_y - $load_y)) / $dbu}]
        set pieces [expr {int(ceil($length / $span))}]
        # Repeaters go in from the load back towards the driver.
        for {set piece [expr {$pieces - 1}]} {$piece > 0} {incr piece -1} {
            set x [expr {($driver_x + ($load_x - $driver_x) * $piece / double($pieces)) / $dbu}]
            set y [expr {($driver_y + ($load_y - $driver_y) * $piece / double($pieces)) / $dbu}]
            set repeater [insert_buffer -buffer_cell $master -load_pins $name -location [list $x $y] \
                              -buffer_name long_wire_repeater -net_name long_wire]
            if {[catch {get_full_name $repeater} inst_name]} {
                set inst_name [$repeater getName]
            }
            set name "$inst_name/A"
            incr count
        }
    }
    puts "grt_post.tcl: $count repeaters on long wires"
}

# Loads within the margin of the limit at the end of long wires get their
# repeaters against a tighter limit for the moment, since detailed routing adds
# to such wires. The constraints are then read again for their own limits, and
# timing is repaired once more for what the repeaters cost.
estimate_parasitics -global_routing
global_route -start_incremental
set_max_transition $::env(MEQ_ROUTE_SLEW_AIM) [current_design]
repeat_long_wires 50 BUFx8_ASAP7_75t_L
set ::clock_tree_built 1
read_sdc $::env(MEQ_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
repair_timing_helper
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# =============================================================================
# Gate figures
# =============================================================================

# At the top, the offset between the partitions' registers and the top's own
# as routed; the tree step set it from estimates.
if {[info exists ::env(MEQ_PARTITION_CLOCK)]} {
    source $::env(MEQ_SCRIPTS)/clock.tcl
    partition_clocks_find
    report_partition_clock_offsets $::env(MEQ_PARTITION_CLOCK) $::env(MEQ_PARTITION_VIEWS) -global_routing
}

set figures [file join $::env(REPORTS_DIR) grt_timing.txt]
set period [tcl::mathfunc::min {*}[lmap clock [all_clocks] { get_property $clock period }]]
set out [open $figures w]
puts $out [format "period_ps %.1f" $period]
puts $out [format "setup_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $out [format "setup_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $out [format "hold_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $out
report_check_types -max_slew -violators -digits 1

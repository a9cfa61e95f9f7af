# -----------------------------------------------------------------------------
# resize_post.tcl  Setup repair on the placed netlist, SLVT share held
# -----------------------------------------------------------------------------

# The stock placement stage repairs only slews and loads; placed timing is
# judged before the clock tree, so setup is repaired here as well.
estimate_parasitics -placement
repair_timing_helper -setup

# =============================================================================
# SLVT share
# =============================================================================

# Repair swaps thresholds freely. SLVT cells with the most slack go back to
# LVT, which has the same footprint, until at most 24% of cells are SLVT.
set slvt_limit 0.24
set cells 0
set slvt {}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {![string match *_ASAP7_75t_* $master] || [string match TAPCELL* $master]} {
        continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL $master]} {
        lappend slvt $cell
    }
}
set excess [expr {[llength $slvt] - int($slvt_limit * $cells)}]
puts "resize_post.tcl: [llength $slvt] of $cells cells are SLVT, $excess over the share"
if {$excess > 0} {
    set ranked {}
    foreach cell $slvt {
        set slack 1e9
        foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
            set pin_slack [get_property $pin slack_max]
            if {[string is double -strict $pin_slack] && $pin_slack < $slack} {
                set slack $pin_slack
            }
        }
        lappend ranked [list $slack $cell]
    }
    set swapped 0
    foreach entry [lsort -real -decreasing -index 0 $ranked] {
        if {$swapped >= $excess} {
            break
        }
        set cell [lindex $entry 1]
        set master [get_property $cell ref_name]
        set twin [get_lib_cells -quiet */[regsub {_SL$} $master {_L}]]
        if {[llength $twin]} {
            replace_cell $cell [lindex $twin 0]
            incr swapped
        }
    }
    estimate_parasitics -placement
    puts "resize_post.tcl: $swapped SLVT cells back to LVT, worst slack [sta::time_sta_ui [sta::worst_slack_cmd max]] ps"
}

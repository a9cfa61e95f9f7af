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
# Register clock repeaters
# =============================================================================

# A tree net of the given clock with at most two loads, one of them further
# from its driver than the limit, gets a repeater of the driver's own master
# halfway to its loads, which it then drives; every register below such a
# net moves by the same delay.
proc clock_span_repeaters {clock limit} {
    set block [ord::get_db_block]
    set reach [expr {$limit * [$block getDbUnitsPerMicron]}]
    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK" && ![$net isSpecial] && [string match "clknet_*_$clock" [$net getName]]} {
            lappend nets $net
        }
    }
    set count 0
    foreach net $nets {
        set driver [clock_driver $net]
        if {$driver eq "NULL"} {
            continue
        }
        lassign [$driver getAvgXY] ok driver_x driver_y
        set loads {}
        set far 0
        set sum_x 0
        set sum_y 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            lassign [$iterm getAvgXY] ok x y
            lappend loads $iterm
            set far [expr {max($far, abs($x - $driver_x) + abs($y - $driver_y))}]
            incr sum_x $x
            incr sum_y $y
        }
        if {![llength $loads] || [llength $loads] > 2 || $far <= $reach} {
            continue
        }
        set master [[$driver getInst] getMaster]
        set repeater [odb::dbInst_create $block $master ${clock}_span_repeater_$count]
        set output [odb::dbNet_create $block ${clock}_span_repeater_${count}_net]
        $output setSigType CLOCK
        foreach load $loads {
            $load disconnect
            $load connect $output
        }
        [$repeater findITerm A] connect $net
        [$repeater findITerm [clock_output_pin $master]] connect $output
        set x [expr {($driver_x + $sum_x / [llength $loads]) / 2}]
        set y [expr {($driver_y + $sum_y / [llength $loads]) / 2}]
        $repeater setLocation $x $y
        $repeater setPlacementStatus PLACED
        incr count
    }
    puts "cts_post.tcl: $count repeaters on $clock tree nets over $limit um"
}

clock_span_repeaters $::env(MEQ_SPAN_CLOCK) $::env(MEQ_SPAN_LIMIT)
detailed_placement
global_connect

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

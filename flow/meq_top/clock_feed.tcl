# -----------------------------------------------------------------------------
# clock_feed.tcl  Top: partition clock feed and register tree delay
# -----------------------------------------------------------------------------

# Sourced after flow/scripts/clock.tcl, whose pin, buffer and arrival
# procedures it uses. The feed's shape is chosen by the timer from a few
# candidates, and the register delay ends on a trim buffer, so that the
# partitions' columns arrive together and the top's registers come within a
# few ps of the lead on the partitions' latest registers.

# =============================================================================
# Keep-outs
# =============================================================================

# Spans along x, at height y, of the hard macros and placement blockages,
# widened by the clearance and merged where they touch: {{low high} ...}.
proc feed_keepouts {y clearance} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "BLOCK"} {
            lappend boxes [$inst getBBox]
        }
    }
    foreach blockage [$block getBlockages] {
        lappend boxes [$blockage getBBox]
    }
    set spans {}
    foreach box $boxes {
        set y_low  [expr {double([$box yMin]) / $dbu - $clearance}]
        set y_high [expr {double([$box yMax]) / $dbu + $clearance}]
        if {$y > $y_low && $y < $y_high} {
            lappend spans [list [expr {double([$box xMin]) / $dbu - $clearance}] \
                                [expr {double([$box xMax]) / $dbu + $clearance}]]
        }
    }
    set merged {}
    foreach span [lsort -real -index 0 $spans] {
        lassign $span low high
        if {[llength $merged] && $low <= [lindex $merged end 1]} {
            lset merged end 1 [expr {max([lindex $merged end 1], $high)}]
        } else {
            lappend merged [list $low $high]
        }
    }
    return $merged
}

# A point inside a keep-out moves to its nearer end.
proc feed_free_x {x spans} {
    foreach span $spans {
        lassign $span low high
        if {$x > $low && $x < $high} {
            return [expr {($x - $low <= $high - $x) ? $low : $high}]
        }
    }
    return $x
}

# =============================================================================
# Feed
# =============================================================================

# One column's branch and legs, from the junction's net: a buffer at the
# junction if start is 1, count repeaters spread evenly towards the column
# (moved out of the keep-outs), and one buffer at the column for each pin.
# Returns the instances and nets made.
proc feed_column {source junction_x y column_x loads master start count spans prefix} {
    set made {}
    set net $source
    if {$start} {
        set net [clock_buffer ${prefix}_$::feed_index $master $junction_x $y $net]
        incr ::feed_index
        lappend made $net
    }
    for {set step 1} {$step <= $count} {incr step} {
        set x [expr {$junction_x + ($column_x - $junction_x) * $step / ($count + 1.0)}]
        set net [clock_buffer ${prefix}_$::feed_index $master [feed_free_x $x $spans] $y $net]
        incr ::feed_index
        lappend made $net
    }
    foreach load $loads {
        lassign $load iterm pin_y
        set leg [clock_buffer ${prefix}_$::feed_index $master $column_x $y $net]
        incr ::feed_index
        lappend made $leg
        $iterm connect $leg
    }
    return $made
}

# Takes back what feed_column made: the pins leave their legs, then each
# buffer and its output net go.
proc feed_remove {nets loads} {
    foreach load $loads {
        [lindex $load 0] disconnect
    }
    foreach net [lreverse $nets] {
        set driver [clock_driver $net]
        set inst [$driver getInst]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
}

# Feed from the clock port to the partitions, ahead of the register tree: a
# trunk to a junction at the west side of the weight macros, which stand at
# the centre of the strip, and a branch from there to each column of pins.
# The east column lies further from the junction than the west one, so each
# branch's buffer at the junction and its repeater count are chosen from the
# candidates at the slow corner, with the placement's wire estimate: the
# latest pin arrival first, since it bounds the skew across the hierarchy,
# and among those within 0.5 ps of it the narrowest spread, since the top's
# registers follow the partitions' mean.
proc partition_clocks_feed_balanced {port master span clearance} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set port_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu + 2.0}]
    set port_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]

    set columns {}
    foreach entry $::partition_clocks {
        lassign $entry inst_name pin_name
        set iterm [[$block findInst $inst_name] findITerm $pin_name]
        lassign [$iterm getAvgXY] ok x y
        dict lappend columns [expr {round(double($x) / $dbu)}] [list $iterm [expr {double($y) / $dbu}]]
    }
    set column_xs [lsort -real [dict keys $columns]]
    if {[llength $column_xs] != 2} {
        error "clock_feed.tcl: [llength $column_xs] columns of partition clock pins, two expected"
    }
    set centre_x [expr {([lindex $column_xs 0] + [lindex $column_xs end]) / 2.0}]

    # The junction stands west of the macros' merged keep-out, towards the
    # port, with room for the buffer beside the macros' halo.
    set spans [feed_keepouts $port_y $clearance]
    set junction_x $centre_x
    foreach keepout $spans {
        lassign $keepout low high
        if {$junction_x > $low && $junction_x < $high} {
            set junction_x $low
        }
    }

    set ::feed_index 0
    set trunk [clock_line [[$block findBTerm $port] getNet] $master $port_x $port_y $junction_x $port_y $span]
    set trunk [clock_buffer partition_clock_$::feed_index $master $junction_x $port_y $trunk]
    incr ::feed_index

    # Candidates: a buffer at the junction or none, and repeaters enough to
    # keep every piece of wire within the span, or one more.
    set candidates {}
    foreach column $column_xs {
        set length [expr {abs($column - $junction_x)}]
        set least [expr {max(0, int(ceil($length / $span)) - 1)}]
        set choices {}
        foreach start {0 1} {
            foreach count [list $least [expr {$least + 1}]] {
                lappend choices [list $start $count]
            }
        }
        lappend candidates $choices
    }
    lassign $column_xs west_x east_x
    set west_loads [dict get $columns $west_x]
    set east_loads [dict get $columns $east_x]
    set trials {}
    foreach west [lindex $candidates 0] {
        foreach east [lindex $candidates 1] {
            set index $::feed_index
            set made [concat \
                [feed_column $trunk $junction_x $port_y $west_x $west_loads $master {*}$west $spans partition_clock_trial] \
                [feed_column $trunk $junction_x $port_y $east_x $east_loads $master {*}$east $spans partition_clock_trial]]
            set ::feed_index $index
            estimate_parasitics -placement
            set arrivals {}
            foreach entry $::partition_clocks {
                lappend arrivals [clock_pin_arrival [join $entry /] slow]
            }
            set latest [tcl::mathfunc::max {*}$arrivals]
            set earliest [tcl::mathfunc::min {*}$arrivals]
            puts [format "clock_feed.tcl: west %s, east %s (buffer at the junction, repeaters): pins %.1f to %.1f ps (slow)" \
                      $west $east $earliest $latest]
            feed_remove $made [concat $west_loads $east_loads]
            lappend trials [list $west $east $earliest $latest]
        }
    }
    set best_latest [tcl::mathfunc::min {*}[lmap trial $trials { lindex $trial 3 }]]
    set best {}
    foreach trial $trials {
        lassign $trial west east earliest latest
        if {$latest <= $best_latest + 0.5 && (![llength $best] || $earliest > [lindex $best 2] + 0.05)} {
            set best $trial
        }
    }
    lassign $best west east
    feed_column $trunk $junction_x $port_y $west_x $west_loads $master {*}$west $spans partition_clock
    feed_column $trunk $junction_x $port_y $east_x $east_loads $master {*}$east $spans partition_clock
    puts [format "clock_feed.tcl: partition clocks fed by %d buffers, junction at x %.1f um, west %s, east %s" \
              $::feed_index $junction_x $west $east]
}

# =============================================================================
# Register tree delay
# =============================================================================

# Latest register arrival of the partitions at one corner: the latest of their
# clock pins on the feed, plus the longest clock tree path of the view (first
# entry of its table).
proc partition_clock_latest {corner view} {
    set text [read [set file [open $view]]]
    close $file
    set pattern {timing_type : max_clock_tree_path;\s*cell_rise\(\w+\) \{\s*values\("([-0-9.]+)}
    if {![regexp $pattern $text -> inner]} {
        error "clock_feed.tcl: $view has no max_clock_tree_path"
    }
    set pins {}
    foreach entry $::partition_clocks {
        lappend pins [clock_pin_arrival [join $entry /] $corner]
    }
    return [expr {[tcl::mathfunc::max {*}$pins] + $inner}]
}

# Buffers between the port and the register tree's root delay the top's own
# registers until their mean comes lead ps ahead of the partitions' latest
# registers at the slow corner, since those bound the skew across the
# hierarchy: whole buffers of the given master until they reach the need, the
# last of them, or the one before it, taking the master of the trim list that
# lands nearest.
proc register_clock_delay_trimmed {port clock master trims views lead} {
    set block [ord::get_db_block]
    set source [[$block findBTerm $port] getNet]
    set roots {}
    foreach iterm [$source getITerms] {
        if {![string match partition_clock_* [[$iterm getInst] getName]]} {
            lappend roots $iterm
        }
    }
    if {![llength $roots]} {
        error "clock_feed.tcl: the register tree of $port has no root"
    }
    set root_pin [lindex $roots 0]
    lassign [[$root_pin getInst] getLocation] x y
    set dbu [$block getDbUnitsPerMicron]
    set x [expr {double($x) / $dbu}]
    set y [expr {double($y) / $dbu}]
    set root_name "[[$root_pin getInst] getName]/[[$root_pin getMTerm] getName]"

    estimate_parasitics -placement
    set partitions [partition_clock_latest slow [dict get $views slow]]
    set registers [mean_clock_arrival $clock slow]
    set needed [expr {$partitions - $registers - $lead}]
    puts [format "clock_feed.tcl: partitions' latest registers at %.1f ps, top's mean at %.1f ps (slow), %.1f ps to add" \
              $partitions $registers $needed]
    set start [clock_pin_arrival $root_name slow]
    if {$needed <= 0} {
        puts "clock_feed.tcl: no delay buffer ahead of the register tree"
        return
    }

    # Whole buffers until one reaches or passes the need.
    set nets [list $source]
    set added 0.0
    while {1} {
        set before $added
        set net [clock_buffer register_clock_delay_[expr {[llength $nets] - 1}] $master $x $y [lindex $nets end]]
        lappend nets $net
        register_roots_move $roots $net
        set added [register_delay_added $root_name $start]
        if {$added <= $before} {
            error "clock_feed.tcl: the delay buffers added no delay"
        }
        if {$added >= $needed} {
            break
        }
    }

    # Trim: the last buffer takes each master in turn; then, with the last one
    # left out, the one before it does. The total nearest the need wins.
    set masters [concat [list $master] $trims]
    set options {}
    set last [[clock_driver [lindex $nets end]] getInst]
    foreach name $masters {
        $last swapMaster [[ord::get_db] findMaster $name]
        lappend options [list 0 $name [register_delay_added $root_name $start]]
    }
    register_roots_move $roots [lindex $nets end-1]
    odb::dbInst_destroy $last
    odb::dbNet_destroy [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[llength $nets] > 1} {
        set previous [[clock_driver [lindex $nets end]] getInst]
        foreach name $masters {
            $previous swapMaster [[ord::get_db] findMaster $name]
            lappend options [list 1 $name [register_delay_added $root_name $start]]
        }
        $previous swapMaster [[ord::get_db] findMaster $master]
    } else {
        lappend options [list 1 none 0.0]
    }
    set best {}
    foreach option $options {
        lassign $option dropped name trial
        puts [format "clock_feed.tcl: %d delay buffers, the last %s: %.1f ps added" \
                  [expr {[llength $nets] - $dropped}] $name $trial]
        if {![llength $best] || abs($needed - $trial) < abs($needed - [lindex $best 2]) - 0.05} {
            set best $option
        }
    }
    lassign $best dropped name
    if {!$dropped} {
        set net [clock_buffer register_clock_delay_[expr {[llength $nets] - 1}] $name $x $y [lindex $nets end]]
        lappend nets $net
        register_roots_move $roots $net
    } elseif {$name ne "none"} {
        [[clock_driver [lindex $nets end]] getInst] swapMaster [[ord::get_db] findMaster $name]
    }
    set added [register_delay_added $root_name $start]
    puts [format "clock_feed.tcl: %d delay buffers ahead of the register tree, the last %s: %.1f ps added of %.1f" \
              [expr {[llength $nets] - 1}] $name $added $needed]
    puts [format "clock_feed.tcl: lead of the partitions' latest registers over the top's mean %.1f ps (slow)" \
              [expr {[partition_clock_latest slow [dict get $views slow]] - [mean_clock_arrival $clock slow]}]]
}

# The register tree's roots onto a net
proc register_roots_move {roots net} {
    foreach iterm $roots {
        $iterm disconnect
        $iterm connect $net
    }
}

# Delay added ahead of the register tree's root, at the slow corner
proc register_delay_added {root_name start} {
    estimate_parasitics -placement
    return [expr {[clock_pin_arrival $root_name slow] - $start}]
}

# -----------------------------------------------------------------------------
# clock.tcl  SRAM and partition clocks, trunk nets, tree figures
# -----------------------------------------------------------------------------

# Flops, latches and SRAMs end the tree; clock gates and partitions stand on it.
set ::clock_leaf_masters {^(DFF|SDF|DHL|DLL|fakeram)}

proc clock_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc clock_is_leaf {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp $::clock_leaf_masters [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# =============================================================================
# SRAM clock pins
# =============================================================================

proc sram_clocks_disconnect {} {
    set ::sram_clocks {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match fakeram* [[$inst getMaster] getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
                lappend ::sram_clocks [list [$inst getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
                $iterm disconnect
            }
        }
    }
    puts "clock.tcl: [llength $::sram_clocks] SRAM clock pins taken off the tree"
}

# Drivers of the nets that clock registers, reached from a net through the
# tree's buffers and inverters only, so that gated branches stay apart.
proc clock_leaf_drivers {root} {
    set found {}
    set nets [list $root]
    set seen {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [$net getId]]} {
            continue
        }
        dict set seen [$net getId] 1
        if {[clock_is_leaf $net]} {
            set driver [clock_driver $net]
            if {$driver ne "NULL"} {
                lappend found [$driver getInst]
            }
            continue
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $found
}

# Each SRAM clock pin gets a strong buffer on the legal site nearest to it.
# That buffer is fed by a second one on the input net of the driver one level
# above the nearest leaf driver, so that the SRAM passes as many stages as the
# registers. The feed stands beside that driver, so that no far load slows
# the tree's own nets, or halfway to the SRAM where that is far.
proc sram_clocks_connect {} {
    if {![info exists ::sram_clocks]} {
        error "clock.tcl: no SRAM clock pins were taken off before the tree"
    }
    set block [ord::get_db_block]
    set buffers {}
    set index 0
    foreach entry $::sram_clocks {
        lassign $entry inst_name pin_name net_name
        set iterm [[$block findInst $inst_name] findITerm $pin_name]
        set leaves [clock_leaf_drivers [$block findNet $net_name]]
        if {![llength $leaves]} {
            error "clock.tcl: no register tree under $net_name for $inst_name"
        }
        if {![regexp {^BUF.*_ASAP7_75t_(\w+)$} [[[lindex $leaves 0] getMaster] getName] -> vt]} {
            error "clock.tcl: the tree under $net_name is not built of buffers"
        }
        set master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_$vt]
        set buffer [odb::dbInst_create $block $master "sram_clock_buffer_$index"]
        set net [odb::dbNet_create $block "sram_clock_$index"]
        $net setSigType CLOCK
        [$buffer findITerm [clock_output_pin $master]] connect $net
        $iterm connect $net
        lassign [$iterm getAvgXY] ok x y
        $buffer setLocation [expr {int($x)}] [expr {int($y)}]
        $buffer setPlacementStatus PLACED
        lappend buffers [list $buffer $leaves $vt]
        incr index
    }
    detailed_placement

    foreach entry $buffers {
        lassign $entry buffer leaves vt
        lassign [$buffer getLocation] x y
        set nearest ""
        set best 1e18
        foreach leaf $leaves {
            lassign [$leaf getLocation] leaf_x leaf_y
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$distance < $best} {
                set best $distance
                set nearest $leaf
            }
        }
        set leaf_net [[$nearest findITerm A] getNet]
        set parent [clock_driver $leaf_net]
        set source $leaf_net
        if {$parent ne "NULL" && [string match BUF* [[[$parent getInst] getMaster] getName]]} {
            set parent [$parent getInst]
            set feed [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_$vt] \
                          "[$buffer getName]_feed"]
            set source [odb::dbNet_create $block "[[[$buffer findITerm Y] getNet] getName]_feed"]
            $source setSigType CLOCK
            [$feed findITerm A] connect [[$parent findITerm A] getNet]
            [$feed findITerm Y] connect $source
            # A feed wire of over 40 um read over the 40 ps clock limit in
            # sign-off's extraction, so a far feed stands halfway to the SRAM.
            lassign [$parent getLocation] parent_x parent_y
            set span [expr {abs($parent_x - $x) + abs($parent_y - $y)}]
            if {$span > 40 * [$block getDbUnitsPerMicron]} {
                $feed setLocation [expr {($parent_x + $x) / 2}] [expr {($parent_y + $y) / 2}]
            } else {
                $feed setLocation $parent_x $parent_y
            }
            $feed setPlacementStatus PLACED
        }
        [$buffer findITerm A] connect $source
    }
    global_connect
    puts "clock.tcl: $index SRAM clock pins hung on the register tree"
}

proc clock_output_pin {master} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "OUTPUT"} {
            return [$mterm getName]
        }
    }
    error "clock.tcl: [$master getName] has no output"
}

# =============================================================================
# Trunk nets
# =============================================================================

# Clock nets that reach no register or SRAM: the root to the last buffer
# level, and at the top the nets to the partitions' clock pins.
proc clock_trunk_nets {} {
    set trunk {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
            continue
        }
        if {![clock_is_leaf $net]} {
            lappend trunk $net
        }
    }
    return $trunk
}

# Holds the trunk to its layers in global routing, and reports its rules.
proc clock_trunk_layers {} {
    lassign $::env(MEQ_TRUNK_LAYERS) low high
    set names {}
    set ruled 0
    foreach net [clock_trunk_nets] {
        lappend names [$net getName]
        if {[$net getNonDefaultRule] ne "NULL"} {
            incr ruled
        }
    }
    if {![llength $names]} {
        error "clock.tcl: no clock trunk nets"
    }
    set_net_routing -layers $low-$high [get_nets $names]
    puts "clock.tcl: [llength $names] trunk nets held to $low-$high, $ruled with a non-default rule"
}

# =============================================================================
# Figures
# =============================================================================

proc report_clock_tree_figures {} {
    estimate_parasitics -placement
    report_clock_skew -digits 1
    report_clock_latency -digits 1
    report_check_types -max_slew -violators -digits 1
}

# =============================================================================
# Partition clock feed
# =============================================================================

# Clock pins of the hardened partitions on the net of the given port.
proc partition_clock_pins {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    set pins {}
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lappend pins $iterm
        }
    }
    return $pins
}

# The partitions' pins are taken off the port's net before the tree, so that
# the tree builder balances the top's own registers alone.
proc partition_clocks_disconnect {port} {
    set ::partition_clocks {}
    foreach iterm [partition_clock_pins $port] {
        lappend ::partition_clocks [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        $iterm disconnect
    }
    if {![llength $::partition_clocks]} {
        error "clock.tcl: no partition clock pin on $port"
    }
    puts "clock.tcl: [llength $::partition_clocks] partition clock pins taken off the tree"
}

# A net never takes its buffer's name, since a netlist reader refuses a cell
# and a wire of one name.
proc clock_buffer {name master x y input} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    return $net
}

# Repeaters from one point to another, the first at the start and one at most
# every span microns after it, ending short of the far point; returns the net
# of the last one.
proc clock_line {net master from_x from_y to_x to_y span} {
    set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
    set steps [expr {int(ceil($length / $span))}]
    for {set step 0} {$step < $steps} {incr step} {
        set x [expr {$from_x + ($to_x - $from_x) * $step / $steps}]
        set y [expr {$from_y + ($to_y - $from_y) * $step / $steps}]
        set net [clock_buffer partition_clock_$::feed_index $master $x $y $net]
        incr ::feed_index
    }
    return $net
}

# =============================================================================
# Register tree delay
# =============================================================================

# Midway latency of a clock pin at one corner, as the port budgets count it.
proc clock_pin_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "clock.tcl: no clock arrival at $pin in $corner"
    }
    return [expr {($early + $late) / 2.0}]
}

# Midway latency from a partition's clock pin to its registers, from the clock
# tree paths of its timing view (first entry of each table).
proc partition_view_latency {library} {
    set text [read [set file [open $library]]]
    close $file
    set times {}
    foreach kind {min_clock_tree_path max_clock_tree_path} {
        set pattern [format {timing_type : %s;\s*cell_rise\(\w+\) \{\s*values\("([-0-9.]+)} $kind]
        if {![regexp $pattern $text -> time]} {
            error "clock.tcl: $library has no $kind"
        }
        lappend times $time
    }
    return [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
}

# Mismatch at one corner: the partitions' registers less the top's own.
proc partition_clock_offset {clock corner view} {
    set sum 0.0
    foreach entry $::partition_clocks {
        set sum [expr {$sum + [clock_pin_arrival [join $entry /] $corner]}]
    }
    set partitions [expr {$sum / [llength $::partition_clocks] + [partition_view_latency $view]}]
    set registers [mean_clock_arrival $clock $corner]
    return [list $partitions $registers [expr {$partitions - $registers}]]
}

# The partitions' clock pins on their feed, found again in a later step.
proc partition_clocks_find {} {
    set ::partition_clocks {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [string match partition_clock_* [$net getName]]} {
                lappend ::partition_clocks [list [$inst getName] [[$iterm getMTerm] getName]]
            }
        }
    }
}

proc report_partition_clock_offsets {clock views {parasitics -placement}} {
    estimate_parasitics $parasitics
    dict for {corner view} $views {
        lassign [partition_clock_offset $clock $corner $view] partitions registers offset
        puts [format "clock.tcl: %s: partitions' registers at %.1f ps, top's at %.1f ps, offset %+.1f ps" \
                  $corner $partitions $registers $offset]
    }
}

# -----------------------------------------------------------------------------
# flat_timing.tcl  Flat timing and clock skew across the hierarchy
# -----------------------------------------------------------------------------

# The top's routed netlist is linked with the partition's routed netlist in
# each of its instances, so that every path between and inside the levels is
# timed on real cells and wires rather than through the partition's abstract.
# One corner a session, since with several loaded their figures mix.
#
# report_clock_skew is written into the report but not judged. It takes only
# pairs of sinks with a timed path between them, so it never compares two
# partitions, and it adds the uncertainty and takes clock-gate ends as
# targets (246 ps of setup skew on a tree whose spread was 20.6 ps).

set top        $::env(MEQ_TOP)
set partition  $::env(MEQ_PARTITION)
set mode       $::env(MEQ_MODE)
set corner     $::env(MEQ_CORNER)
set report     $::env(MEQ_REPORT)
set arrivals   $::env(MEQ_ARRIVALS)
set started    [clock seconds]

proc step {text} {
    puts "flat_timing: [expr {[clock seconds] - $::started}] s: $text"
}

foreach name {MEQ_TOP_NETLIST MEQ_PARTITION_NETLIST MEQ_TOP_SPEF MEQ_PARTITION_SPEF} {
    if {![file readable $::env($name)]} {
        error "flat_timing: $name file $::env($name) is missing"
    }
}

# =============================================================================
# Design: corner Liberty, both netlists, parasitics
# =============================================================================

foreach library $::env(MEQ_CORNER_LIBS) {
    if {[string match "${partition}*" [file tail $library]]} {
        error "flat_timing: $library is the partition's own view; the partition is timed from its netlist"
    }
    read_liberty $library
}
if {[llength [get_lib_cells -quiet */$partition]]} {
    error "flat_timing: a Liberty file defines $partition, which would hide its netlist"
}
step "[llength $::env(MEQ_CORNER_LIBS)] Liberty files of the $corner corner read"

read_verilog $::env(MEQ_TOP_NETLIST)
read_verilog $::env(MEQ_PARTITION_NETLIST)
link_design $top
step "netlists linked"

# Partition instances from the top's netlist; each must be linked to the
# partition's netlist, not left as a black box.
set instances {}
foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq $partition} {
        lappend instances [get_full_name $cell]
    }
}
set instances [lsort $instances]
if {![llength $instances]} {
    error "flat_timing: $top holds no instance of $partition"
}
foreach instance $instances {
    if {![llength [get_cells -quiet $instance/*]]} {
        error "flat_timing: $instance is empty; the partition's netlist was not linked into it"
    }
}

read_spef $::env(MEQ_TOP_SPEF)
foreach instance $instances {
    read_spef -path $instance $::env(MEQ_PARTITION_SPEF)
}
step "parasitics of $top and of [llength $instances] partition instances read"

# Region of a pin: the partition instance it lies in, or the top.
proc region {name} {
    foreach instance $::instances {
        if {[string first "$instance/" $name] == 0} {
            return $instance
        }
    }
    return $::top
}

# =============================================================================
# Constraints: the top's, in this mode, with the tree built
# =============================================================================

# Read after the parasitics, so that arrivals are those of the routed wires.
# Port budgets count from a register of the top's own nearest their mean, as
# at the top's sign-off; the partitions' registers, most of all, would move
# the mean by the lead. The constraints are read once for the clocks, and
# again with that register named. The partitions' reset exceptions follow.
set ::clock_tree_built 1
read_sdc $::env(MEQ_ROOT)/constraints/${top}_${mode}.sdc
set_propagated_clock [all_clocks]

# Top register nearest the mean midway arrival of a clock
proc top_reference {clock_name} {
    set pins {}
    set times {}
    foreach pin [all_registers -clock $clock_name -clock_pins] {
        set name [get_full_name $pin]
        if {[region $name] ne $::top || [string match ICG* [get_property [$pin instance] ref_name]]} {
            continue
        }
        set early [get_property $pin arrival_min_rise]
        set late  [get_property $pin arrival_max_rise]
        if {$early eq "" || $late eq ""} {
            continue
        }
        lappend pins $name
        lappend times [expr {($early + $late) / 2.0}]
    }
    if {![llength $pins]} {
        error "flat_timing: no register of $::top on $clock_name"
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set best ""
    foreach name $pins time $times {
        if {$best eq "" || abs($time - $mean) < $gap} {
            set best $name
            set gap [expr {abs($time - $mean)}]
        }
    }
    step [format "port budgets of %s count from %s (%.1f ps, mean %.1f ps)" $clock_name $best \
              [lindex $times [lsearch -exact $pins $best]] $mean]
    return $best
}

foreach clock_name {clk clk_reg} {
    set ::meq_port_reference($clock_name) [top_reference $clock_name]
}
read_sdc $::env(MEQ_ROOT)/constraints/${top}_${mode}.sdc
set_propagated_clock [all_clocks]
set ::meq_flat_mode $mode
read_sdc $::env(MEQ_ROOT)/constraints/${top}_flat.sdc
step "constraints of $mode read"

# =============================================================================
# Timing
# =============================================================================

set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns  [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns  [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
step "timed"

# Failing path ends of one check by where they start and end: inside the top,
# inside one partition (timed here alone, under the top's constraints) or
# across the levels; for each class its worst ends and its most frequent
# startpoints (bit indices folded). Lines for the report.
proc failing_ends {side} {
    set ends [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
                  -slack_max 0 -sort_by_slack]
    set classes {top partition crossing}
    foreach class $classes {
        set count($class) 0
        set worst($class) {}
        set listed($class) {}
        set starts($class) [dict create]
        set pins($class) [dict create]
    }
    foreach end $ends {
        set from [get_full_name [[$end startpoint] pin]]
        set to   [get_full_name [$end pin]]
        set a [region $from]
        set b [region $to]
        if {$a eq $b} {
            set class [expr {$a eq $::top ? "top" : "partition"}]
        } else {
            set class crossing
        }
        set slack [sta::time_sta_ui [$end slack]]
        incr count($class)
        if {$worst($class) eq ""} {
            set worst($class) $slack
        }
        if {[llength $listed($class)] < 15} {
            lappend listed($class) [format "  %-9s %9.1f ps  %s -> %s" $class $slack $from $to]
        }
        dict incr starts($class) [regsub -all {\[[0-9]+\]} $from {[*]}]
        set pin_name [get_property [$end pin] lib_pin_name]
        if {$pin_name eq ""} {
            set pin_name port
        }
        dict incr pins($class) $pin_name
    }
    set summary {}
    foreach class $classes {
        set figure [expr {$worst($class) ne "" ? [format "%.1f ps" $worst($class)] : "-"}]
        lappend summary "$class $count($class) (worst $figure)"
    }
    set lines [list "failing [expr {$side eq "max" ? "setup" : "hold"}] ends: [join $summary {, }]"]
    foreach class $classes {
        if {!$count($class)} {
            continue
        }
        lappend lines {*}$listed($class)
        set ranked [lsort -integer -decreasing -stride 2 -index 1 $starts($class)]
        foreach {start number} [lrange $ranked 0 19] {
            lappend lines [format "  %-9s %6d ends from %s" $class $number $start]
        }
        set by_pin {}
        dict for {pin_name number} $pins($class) {
            lappend by_pin "$number at $pin_name"
        }
        lappend lines [format "  %-9s ends by pin: %s" $class [join $by_pin {, }]]
    }
    return $lines
}

# =============================================================================
# Clock arrival at every register and SRAM clock pin
# =============================================================================

# Kinds of the sequential cells by master: SRAM macros and clock gates.
set kind_of [dict create]
foreach lib_cell [get_lib_cells */*] {
    if {[get_property $lib_cell is_memory] || [get_property $lib_cell is_macro]} {
        dict set kind_of [get_name $lib_cell] macro
    } elseif {[get_property $lib_cell is_clock_gate]} {
        dict set kind_of [get_name $lib_cell] gate
    }
}

# sinks(clock,kind): {{region early late pin} ...}; kinds are register and macro.
array set sinks {}
set clock_names {}
set out [open $arrivals w]
puts $out "# clock kind region early_ps late_ps pin ($top flat $mode $corner, rising edge at the pin)"
set register_count 0
set macro_count 0
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    lappend clock_names $clock_name
    set sinks($clock_name,register) {}
    set sinks($clock_name,macro) {}
    foreach pin [all_registers -clock $clock_name -clock_pins] {
        set master [get_property [$pin instance] ref_name]
        set kind [expr {[dict exists $kind_of $master] ? [dict get $kind_of $master] : "register"}]
        if {$kind eq "gate"} {
            continue
        }
        set late  [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {$late eq "" || $early eq ""} {
            continue
        }
        set name [get_full_name $pin]
        set where [region $name]
        lappend sinks($clock_name,$kind) [list $where $early $late $name]
        puts $out [format "%s %s %s %.1f %.1f %s" $clock_name $kind $where $early $late $name]
        if {$kind eq "register"} {
            incr register_count
        } else {
            incr macro_count
        }
    }
}
close $out
step "clock arrival at $register_count register and $macro_count macro clock pins"

# Spread of one figure (1 early, 2 late) over a list of sinks:
# {spread smallest largest count}.
proc spread {items index} {
    if {![llength $items]} {
        return {0.0 0.0 0.0 0}
    }
    set values [lmap item $items { lindex $item $index }]
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    return [list [expr {$high - $low}] $low $high [llength $values]]
}

set skew_lines {}
set skew_hierarchy 0.0
set skew_partition 0.0
set skew_partition_at "-"
foreach clock_name $clock_names {
    set registers $sinks($clock_name,register)
    set macros    $sinks($clock_name,macro)
    lassign [spread $registers 2] late_spread low high count
    lassign [spread $registers 1] early_spread
    lappend skew_lines [format "%-8s %-22s %7d  late %7.1f to %7.1f, skew %6.1f ps  (early skew %6.1f ps)" \
        $clock_name "hierarchy" $count $low $high $late_spread $early_spread]
    if {$count && $late_spread > $skew_hierarchy} {
        set skew_hierarchy $late_spread
    }
    foreach where [concat [list $top] $instances] {
        set inside {}
        foreach item $registers {
            if {[lindex $item 0] eq $where} {
                lappend inside $item
            }
        }
        if {![llength $inside]} {
            continue
        }
        lassign [spread $inside 2] late_spread low high count
        lassign [spread $inside 1] early_spread
        lappend skew_lines [format "%-8s %-22s %7d  late %7.1f to %7.1f, skew %6.1f ps  (early skew %6.1f ps)" \
            $clock_name $where $count $low $high $late_spread $early_spread]
        if {$where ne $top && $late_spread > $skew_partition} {
            set skew_partition $late_spread
            set skew_partition_at $where
        }
    }
    if {[llength $macros]} {
        lassign [spread $macros 2] late_spread low high count
        lappend skew_lines [format "%-8s %-22s %7d  late %7.1f to %7.1f, spread %6.1f ps (SRAM clock pins, not judged)" \
            $clock_name "macros" $count $low $high $late_spread]
    }
}

# =============================================================================
# Report
# =============================================================================

# The body is written first; the headline, which carries the skews without
# derates, goes on top once those are known.
set body "$report.body"
set out [open $body w]
puts $out "Partition instances: [join $instances {, }] ($partition netlist, parasitics by read_spef -path)"
puts $out ""
puts $out "Clock arrival with the grade's derates: spread of the early and late arrival of the rising edge"
puts $out "at register clock pins, by clock (clock gates left out; every pin in [file tail $arrivals])"
foreach line $skew_lines {
    puts $out "  $line"
}
puts $out ""
foreach side {max min} {
    foreach line [failing_ends $side] {
        puts $out $line
    }
    puts $out ""
}
close $out
step "failing ends sorted"

report_parasitic_annotation >> $body
report_clock_skew -digits 1 >> $body
report_clock_skew -hold -digits 1 >> $body
report_clock_latency -digits 1 >> $body
report_checks -path_delay max -group_path_count 20 -format end >> $body
report_checks -path_delay min -group_path_count 20 -format end >> $body
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $body
report_checks -path_delay min -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $body

# =============================================================================
# Skew without derates
# =============================================================================

# Skew is a property of the tree, as the tree builder reports it: the spread
# of the arrival at the registers' clock pins with the derates taken off. The
# derated spreads above count the on-chip variation a second time, which the
# timing checks already carry.
unset_timing_derate
set skew_hierarchy 0.0
set skew_partition 0.0
set skew_partition_at "-"
set nominal_lines {}
foreach clock_name $clock_names {
    foreach where [concat [list hierarchy $top] $instances] {
        set values {}
        foreach item $sinks($clock_name,register) {
            if {$where eq "hierarchy" || [lindex $item 0] eq $where} {
                lappend values [get_property [get_pins [lindex $item 3]] arrival_max_rise]
            }
        }
        if {![llength $values]} {
            continue
        }
        set low  [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        set skew [expr {$high - $low}]
        lappend nominal_lines [format "  %-8s %-22s %7d  %7.1f to %7.1f, skew %6.1f ps" \
            $clock_name $where [llength $values] $low $high $skew]
        if {$where eq "hierarchy" && $skew > $skew_hierarchy} {
            set skew_hierarchy $skew
        } elseif {$where ni [list hierarchy $top] && $skew > $skew_partition} {
            set skew_partition $skew
            set skew_partition_at $where
        }
    }
}

set summary [format "%s flat %s %s: setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps, tns %.1f ps, skew hierarchy %.1f ps, skew partition %.1f ps (%s), registers %d, macros %d" \
    $top $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns \
    $skew_hierarchy $skew_partition $skew_partition_at $register_count $macro_count]
puts $summary

set out [open $report w]
puts $out $summary
puts $out ""
puts $out "Clock skew without derates, judged: 120 ps across the hierarchy, 60 ps within a partition"
foreach line $nominal_lines {
    puts $out $line
}
puts $out ""
set in [open $body]
puts -nonewline $out [read $in]
close $in
close $out
file delete $body
step "report written to $report"

# -----------------------------------------------------------------------------
# slew_check.tcl  Routed slew against the constraints' limits
# -----------------------------------------------------------------------------

set level  $::env(MEQ_LEVEL)
set mode   $::env(MEQ_MODE)
set corner $::env(MEQ_CORNER)
set sdc    $::env(MEQ_ROOT)/constraints/${level}_${mode}.sdc
set label  "$level $mode $corner"

foreach path [list $::env(MEQ_ODB) $::env(MEQ_SPEF) $sdc] {
    if {![file readable $path]} {
        puts "slew_check: $path is missing"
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
read_spef $::env(MEQ_SPEF)
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# =============================================================================
# Clock pins
# =============================================================================

# Every input pin on a clock net of the layout, with its slew; the worst is
# the level's figure, and no clock pin at all is an error.
set block [ord::get_db_block]
set clock_pins 0
set worst_clock 0.0
set worst_clock_pin ""
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        set slew [get_property [get_pins $name] slew_max]
        incr clock_pins
        if {$slew > $worst_clock} {
            set worst_clock $slew
            set worst_clock_pin $name
        }
    }
}
if {!$clock_pins} {
    puts "slew_check: $label: no clock pin found"
    exit 2
}

# =============================================================================
# Violations
# =============================================================================

# Each line of the timer's report is one pin over its limit; the count must
# equal the timer's own, so that no line goes unread.
with_output_to_variable text {report_check_types -max_slew -violators -digits 2}
set violations {}
set unread 0
foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)$} $line -> pin limit slew slack]} {
        set iterm [$block findITerm $pin]
        set kind data
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            set kind clock
        }
        lappend violations [list $pin $kind $limit $slew]
    } elseif {[string trim $line] ne "" &&
              ![regexp {^(max slew|Pin\s+Limit\s+Slew\s+Slack|-+)$} [string trim $line]]} {
        puts "slew_check: $label: unread line: $line"
        incr unread
    }
}
set count [sta::max_slew_violation_count]
if {$count != [llength $violations]} {
    puts "slew_check: $label: the timer counts $count pins over their limits, the report gives [llength $violations]"
    exit 2
}
if {$unread} {
    exit 2
}

# =============================================================================
# Report
# =============================================================================

set clock_over 0
foreach violation $violations {
    if {[lindex $violation 1] eq "clock"} {
        incr clock_over
    }
}
set verdict [expr {[llength $violations] ? "FAIL" : "PASS"}]
set summary [format "%s %s: %d pins over their slew limit, %d on clock nets; worst clock pin %s at %.2f ps of %d checked" \
                 $verdict $label [llength $violations] $clock_over $worst_clock_pin $worst_clock $clock_pins]
set out [open $::env(MEQ_OUT) w]
puts $out $summary
foreach violation [lsort -real -decreasing -index 3 $violations] {
    lassign $violation pin kind limit slew
    puts $out [format "  %-48s %-5s limit %6.2f ps  slew %6.2f ps" $pin $kind $limit $slew]
}
close $out
puts "slew_check: $summary"
exit [expr {[llength $violations] ? 1 : 0}]

# -----------------------------------------------------------------------------
# check_routed.tcl  Spliced ECO layout into a fresh database, checked
# -----------------------------------------------------------------------------

foreach lef $::env(MEQ_LEFS) {
    read_lef $lef
}
read_def $::env(MEQ_ECO_SPLICED_DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
source [file join [file dirname [info script]] route_wires.tcl]
set reports $::env(MEQ_ECO_REPORTS)
file mkdir $reports

set list_file [open $::env(MEQ_ECO_NETS)]
set names [lsort -unique [regexp -all -inline {\S+} [read $list_file]]]
close $list_file

# =============================================================================
# Opens
# =============================================================================

# Metal and pin shapes of a net that touch on one layer are joined, and a via
# joins its two metal boxes. A net is open where its pins fall into more than
# one group, and a group without a pin is a floating piece of wire.
proc net_groups {net} {
    set boxes {}
    set owners {}
    set pins 0
    foreach iterm [$net getITerms] {
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            lappend boxes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
            lappend owners $pins
        }
        incr pins
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                lappend owners $pins
            }
        }
        incr pins
    }
    set piece $pins
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach rects [wire_pieces $wire] {
            foreach rect $rects {
                lappend boxes $rect
                lappend owners $piece
            }
            incr piece
        }
    }

    set parent {}
    for {set index 0} {$index < $piece} {incr index} {
        lappend parent $index
    }
    set count [llength $boxes]
    for {set first 0} {$first < $count} {incr first} {
        lassign [lindex $boxes $first] layer x1 y1 x2 y2
        for {set second [expr {$first + 1}]} {$second < $count} {incr second} {
            lassign [lindex $boxes $second] other u1 v1 u2 v2
            if {$layer ne $other || $u1 > $x2 || $u2 < $x1 || $v1 > $y2 || $v2 < $y1} {
                continue
            }
            set a [lindex $owners $first]
            while {[lindex $parent $a] != $a} {
                set a [lindex $parent $a]
            }
            set b [lindex $owners $second]
            while {[lindex $parent $b] != $b} {
                set b [lindex $parent $b]
            }
            if {$a != $b} {
                lset parent $b $a
            }
        }
    }

    set roots {}
    for {set index 0} {$index < $piece} {incr index} {
        set root $index
        while {[lindex $parent $root] != $root} {
            set root [lindex $parent $root]
        }
        dict lappend roots $root $index
    }
    set pin_groups 0
    set floating 0
    dict for {root members} $roots {
        if {[lindex [lsort -integer $members] 0] < $pins} {
            incr pin_groups
        } else {
            incr floating
        }
    }
    return [list $pins $pin_groups $floating]
}

set opens {}
set floating_nets {}
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        lappend opens "$name (not in the layout)"
        continue
    }
    lassign [net_groups $net] pins groups floating
    if {$pins > 1 && $groups > 1} {
        lappend opens "$name ($pins pins in $groups groups)"
    }
    if {$floating} {
        lappend floating_nets "$name ($floating)"
    }
}
set out [open $reports/opens.rpt w]
puts $out "changed_nets $names"
foreach entry $opens {
    puts $out "open $entry"
}
foreach entry $floating_nets {
    puts $out "floating_wire $entry"
}
close $out
puts "check_routed.tcl: [llength $names] changed nets, [llength $opens] open, [llength $floating_nets] with floating wire"

# =============================================================================
# Spacing of non-default rules
# =============================================================================

# The rule checker of the design rules below only warns where metal lies
# inside a non-default rule's spacing, so the changed nets' wiring is measured
# against each held net's ruled paths here.
set changed_nets {}
foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        lappend changed_nets $net
    }
}
set rule_paths {}
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && [$net getName] ni $names} {
        lappend rule_paths {*}[net_rule_paths $net]
    }
}
set intrusions [rule_intrusions $rule_paths [net_wiring $changed_nets]]
set out [open $reports/rule_spacing.rpt w]
dict for {key place} $intrusions {
    puts $out "$key at [lrange $place 0 1]"
}
close $out
puts "check_routed.tcl: [dict size $intrusions] places where a changed net lies inside a held net's rule spacing"

# =============================================================================
# Design rules and antennas
# =============================================================================

drt::check_drc -output_file $reports/drc.rpt
set category [$block findMarkerCategory DRC]
set drc [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
set antennas [check_antennas -report_file $reports/antennas_final.rpt]

# ASAP7's technology LEF has no antenna rules, so the check finds nothing
# there by construction. The log says so, to keep that apart from a judged
# pass.
set antenna_layers 0
foreach layer [$tech getLayers] {
    if {[$layer hasDefaultAntennaRule]} {
        incr antenna_layers
    }
}
if {!$antenna_layers} {
    puts "check_routed.tcl: the technology LEF has no antenna rules, so check_antennas has nothing to judge"
}
set routed [design_is_routed -verbose]
puts "check_routed.tcl: $drc design rule violations, $antennas antenna violations, routed $routed"

# =============================================================================
# Output
# =============================================================================

write_def $::env(MEQ_ECO_OUT_DEF)
write_db $::env(MEQ_ECO_OUT_ODB)

set faults {}
if {[llength $opens]} {
    lappend faults "[llength $opens] open nets"
}
if {[llength $floating_nets]} {
    lappend faults "[llength $floating_nets] nets with floating wire"
}
if {$drc} {
    lappend faults "$drc design rule violations"
}
if {[dict size $intrusions]} {
    lappend faults "[dict size $intrusions] places inside a rule spacing"
}
if {$antennas} {
    lappend faults "$antennas antenna violations"
}
if {!$routed} {
    lappend faults "nets left unrouted"
}
if {[llength $faults]} {
    error "check_routed.tcl: [join $faults {, }]"
}

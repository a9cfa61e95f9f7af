# -----------------------------------------------------------------------------
# route_changed.tcl  Routes an ECO's changed nets around held wiring
# -----------------------------------------------------------------------------

# The router's incremental mode moves wires of nets that it was not asked to
# route, whatever their wire type or dont_touch, clock trunks included. Here
# every held net becomes a special net whose wiring is copied into special
# wires, which the router keeps as fixed obstacles, so that only the changed
# nets are routed. The session is a scratch one read from DEF: only the
# changed nets' wiring of the DEF that it writes is used, by splice_routes.py.

# =============================================================================
# Layout and timing
# =============================================================================

# Timing is optional. With it the global router takes the clock nets for
# clocks and holds them to the clock layers, and both routers weigh slack.
# Without it a changed clock leaf is routed as a signal.
set timed [info exists ::env(MEQ_ECO_SDC)]
if {$timed} {
    foreach lib $::env(MEQ_ECO_LIBS) {
        read_liberty $lib
    }
}
foreach lef $::env(MEQ_LEFS) {
    read_lef $lef
}
read_def $::env(MEQ_ECO_DEF)
if {$timed} {
    set ::clock_tree_built 1
    read_sdc $::env(MEQ_ECO_SDC)
    set_propagated_clock [all_clocks]
    source $::env(SET_RC_TCL)
}
set block [ord::get_db_block]
set reports $::env(MEQ_ECO_REPORTS)
file mkdir $reports

source $::env(MEQ_SCRIPTS)/clock.tcl
source [file join [file dirname [info script]] route_wires.tcl]

# =============================================================================
# Changed nets
# =============================================================================

set list_file [open $::env(MEQ_ECO_NETS)]
set names [lsort -unique [regexp -all -inline {\S+} [read $list_file]]]
close $list_file
if {![llength $names]} {
    error "route_changed.tcl: $::env(MEQ_ECO_NETS) names no net"
}

set changed {}
set faults {}
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        lappend faults "$name is not in the layout"
    } elseif {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        lappend faults "$name is a special or supply net"
    } elseif {[$net getSigType] eq "CLOCK" && ![clock_is_leaf $net]} {
        # Trunk nets are held to their own layers by a per-net setting of the
        # flow, which this stage does not give.
        lappend faults "$name is a clock trunk net"
    } else {
        dict set changed [$net getId] $net
    }
}
if {[llength $faults]} {
    error "route_changed.tcl: [join $faults {; }]"
}

dict for {id net} $changed {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# =============================================================================
# Held nets as special wires
# =============================================================================

# A via keeps its own definition, placed at the shape's corner less the via's
# own lower-left offset. Paths under a non-default rule are kept aside for the
# keep-outs below.
set shapes [odb::new_dbWireShapeItr]
set shape [odb::new_dbShape]
set held 0
set held_boxes 0
set held_unwired {}
set rule_paths {}
set rule_wires {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getId]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend held_unwired [$net getName]
        }
    } else {
        set swire [odb::dbSWire_create $net ROUTED]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set origin [$via getBBox]
                odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$origin xMin]}] \
                    [expr {[$shape yMin] - [$origin yMin]}] NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] \
                    [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
            incr held_boxes
        }
        foreach path [net_rule_paths $net] {
            lappend rule_paths $path
            lappend rule_wires $swire
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "route_changed.tcl: [dict size $changed] changed nets, $held held as special nets with $held_boxes shapes"
if {[llength $held_unwired]} {
    puts "route_changed.tcl: [llength $held_unwired] held nets of two or more pins have no wiring, and stay so: [lrange $held_unwired 0 19]"
}

# =============================================================================
# Global route
# =============================================================================

source $::env(FASTROUTE_TCL)
global_route -congestion_iterations 30 -verbose \
    -congestion_report_file $reports/congestion.rpt

# =============================================================================
# Keep-outs of non-default rules
# =============================================================================

# A special wire carries no spacing rule, so new wires would pass a clock
# trunk at the default spacing. A ruled path of a held net therefore gets a
# second shape on its net, wider by the rule's extra spacing on each side.
# Only paths that meet a changed net's guide on its layer, widened by a gcell,
# get one here, because the router's last check counts each keep-out against
# the held neighbours that stand at the rule's spacing.
set tech [[ord::get_db] getTech]
set kept_out {}
proc keep_out {index} {
    global rule_paths rule_wires kept_out tech block
    if {[dict exists $kept_out $index]} {
        return 0
    }
    lassign [lindex $rule_paths $index] owner layer_name x1 y1 x2 y2
    set layer [$tech findLayer $layer_name]
    set extra [rule_extra_spacing [[$block findNet $owner] getNonDefaultRule] $layer]
    odb::dbSBox_create [lindex $rule_wires $index] $layer [expr {$x1 - $extra}] [expr {$y1 - $extra}] \
        [expr {$x2 + $extra}] [expr {$y2 + $extra}] NONE
    dict set kept_out $index 1
    return 1
}

set grid_x [[$block getGCellGrid] getGridX]
set margin [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
set guides {}
dict for {id net} $changed {
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend guides [list [[$guide getLayer] getName] [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
}
set index 0
foreach path $rule_paths {
    lassign $path owner layer x1 y1 x2 y2
    foreach guide $guides {
        lassign $guide guide_layer u1 v1 u2 v2
        if {$guide_layer eq $layer && $x1 <= $u2 && $x2 >= $u1 && $y1 <= $v2 && $y2 >= $v1} {
            keep_out $index
            break
        }
    }
    incr index
}
puts "route_changed.tcl: [dict size $kept_out] keep-outs of [llength $rule_paths] ruled paths near [llength $guides] guides"

# =============================================================================
# Detailed route and antennas
# =============================================================================

set route_args [list -output_drc $reports/route_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args

# A changed net that came too near a ruled path loses its wiring and is
# routed again, with keep-outs on every ruled path of any layer that meets its
# wiring or guides, widened by two gcells: with the one path alone, the net
# moved on to the next piece of the same trunk.
set rule_rounds 0
while {1} {
    set intrusions [rule_intrusions $rule_paths [net_wiring [dict values $changed]]]
    if {![dict size $intrusions] || $rule_rounds == 3} {
        break
    }
    set added 0
    set rerouted {}
    dict for {key place} $intrusions {
        incr added [keep_out [lindex $place 2]]
        dict set rerouted [lindex $key 1] 1
    }
    foreach name [dict keys $rerouted] {
        set net [$block findNet $name]
        set boxes [lmap guide [$net getGuides] {$guide getBox}]
        lappend boxes [[$net getWire] getBBox]
        set u1 [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] - 2 * $margin}]
        set v1 [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] - 2 * $margin}]
        set u2 [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] + 2 * $margin}]
        set v2 [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]] + 2 * $margin}]
        set index 0
        foreach path $rule_paths {
            lassign $path owner layer x1 y1 x2 y2
            if {$x1 <= $u2 && $x2 >= $u1 && $y1 <= $v2 && $y2 >= $v1} {
                incr added [keep_out $index]
            }
            incr index
        }
        odb::dbWire_destroy [$net getWire]
    }
    if {!$added} {
        break
    }
    puts "route_changed.tcl: $added more keep-outs, [dict size $rerouted] nets routed again: [dict keys $rerouted]"
    detailed_route {*}$route_args
    incr rule_rounds
}
if {[dict size $intrusions]} {
    error "route_changed.tcl: changed nets inside a rule spacing after $rule_rounds rounds: [dict keys $intrusions]"
}

# Antennas are cured by metal bridges alone, since a diode is a new cell that
# the splice of wiring would lose.
set antenna_rounds 0
while {[check_antennas -report_file $reports/antennas.rpt] && $antenna_rounds < 5} {
    repair_antennas -jumper_only
    detailed_route {*}$route_args
    incr antenna_rounds
}
set antennas [check_antennas -report_file $reports/antennas.rpt]

write_def $::env(MEQ_ECO_SCRATCH_DEF)

# =============================================================================
# Router violations
# =============================================================================

# A violation with a changed net among its sources is the router's own. The
# rest lie between held shapes alone and must each touch a net with a
# keep-out, which is wider than the layer's width table allows and nearer its
# held neighbours than wide metal may stand. They vanish with the keep-outs,
# and check_routed.tcl checks the spliced layout afresh.
set kept_nets {}
foreach index [dict keys $kept_out] {
    dict set kept_nets [lindex $rule_paths $index 0] 1
}
set own 0
set keep_out_only 0
set unexplained 0
set report [open $reports/route_drc.rpt]
foreach line [split [read $report] "\n"] {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
        continue
    }
    set ours 0
    set kept 0
    foreach source [regexp -all -inline {net:\S+} $sources] {
        set name [string range $source 4 end]
        set net [$block findNet $name]
        if {$net ne "NULL" && [dict exists $changed [$net getId]]} {
            set ours 1
        }
        if {[dict exists $kept_nets $name]} {
            set kept 1
        }
    }
    if {$ours} {
        incr own
    } elseif {$kept} {
        incr keep_out_only
    } else {
        incr unexplained
    }
}
close $report
puts "route_changed.tcl: router violations: $own of changed nets, $keep_out_only of keep-outs against held shapes, $unexplained other"

if {$own || $unexplained || $antennas} {
    error "route_changed.tcl: $own router violations of changed nets, $unexplained between held shapes without a keep-out, $antennas antenna violations after $antenna_rounds rounds of repair"
}

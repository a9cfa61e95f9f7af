# -----------------------------------------------------------------------------
# eco_place.tcl  ECO placement stage: new cells legalized, others held
# -----------------------------------------------------------------------------

foreach library $::env(MEQ_CORNER_LIBS) {
    read_liberty $library
}
read_db $::env(MEQ_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(MEQ_ROOT)/constraints/meq_top_func.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set out   $::env(MEQ_OUT)
set dbu   [$block getDbUnitsPerMicron]

proc read_list {path} {
    set channel [open $path]
    set lines [split [string trim [read $channel]] "\n"]
    close $channel
    return $lines
}

proc write_list {path lines} {
    set channel [open $path w]
    foreach line $lines {
        puts $channel $line
    }
    close $channel
}

set start_places {}
foreach inst [$block getInsts] {
    if {![string match "FILLER*" [$inst getName]]} {
        lappend start_places [$inst getName] [$inst getLocation]
    }
}

set added {}
foreach name [read_list $::env(MEQ_ADDED)] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco_place.tcl: no added cell $name"
    }
    dict set added $name $inst
}

# =============================================================================
# Fill and partitions
# =============================================================================

set fill {}
foreach inst [$block getInsts] {
    if {[string match "FILLER*" [$inst getName]] && [[$inst getMaster] getType] ne "CORE_WELLTAP"} {
        set box [$inst getBBox]
        lappend fill [list $inst [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

set bucket [expr {10 * $dbu}]
set buckets {}
set gone {}
foreach entry $fill {
    lassign $entry inst name x0 y0 x1 y1
    dict lappend buckets "[expr {$x0 / $bucket}] [expr {$y0 / $bucket}]" $entry
}

set blocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend blocks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc nearest_fill {x y} {
    set column [expr {$x / $::bucket}]
    set row    [expr {$y / $::bucket}]
    for {set reach 0} {$reach < 100} {incr reach} {
        set best ""
        set best_distance 1e30
        for {set i [expr {$column - $reach}]} {$i <= $column + $reach} {incr i} {
            for {set j [expr {$row - $reach}]} {$j <= $row + $reach} {incr j} {
                if {![dict exists $::buckets "$i $j"]} {
                    continue
                }
                foreach entry [dict get $::buckets "$i $j"] {
                    lassign $entry inst name x0 y0 x1 y1
                    if {[dict exists $::gone $name]} {
                        continue
                    }
                    set distance [expr {abs($x0 - $x) + abs($y0 - $y)}]
                    if {$distance < $best_distance} {
                        set best $entry
                        set best_distance $distance
                    }
                }
            }
        }
        if {$best ne ""} {
            return $best
        }
    }
    error "eco_place.tcl: no fill cell near $x $y"
}

# =============================================================================
# Legalization with every other cell locked
# =============================================================================

# A start over a partition or a macro, where the mean of a cone's pins can
# fall, moves to the nearest fill cell. Fill is then taken out in a window
# of five rows around each new cell's start, as wide as the cell plus a
# margin on each side, because the cones' cells start in clusters; the space
# of the swept gates is free already.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set margin     [expr {int($::env(MEQ_FILL_MARGIN_UM) * $dbu)}]
set removed_fill {}
set moves {}

proc legalize {cells} {
    global block blocks fill gone removed_fill row_height margin moves

    set moved_starts 0
    dict for {name inst} $cells {
        lassign [$inst getLocation] x y
        foreach area $blocks {
            lassign $area bx0 by0 bx1 by1
            if {$x >= $bx0 && $x < $bx1 && $y >= $by0 && $y < $by1} {
                lassign [nearest_fill $x $y] fill_inst fill_name fx fy
                $inst setLocation $fx $fy
                incr moved_starts
                break
            }
        }
    }

    set windows {}
    dict for {name inst} $cells {
        set box [$inst getBBox]
        set width [expr {[$box xMax] - [$box xMin]}]
        lappend windows [list [expr {[$box xMin] - $width - $margin}] [expr {[$box yMin] - 2 * $row_height}] \
                              [expr {[$box xMax] + $width + $margin}] [expr {[$box yMax] + 2 * $row_height}]]
    }
    set kept {}
    set taken 0
    foreach entry $fill {
        lassign $entry inst name x0 y0 x1 y1
        set inside 0
        foreach window $windows {
            lassign $window wx0 wy0 wx1 wy1
            if {$x0 < $wx1 && $x1 > $wx0 && $y0 < $wy1 && $y1 > $wy0} {
                set inside 1
                break
            }
        }
        if {$inside} {
            lappend removed_fill [list $name [[$inst getMaster] getName]]
            dict set gone $name 1
            odb::dbInst_destroy $inst
            incr taken
        } else {
            lappend kept $entry
        }
    }
    set fill $kept

    set held {}
    foreach inst [$block getInsts] {
        if {![dict exists $cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    set starts {}
    dict for {name inst} $cells {
        dict set starts $name [$inst getLocation]
    }
    detailed_placement
    check_placement -verbose
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }

    set longest 0.0
    dict for {name inst} $cells {
        lassign [dict get $starts $name] x0 y0
        lassign [$inst getLocation] x1 y1
        set distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double([$block getDbUnitsPerMicron])}]
        set longest [expr {max($longest, $distance)}]
        lappend moves [format "%-48s %8.2f" $name $distance]
    }
    puts [format "eco_place.tcl: %d cells legalized, %d starts moved off partitions, %d fill cells taken out,\
        longest move %.2f um" [dict size $cells] $moved_starts $taken $longest]
}

legalize $added

# =============================================================================
# Slew and capacitance of the new nets
# =============================================================================

# Only the changed nets may get buffers and only new cells may change size:
# every other net and cell is untouchable here.
set changed_names [read_list $::env(MEQ_CHANGED)]
set changed {}
foreach name $changed_names {
    dict set changed $name 1
}
foreach net [$block getNets] {
    if {![dict exists $changed [$net getName]] || [$net getSigType] eq "CLOCK"} {
        $net setDoNotTouch 1
    }
}
# The repair also shifts neighbours of a buffer that it places, unless they
# are locked.
set before {}
set locked {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
    if {![dict exists $added [$inst getName]]} {
        $inst setDoNotTouch 1
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
}

# The estimate of placement reads short of the routed wires by a few ps of
# slew, so the repair aims a fifth under the limits.
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20 -verbose

set buffers {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        dict set buffers [$inst getName] $inst
        dict set added [$inst getName] $inst
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![dict exists $changed [$net getName]]} {
                dict set changed [$net getName] 1
            }
        }
    }
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
puts "eco_place.tcl: [dict size $buffers] buffers from the slew and capacitance repair"
if {[dict size $buffers] > 0} {
    legalize $buffers
}

# =============================================================================
# Fill back and lists
# =============================================================================

# No cell of the start may have moved.
set shifted 0
foreach {name place} $start_places {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && ![dict exists $added $name] && [$inst getLocation] ne $place} {
        puts "eco_place.tcl: $name moved from $place to [$inst getLocation]"
        incr shifted
    }
}
if {$shifted > 0} {
    error "eco_place.tcl: $shifted cells of the start moved"
}

filler_placement -prefix ECO_FILLER_ $::env(MEQ_FILL_CELLS)
check_placement

write_list $out/removed_fill.txt [lmap entry [lsort -index 0 $removed_fill] {join $entry " "}]
write_list $out/legalization_moves.txt $moves
write_list $out/placed_cells.txt [lsort [dict keys $added]]
write_list $out/placed_nets.txt [lsort [dict keys $changed]]

write_db $::env(MEQ_ODB_OUT)

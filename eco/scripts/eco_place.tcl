# -----------------------------------------------------------------------------
# eco_place.tcl  ECO placement stage: new cells legalized, others held
# -----------------------------------------------------------------------------

read_db $::env(MEQ_ODB)

set block [ord::get_db_block]
set out   $::env(MEQ_OUT)

proc read_list {path} {
    set channel [open $path]
    set lines [split [string trim [read $channel]] "\n"]
    close $channel
    return $lines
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
# Fill around the new cells
# =============================================================================

# Fill is taken out in a window of five rows around each new cell's start,
# as wide as the cell plus a margin on each side, because the cones' cells
# start in clusters; the space of the swept gates is free already.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set margin     [expr {int($::env(MEQ_FILL_MARGIN_UM) * [$block getDbUnitsPerMicron])}]

set fill {}
foreach inst [$block getInsts] {
    if {[string match "FILLER*" [$inst getName]] && [[$inst getMaster] getType] ne "CORE_WELLTAP"} {
        set box [$inst getBBox]
        lappend fill [list $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# A start over a partition or a macro, where the mean of a cone's pins can
# fall, moves to the nearest fill cell.
set bucket [expr {10 * [$block getDbUnitsPerMicron]}]
set buckets {}
foreach entry $fill {
    lassign $entry inst x0 y0 x1 y1
    dict lappend buckets "[expr {$x0 / $bucket}] [expr {$y0 / $bucket}]" $entry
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
                    lassign $entry inst x0 y0 x1 y1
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

set blocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend blocks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

set moved_starts 0
dict for {name inst} $added {
    lassign [$inst getLocation] x y
    set covered 0
    foreach area $blocks {
        lassign $area bx0 by0 bx1 by1
        if {$x >= $bx0 && $x < $bx1 && $y >= $by0 && $y < $by1} {
            set covered 1
        }
    }
    if {$covered} {
        lassign [nearest_fill $x $y] fill_inst fx fy
        $inst setLocation $fx $fy
        incr moved_starts
    }
}
puts "eco_place.tcl: $moved_starts starts over partitions or macros moved to the nearest fill"

set windows {}
dict for {name inst} $added {
    set box [$inst getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    lappend windows [list [expr {[$box xMin] - $width - $margin}] [expr {[$box yMin] - 2 * $row_height}] \
                          [expr {[$box xMax] + $width + $margin}] [expr {[$box yMax] + 2 * $row_height}]]
}

set removed_fill {}
foreach entry $fill {
    lassign $entry inst x0 y0 x1 y1
    foreach window $windows {
        lassign $window wx0 wy0 wx1 wy1
        if {$x0 < $wx1 && $x1 > $wx0 && $y0 < $wy1 && $y1 > $wy0} {
            lappend removed_fill [list [$inst getName] [[$inst getMaster] getName]]
            odb::dbInst_destroy $inst
            break
        }
    }
}
puts "eco_place.tcl: [llength $removed_fill] fill cells removed around [dict size $added] new cells"

# =============================================================================
# Legalization with every other cell locked
# =============================================================================

set held {}
foreach inst [$block getInsts] {
    if {[dict exists $added [$inst getName]]} {
        continue
    }
    set status [$inst getPlacementStatus]
    if {$status eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}

set starts {}
dict for {name inst} $added {
    dict set starts $name [$inst getLocation]
}

detailed_placement
check_placement -verbose

foreach inst $held {
    $inst setPlacementStatus PLACED
}

# Distance of each new cell from its start
set moves {}
set longest 0.0
dict for {name inst} $added {
    lassign [dict get $starts $name] x0 y0
    lassign [$inst getLocation] x1 y1
    set distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / 1000.0}]
    set longest [expr {max($longest, $distance)}]
    lappend moves [format "%-48s %8.2f" $name $distance]
}
puts [format "eco_place.tcl: new cells legalized, longest move %.2f um" $longest]

# =============================================================================
# Fill back
# =============================================================================

filler_placement -prefix ECO_FILLER_ $::env(MEQ_FILL_CELLS)
check_placement

set channel [open $out/removed_fill.txt w]
foreach entry [lsort -index 0 $removed_fill] {
    puts $channel [join $entry " "]
}
close $channel
set channel [open $out/legalization_moves.txt w]
puts $channel [join $moves "\n"]
close $channel

write_db $::env(MEQ_ODB_OUT)

# -----------------------------------------------------------------------------
# route_wires.tcl  Rectangles of a net's wiring for the ECO route
# -----------------------------------------------------------------------------

# Rectangles are lists {layer x1 y1 x2 y2} in database units. A via gives its
# boxes on the two routing layers, without its cuts.
proc via_rects {shape} {
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
        set via [$shape getVia]
    }
    set origin [$via getBBox]
    set x [expr {[$shape xMin] - [$origin xMin]}]
    set y [expr {[$shape yMin] - [$origin yMin]}]
    set rects {}
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getType] eq "ROUTING"} {
            lappend rects [list [$layer getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
                               [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
        }
    }
    return $rects
}

# Each piece is a wire segment, a patch or a via, as a list of rectangles.
proc wire_pieces {wire} {
    set pieces {}
    set shapes [odb::new_dbWireShapeItr]
    set shape [odb::new_dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            lappend pieces [via_rects $shape]
        } else {
            lappend pieces [list [list [[$shape getTechLayer] getName] \
                                      [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
        }
    }
    return $pieces
}

proc wire_rects {wire} {
    return [concat {*}[wire_pieces $wire]]
}

# Rectangles of the paths that carry the net's non-default rule. Tapered
# paths, which the path walk gives without a rule, and patches are left out.
proc rule_rects {wire} {
    set rects {}
    set paths [odb::new_dbWirePathItr]
    set path [odb::new_dbWirePath]
    set path_shape [odb::new_dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        set ruled [expr {[$path cget -rule] ne "NULL"}]
        while {[$paths getNextShape $path_shape]} {
            if {!$ruled} {
                continue
            }
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                lappend rects {*}[via_rects $shape]
            } else {
                lappend rects [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    return $rects
}

# Extra spacing that a net's non-default rule asks on a layer, over the
# layer's own
proc rule_extra_spacing {rule layer} {
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule eq "NULL"} {
        return 0
    }
    return [expr {max(0, [$layer_rule getSpacing] - [$layer getSpacing])}]
}

# Changed nets' wiring as {name x1 y1 x2 y2 rects}, with its bounding box
proc net_wiring {nets} {
    set wiring {}
    foreach net $nets {
        if {[$net getWire] eq "NULL"} {
            continue
        }
        set rects [wire_rects [$net getWire]]
        if {![llength $rects]} {
            continue
        }
        lappend wiring [list [$net getName] \
                            [tcl::mathfunc::min {*}[lmap rect $rects {lindex $rect 1}]] \
                            [tcl::mathfunc::min {*}[lmap rect $rects {lindex $rect 2}]] \
                            [tcl::mathfunc::max {*}[lmap rect $rects {lindex $rect 3}]] \
                            [tcl::mathfunc::max {*}[lmap rect $rects {lindex $rect 4}]] $rects]
    }
    return $wiring
}

# Places where wiring comes nearer to a ruled path {owner layer x1 y1 x2 y2
# spacing} than its rule's spacing, corner to corner by true distance. Each
# place is keyed by owner, net and layer, and holds a point in microns and the
# index of the path.
proc rule_intrusions {paths wiring} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set places {}
    set index 0
    foreach path $paths {
        lassign $path owner layer x1 y1 x2 y2 spacing
        foreach entry $wiring {
            lassign $entry name u1 v1 u2 v2 rects
            if {$u1 >= $x2 + $spacing || $u2 <= $x1 - $spacing || $v1 >= $y2 + $spacing || $v2 <= $y1 - $spacing} {
                continue
            }
            foreach rect $rects {
                lassign $rect rect_layer u1 v1 u2 v2
                if {$rect_layer ne $layer} {
                    continue
                }
                set dx [expr {max($u1 - $x2, $x1 - $u2, 0)}]
                set dy [expr {max($v1 - $y2, $y1 - $v2, 0)}]
                if {$dx * $dx + $dy * $dy < $spacing * $spacing} {
                    dict set places "$owner $name $layer" \
                        [list [expr {max($x1, $u1) / double($dbu)}] [expr {max($y1, $v1) / double($dbu)}] $index]
                }
            }
        }
        incr index
    }
    return $places
}

# Ruled paths of a net as {owner layer x1 y1 x2 y2 spacing}, on the layers
# where the rule asks more than the layer's own spacing
proc net_rule_paths {net} {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$net getWire] eq "NULL"} {
        return {}
    }
    set tech [[ord::get_db] getTech]
    set paths {}
    foreach rect [rule_rects [$net getWire]] {
        lassign $rect layer_name x1 y1 x2 y2
        set layer [$tech findLayer $layer_name]
        if {[rule_extra_spacing $rule $layer] > 0} {
            lappend paths [list [$net getName] $layer_name $x1 $y1 $x2 $y2 \
                               [[$rule getLayerRule $layer] getSpacing]]
        }
    }
    return $paths
}

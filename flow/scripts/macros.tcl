# -----------------------------------------------------------------------------
# macros.tcl  Macro and partition placement from the floorplan geometry
# -----------------------------------------------------------------------------

source $::env(MEQ_GEOMETRY)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc instances_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

proc place_fixed {name x y orientation} {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

# =============================================================================
# Partitions (top only)
# =============================================================================

if {[dict exists $::meq_geometry partitions]} {
    set names [instances_of meq_cluster]
    set places [dict get $::meq_geometry partitions]
    if {[llength $names] != [llength $places]} {
        error "macros.tcl: [llength $names] partitions for [llength $places] places"
    }
    foreach place $places {
        set wanted [dict get $place instance]
        set name [lsearch -inline -regexp $names "(^|\[./\])${wanted}$"]
        if {$name eq ""} {
            error "macros.tcl: no instance $wanted"
        }
        place_fixed $name [dict get $place x] [dict get $place y] [dict get $place orientation]
    }
}

# =============================================================================
# SRAM macros, in name order
# =============================================================================

set places [dict get $::meq_geometry macros]
foreach master [lsort -unique [lmap place $places {dict get $place master}]] {
    set names [instances_of $master]
    set spots [lsearch -all -inline -index 1 $places $master]
    if {[llength $names] != [llength $spots]} {
        error "macros.tcl: [llength $names] instances of $master for [llength $spots] places"
    }
    foreach name $names spot $spots {
        place_fixed $name [dict get $spot x] [dict get $spot y] [dict get $spot orientation]
    }
}

# =============================================================================
# Keep-outs
# =============================================================================

foreach box [dict get $::meq_geometry blockages] {
    lassign $box x1 y1 x2 y2
    odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
        [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
}

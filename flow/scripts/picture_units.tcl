# -----------------------------------------------------------------------------
# picture_units.tcl  Routed level by unit, supply nets hidden
# -----------------------------------------------------------------------------

# Highlight, selection and display controls exist only in the GUI, and the
# batch renderer ignores them without an error.
if {![gui::enabled]} {
    error "picture_units.tcl: run the picture tool with -gui"
}

foreach lef $::env(MEQ_LEFS) {
    read_lef $lef
}
read_def $::env(MEQ_DEF)

set block [ord::get_db_block]
set level [$block getName]
set dbu   [$block getDbUnitsPerMicron]

# =============================================================================
# Units: highlight group, name, instance pattern
# =============================================================================

# The GUI has eight highlight groups, 0 to 7: green, yellow, cyan, magenta,
# red, dark green, dark magenta and blue. The partition has nine units, so
# the smallest (group -) is labelled but not coloured.
set units(meq_cluster) {
    0  "MAC array"           u_array.*
    1  "Estimate stage"      u_update.u_estimate.*
    2  "Gram section"        u_update.u_gram.*
    3  "LDL solver"          u_update.u_solver.*
    4  "Commit buffers"      u_update.u_commit.*
    5  "Filter store"        u_store.*
    6  "Commit control"      u_commit.*
    7  "Sample buffer"       u_samples.*
    -  "Output stage"        u_output.*
}
set units(meq_top) {
    0  "Sample distributor"  u_distributor.*
    1  "Configuration sync"  u_config_sync.*
    2  "Estimate router"     u_estimate_router.*
    3  "Normalizer"          u_normalizer.*
    4  "Fusion tree"         u_fusion.*
    5  "Weight store"        u_weight_store.*
    6  "Register port"       u_register_port.*
}
set partitions(meq_cluster) {}
set partitions(meq_top)     u_cluster_*
if {![info exists units($level)]} {
    error "picture_units.tcl: no units for $level"
}

# select also selects what it highlights, and the selection is kept for the
# clock trunk.
foreach {group name pattern} $units($level) {
    if {$group ne "-"} {
        select -type Inst -name $pattern -highlight $group
    }
}
gui::clear_selections

# =============================================================================
# Unit centres and partitions
# =============================================================================

# Centres count the unit's cells alone, not its macros.
foreach {group name pattern} $units($level) {
    set count($name)  0
    set macros($name) 0
    set sum_x($name)  0.0
    set sum_y($name)  0.0
}
set blocks {}
foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set macro [[$inst getMaster] isBlock]
    if {$macro && [string match $partitions($level) $inst_name]} {
        lappend blocks $inst_name $x $y [$inst getOrient]
        continue
    }
    foreach {group name pattern} $units($level) {
        if {![string match $pattern $inst_name]} {
            continue
        }
        if {$macro} {
            incr macros($name)
        } else {
            incr count($name)
            set sum_x($name) [expr {$sum_x($name) + $x}]
            set sum_y($name) [expr {$sum_y($name) + $y}]
        }
        break
    }
}

set die {}
foreach corner {xMin yMin xMax yMax} {
    lappend die [expr {[[$block getDieArea] $corner] / double($dbu)}]
}
set labels [open $::env(MEQ_LABELS) w]
puts $labels [format "die\t%.3f\t%.3f\t%.3f\t%.3f" {*}$die]
foreach {group name pattern} $units($level) {
    if {$count($name) == 0} {
        error "picture_units.tcl: no cells match $pattern in $level"
    }
    puts $labels [format "unit\t%s\t%.3f\t%.3f\t%d\t%d\t%s" $group [expr {$sum_x($name) / $count($name)}] \
        [expr {$sum_y($name) / $count($name)}] $count($name) $macros($name) $name]
}
foreach {inst_name x y orient} $blocks {
    puts $labels [format "partition\t-\t%.3f\t%.3f\t0\t1\t%s (%s)" $x $y $inst_name $orient]
}
close $labels

# =============================================================================
# Clock trunk
# =============================================================================

# Trunk nets reach no register or SRAM, and clock gates and the partitions'
# clock pins stand on the trunk. The selection draws them in yellow, two
# pixels wide.
set trunk 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set leaf 0
    foreach iterm [$net getITerms] {
        if {[regexp {^(DFF|SDF|DHL|DLL|fakeram)} [[[$iterm getInst] getMaster] getName]]} {
            set leaf 1
            break
        }
    }
    if {!$leaf} {
        gui::selection_add_net [$net getName]
        incr trunk
    }
}
puts "picture_units.tcl: $trunk trunk nets of $level"

# =============================================================================
# Display and image
# =============================================================================

foreach {control visible} {
    Nets/Power                       false
    Nets/Ground                      false
    Nets/Signal                      false
    Nets/Clock                       false
    Nets/Reset                       false
    Nets/Scan                        false
    "Instances/Physical/Fill cell"   false
    Instances/Physical/Welltap       false
    Blockages/Placement              false
    Misc/Instances/Names             false
    Misc/Instances/Pins              false
    "Shape Types/Pin Names"          false
} {
    gui::set_display_controls $control visible $visible
}

# The offscreen window has no size until the view is fitted, and save_image
# fails before that.
gui::fit

lassign $die x_min y_min x_max y_max
set long_side $::env(MEQ_IMAGE_SIZE)
set pixels [expr {int(round($long_side * ($x_max - $x_min) / max($x_max - $x_min, $y_max - $y_min)))}]
save_image -area $die -width $pixels $::env(MEQ_IMAGE)

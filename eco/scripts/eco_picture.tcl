# -----------------------------------------------------------------------------
# eco_picture.tcl  ECO top with the new cells and nets highlighted
# -----------------------------------------------------------------------------

# Highlight and display controls exist only in the GUI.
if {![gui::enabled]} {
    error "eco_picture.tcl: run the picture tool with -gui"
}

foreach lef $::env(MEQ_LEFS) {
    read_lef $lef
}
read_def $::env(MEQ_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc read_list {path} {
    set channel [open $path]
    set lines [split [string trim [read $channel]] "\n"]
    close $channel
    return $lines
}

# =============================================================================
# New cells in red, rerouted nets in yellow
# =============================================================================

set x_min 1e30
set y_min 1e30
set x_max -1e30
set y_max -1e30
set cells 0
foreach name [read_list $::env(MEQ_CELLS)] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco_picture.tcl: no cell $name"
    }
    gui::highlight_inst [$inst getName] 4
    set box [$inst getBBox]
    set x_min [expr {min($x_min, [$box xMin] / double($dbu))}]
    set y_min [expr {min($y_min, [$box yMin] / double($dbu))}]
    set x_max [expr {max($x_max, [$box xMax] / double($dbu))}]
    set y_max [expr {max($y_max, [$box yMax] / double($dbu))}]
    incr cells
}
set nets 0
foreach name [read_list $::env(MEQ_NETS)] {
    if {[$block findNet $name] ne "NULL"} {
        gui::highlight_net $name 1
        incr nets
    }
}
puts "eco_picture.tcl: $cells new cells and $nets rerouted nets"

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
gui::fit

# The whole die, then the area of the new cells with a margin
set die {}
foreach corner {xMin yMin xMax yMax} {
    lappend die [expr {[[$block getDieArea] $corner] / double($dbu)}]
}
save_image -area $die -width $::env(MEQ_IMAGE_SIZE) $::env(MEQ_IMAGE)
set margin 10.0
set area [list [expr {$x_min - $margin}] [expr {$y_min - $margin}] [expr {$x_max + $margin}] [expr {$y_max + $margin}]]
save_image -area $area -width $::env(MEQ_IMAGE_SIZE) $::env(MEQ_ZOOM_IMAGE)

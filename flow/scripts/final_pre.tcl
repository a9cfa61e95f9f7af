# -----------------------------------------------------------------------------
# final_pre.tcl  Mesh layer resistance and supply pin pieces
# -----------------------------------------------------------------------------

# The platform gives M8 and M9 no resistance, which stops the drop analysis of
# the final report; these are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# =============================================================================
# Supply pins in pieces (partition)
# =============================================================================

# The top's drop analysis draws a block's current at the centre of each of its
# supply pin shapes, so one pin shape for each M6 strap put the whole current
# on the partition's centre line. In pieces of the strap pitch the current
# enters along the straps, as it does through the top's vias.
if {[info exists ::env(MEQ_SUPPLY_PIN_LENGTH)]} {
    set block [ord::get_db_block]
    set piece [expr {round($::env(MEQ_SUPPLY_PIN_LENGTH) * [$block getDbUnitsPerMicron])}]
    set grid  [expr {max(1, [[ord::get_db_tech] getManufacturingGrid])}]
    foreach name {VDD VSS} {
        set net [$block findNet $name]
        set pieces 0
        foreach bterm [$net getBTerms] {
            set boxes {}
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
                odb::dbBPin_destroy $bpin
            }
            foreach box $boxes {
                lassign $box layer x_low y_low x_high y_high
                set across [expr {$x_high - $x_low >= $y_high - $y_low}]
                set length [expr {$across ? $x_high - $x_low : $y_high - $y_low}]
                set count  [expr {max(1, round(double($length) / $piece))}]
                for {set index 0} {$index < $count} {incr index} {
                    set from [expr {$length * $index / $count / $grid * $grid}]
                    set to   [expr {$index + 1 == $count ? $length : $length * ($index + 1) / $count / $grid * $grid}]
                    set bpin [odb::dbBPin_create $bterm]
                    if {$across} {
                        odb::dbBox_create $bpin $layer [expr {$x_low + $from}] $y_low [expr {$x_low + $to}] $y_high
                    } else {
                        odb::dbBox_create $bpin $layer $x_low [expr {$y_low + $from}] $x_high [expr {$y_low + $to}]
                    }
                    $bpin setPlacementStatus FIRM
                    incr pieces
                }
            }
        }
        puts "Supply pins: $name in $pieces pieces"
    }
}

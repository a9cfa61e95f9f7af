# -----------------------------------------------------------------------------
# route_eco.tcl  Top: hold repair on the routed layout, with flop flavours
# -----------------------------------------------------------------------------

# The top's own hook after detailed routing. It runs the common repair of
# flow/scripts/route_eco.tcl, whose figures, slack and path procedures it
# uses. Then the capture flops of the endpoints still short of the hold
# margin step flavour, and the buffers on their paths step flavour again. The sample inputs' registers sit in a window of
# a few ps between setup at SS and hold at FF. At those pins an SLVT scan flop
# showed 0.4 to 1.0 ps more hold and 2.9 to 3.6 ps more setup than the LVT
# one, for its shorter hold and setup times (run 021). A flavour swap keeps
# the cell's footprint and pins, so the routing stays valid.
source $::env(MEQ_SCRIPTS)/route_eco.tcl

# =============================================================================
# Flop flavour steps
# =============================================================================

# Output pins of an instance, as timer pins
proc eco_output_pins {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
    }
    return $pins
}

# The flavour that gives an endpoint's flop the most hold wins, where the
# endpoint keeps the final setup margin and the flop's outputs keep that
# margin and the hold margin, or their own hold where that was less.
set setup_final $::env(MEQ_ECO_FINAL_SETUP_MARGIN)
set block [ord::get_db_block]
set flop_steps 0
foreach pin [hold_ends $hold_margin] {
    if {[catch {get_cells -of_objects $pin} cell] || $cell eq ""} {
        continue
    }
    set inst [$block findInst [get_full_name $cell]]
    if {$inst eq "NULL" || ![[$inst getMaster] isSequential]} {
        continue
    }
    set outputs [eco_output_pins $inst]
    set floors {}
    foreach output $outputs {
        lappend floors [expr {min($hold_margin, [lindex [pin_slacks $output] 0])}]
    }
    set old [$inst getMaster]
    set best $old
    set best_hold [lindex [pin_slacks $pin] 0]
    foreach flavour $::flavours {
        set new [flavour_master [$old getName] $flavour]
        if {$new eq "NULL" || $new eq $old} {
            continue
        }
        $inst swapMaster $new
        lassign [pin_slacks $pin] hold_now setup_now
        set fits [expr {$setup_now >= $setup_final && $hold_now > $best_hold + 0.05}]
        foreach output $outputs floor $floors {
            lassign [pin_slacks $output] output_hold output_setup
            if {$output_hold < $floor || $output_setup < $setup_final} {
                set fits 0
            }
        }
        if {$fits} {
            set best $new
            set best_hold $hold_now
        }
        $inst swapMaster $old
    }
    if {$best ne $old} {
        $inst swapMaster $best
        incr flop_steps
    }
}
puts "route_eco.tcl: $flop_steps flop flavour steps"
eco_figures "after flop flavour steps"

# =============================================================================
# Buffer flavour steps again
# =============================================================================

# The setup that the flops gave back lets the buffers on the same paths step
# to slower flavours, as in the common repair, down to a last setup margin
# of 3 ps in place of 4. At the sample pin that sign-off found 0.05 ps short
# of hold, one such step gave 2.8 ps of hold for 11.3 ps of setup (run 021).
set setup_last $::env(MEQ_ECO_LAST_SETUP_MARGIN)
set steps 0
foreach pin [hold_ends $hold_margin] {
    foreach inst [hold_path_buffers $pin] {
        foreach flavour $::flavours {
            if {[lindex [pin_slacks $pin] 0] >= $hold_margin} {
                break
            }
            set old [$inst getMaster]
            set new [flavour_master [$old getName] $flavour]
            if {$new eq "NULL" || $new eq $old} {
                continue
            }
            lassign [pin_slacks $pin] hold setup
            $inst swapMaster $new
            lassign [pin_slacks $pin] hold_now setup_now
            if {$setup_now < $setup_last || $hold_now <= $hold} {
                $inst swapMaster $old
            } else {
                incr steps
            }
        }
    }
}
puts "route_eco.tcl: $steps flavour steps after the flops"
eco_figures "after the second flavour steps"

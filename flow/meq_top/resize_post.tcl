# -----------------------------------------------------------------------------
# resize_post.tcl  Top: output lines and pin flops, then placed repair
# -----------------------------------------------------------------------------

# rst_n gates out_valid at its pin, and global placement puts the gate near
# the reset's other loads, well west of the east edge. The stock slew repair
# and rebuffering then string small buffers about 19 um apart from the gate to
# the pin (about 380 ps at SS), and the setup repair sets that end apart as out
# of reach, taking fewer steps on every other path. Each listed output gets a
# line of large repeaters from its gate instead, held as built while the setup
# repair runs.

# =============================================================================
# Lines
# =============================================================================

set line_master BUFx12f_ASAP7_75t_SL
set line_span   60
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Output terminal that drives a net
proc line_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "resize_post.tcl: net [$net getName] has no driver"
}

set line_cells {}
set line_nets {}
foreach port_name $::env(MEQ_LINE_OUTPUTS) {
    set port [$block findBTerm $port_name]
    if {$port eq "NULL"} {
        error "resize_post.tcl: no output $port_name"
    }

    # Buffers between the gate and the pin
    set buffers {}
    set net [$port getNet]
    while {1} {
        set inst [[line_driver $net] getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            break
        }
        lappend buffers [$inst getName]
        set net [[$inst findITerm A] getNet]
    }
    if {[llength $buffers]} {
        remove_buffers {*}$buffers
    }

    set net [$port getNet]
    set gate [line_driver $net]
    lassign [$gate getAvgXY] found gate_x gate_y
    set box [$port getBBox]
    set from_x [expr {double($gate_x) / $dbu}]
    set from_y [expr {double($gate_y) / $dbu}]
    set to_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set to_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
    set steps [expr {max(1, int(ceil($length / $line_span)))}]

    # Repeaters evenly along the way, the last one beside the pin
    $gate disconnect
    set source [odb::dbNet_create $block ${port_name}_line_0]
    $gate connect $source
    lappend line_nets $source
    for {set step 1} {$step <= $steps} {incr step} {
        set fraction [expr {$step == $steps ? 1.0 : double($step) / $steps}]
        set x [expr {$from_x + ($to_x - $from_x) * $fraction}]
        set y [expr {$from_y + ($to_y - $from_y) * $fraction}]
        if {$step == $steps} {
            set x [expr {$to_x > $from_x ? $to_x - 3.0 : $to_x + 3.0}]
        }
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $line_master] ${port_name}_repeater_$step]
        [$buffer findITerm A] connect $source
        if {$step == $steps} {
            set output $net
        } else {
            set output [odb::dbNet_create $block ${port_name}_line_$step]
            lappend line_nets $output
        }
        [$buffer findITerm Y] connect $output
        $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $buffer setPlacementStatus PLACED
        lappend line_cells [$buffer getName]
        set source $output
    }
    puts [format "resize_post.tcl: %s: %d buffers removed, %d repeaters over %.1f um" \
              $port_name [llength $buffers] $steps $length]
}

# =============================================================================
# Sample pin flops
# =============================================================================

# The sample inputs' registers sit in a window of a few ps between setup at
# SS and hold at FF, since the derates act on the whole clock latency of the
# capture flop and of the reference register. The SLVT scan flop has shorter
# setup and hold times, 2.9 to 3.6 ps more setup and 0.4 to 1.0 ps more hold
# at these pins (run 021), so every flop that such a pin reaches through
# buffers alone takes it, and the repair then shares the window out.
set pin_flops {}
foreach port [get_ports $::env(MEQ_SLVT_PIN_INPUTS)] {
    set pins [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == input"]
    while {[llength $pins]} {
        set next {}
        foreach pin $pins {
            set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} {
                set output [get_pins [$inst getName]/Y]
                lappend next {*}[get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
            } elseif {[[$inst getMaster] isSequential]} {
                lappend pin_flops $inst
            }
        }
        set pins $next
    }
}
set stepped 0
foreach inst [lsort -unique $pin_flops] {
    set master [[$inst getMaster] getName]
    set twin [[ord::get_db] findMaster [regsub {_(L|R)$} $master {_SL}]]
    if {$twin ne "NULL" && [$twin getName] ne $master} {
        $inst swapMaster $twin
        incr stepped
    }
}
puts "resize_post.tcl: [llength [lsort -unique $pin_flops]] flops behind the listed inputs, $stepped stepped to SLVT"

# =============================================================================
# Repair
# =============================================================================

set held_cells [concat $line_cells [lmap inst [lsort -unique $pin_flops] { $inst getName }]]
set_dont_touch [get_cells $held_cells]
set_dont_touch [get_nets [lmap net $line_nets { $net getName }]]
source $::env(MEQ_SCRIPTS)/resize_post.tcl
unset_dont_touch [get_cells $held_cells]
unset_dont_touch [get_nets [lmap net $line_nets { $net getName }]]

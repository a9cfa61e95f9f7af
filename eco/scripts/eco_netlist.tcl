# -----------------------------------------------------------------------------
# eco_netlist.tcl  ECO netlist stage: copied cones, dead gates swept
# -----------------------------------------------------------------------------

read_db $::env(MEQ_ODB)
source $::env(MEQ_CONES)

set db    [ord::get_db]
set block [ord::get_db_block]
set out   $::env(MEQ_OUT)
file mkdir $out

# Layout names of the copied gates and their nets
proc layout_name {prefix name} {
    return "eco_${prefix}[string map {. _ [ _ ] _ $ _ / _ \\ _} $name]"
}

# Registers keep their netlist names, with brackets escaped as the layout
# writes them
proc register_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc find_master {name} {
    set master [$::db findMaster $name]
    if {$master eq "NULL"} {
        error "eco_netlist.tcl: no master $name"
    }
    return $master
}

proc find_instance {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "eco_netlist.tcl: no instance $name in the layout"
    }
    return $inst
}

proc find_iterm {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco_netlist.tcl: [$inst getName] has no pin $pin"
    }
    return $iterm
}

# =============================================================================
# Added registers and copied gates
# =============================================================================

set added_cells {}
foreach root $cone_roots {
    lassign $root name master state connections
    if {$state eq "added"} {
        odb::dbInst_create $block [find_master $master] [register_name $name]
        lappend added_cells [register_name $name]
    }
}

set gate_names {}
foreach gate $cone_gates {
    lassign $gate name master connections
    set layout [layout_name cell_ $name]
    odb::dbInst_create $block [find_master $master] $layout
    dict set gate_names $name $layout
    lappend added_cells $layout
}

# =============================================================================
# Nets of the cones
# =============================================================================

set touched_nets {}
proc touch {net} {
    dict set ::touched_nets [$net getName] 1
}

# A net is made once for each netlist net: inside a cone it is new, at the
# boundary it is the layout net on the boundary cell's output or port.
# Where a net of the same function is in the layout already, the copy of it
# nearest to the registers that the net serves is taken. Added registers
# stand at the mean of their module's registers until they are placed.
proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [$::block findNet [register_name $name]]
    }
    if {$net eq "NULL"} {
        error "eco_netlist.tcl: no net $name in the layout"
    }
    return $net
}

proc module_center {module} {
    if {![dict exists $::module_centers $module]} {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach inst [$::block getInsts] {
            if {[string match "${module}.*" [$inst getName]] && [[$inst getMaster] isSequential]} {
                set box [$inst getBBox]
                set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
                set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
                incr count
            }
        }
        dict set ::module_centers $module [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
    return [dict get $::module_centers $module]
}
set module_centers {}

proc served_center {served} {
    set sum_x 0.0
    set sum_y 0.0
    foreach root $served {
        set inst [$::block findInst [register_name $root]]
        if {$inst ne "NULL" && [$inst getPlacementStatus] ne "NONE" && [$inst getPlacementStatus] ne "UNPLACED"} {
            set box [$inst getBBox]
            set place [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
        } else {
            set place [module_center [lindex [split $root .] 0]]
        }
        set sum_x [expr {$sum_x + [lindex $place 0]}]
        set sum_y [expr {$sum_y + [lindex $place 1]}]
    }
    set count [llength $served]
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc nearest_net {candidates served} {
    lassign [served_center $served] x y
    set best ""
    set best_distance 1e30
    foreach name $candidates {
        set net [find_net $name]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set box [[$driver getInst] getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $x) + abs(([$box yMin] + [$box yMax]) / 2.0 - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco_netlist.tcl: no driven net among $candidates"
    }
    return $best
}

set layout_nets {}
set net_candidates {}
set reused_nets 0
foreach {net reference served} $cone_nets {
    set kind [lindex $reference 0]
    switch $kind {
        net {
            set layout [nearest_net [lindex $reference 1] $served]
            dict set net_candidates $net [lindex $reference 1]
            incr reused_nets
        }
        cone {
            set layout [odb::dbNet_create $block [layout_name net_ $net]]
        }
        port {
            set bterm [$block findBTerm [lindex $reference 1]]
            if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
                error "eco_netlist.tcl: no port net [lindex $reference 1]"
            }
            set layout [$bterm getNet]
        }
        pin - new {
            set iterm [find_iterm [find_instance [register_name [lindex $reference 1]]] [lindex $reference 2]]
            set layout [$iterm getNet]
            if {$layout eq "NULL"} {
                set layout [odb::dbNet_create $block [layout_name net_ $net]]
                $iterm connect $layout
            }
        }
        default {
            error "eco_netlist.tcl: reference $reference of $net"
        }
    }
    dict set layout_nets $net $layout
    touch $layout
}

proc layout_net {net} {
    if {![dict exists $::layout_nets $net]} {
        error "eco_netlist.tcl: net $net of a cone has no reference"
    }
    return [dict get $::layout_nets $net]
}

foreach gate $cone_gates {
    lassign $gate name master connections
    set inst [find_instance [dict get $gate_names $name]]
    foreach {pin net} $connections {
        set iterm [find_iterm $inst $pin]
        if {[$iterm getNet] ne "NULL"} {
            continue
        }
        $iterm connect [layout_net $net]
    }
}

# =============================================================================
# Register data pins onto the new cones
# =============================================================================

set sweep_nets {}
set clock_pins {}
foreach root $cone_roots {
    lassign $root name master state connections
    set inst [find_instance [register_name $name]]
    foreach {pin net} $connections {
        set iterm [find_iterm $inst $pin]
        if {$pin eq "CLK"} {
            if {$state eq "added"} {
                lappend clock_pins $name
            }
            continue
        }
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        set old [$iterm getNet]
        if {$old ne "NULL" && [dict exists $net_candidates $net] && [string map {\\ {}} [$old getName]] in [dict get $net_candidates $net]} {
            continue
        }
        if {$old ne "NULL"} {
            $iterm disconnect
            lappend sweep_nets [$old getName]
            touch $old
        }
        $iterm connect [layout_net $net]
    }
}

# =============================================================================
# Dead gates
# =============================================================================

proc net_loads {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "OUTPUT"} {
            incr loads
        }
    }
    return [expr {$loads + [llength [$net getBTerms]]}]
}

set removed_cells {}
set removed_nets {}
while {[llength $sweep_nets] > 0} {
    set net [$block findNet [lindex $sweep_nets 0]]
    set sweep_nets [lrange $sweep_nets 1 end]
    if {$net eq "NULL" || [net_loads $net] > 0} {
        continue
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            lappend drivers [$iterm getInst]
        }
    }
    if {[llength $drivers] != 1} {
        continue
    }
    set inst [lindex $drivers 0]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock] || [$inst isDoNotTouch]} {
        continue
    }
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
            incr outputs
        }
    }
    if {$outputs > 0} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set input [$iterm getNet]
        if {$input ne "NULL" && $input ne $net && ![$input isSpecial]} {
            lappend sweep_nets [$input getName]
            touch $input
        }
    }
    lappend removed_cells [list [$inst getName] [$master getName]]
    odb::dbInst_destroy $inst
    dict unset touched_nets [$net getName]
    lappend removed_nets [$net getName]
    odb::dbNet_destroy $net
}

# =============================================================================
# Places of the new cells
# =============================================================================

# Each new cell starts at the mean of the cells it shares nets with, and
# clock or high-fanout nets do not pull.
proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Pins of macros and partitions pull from their own place on the edge.
proc pin_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

set new_insts {}
foreach name $added_cells {
    lappend new_insts [find_instance $name]
}
set estimate {}
foreach inst $new_insts {
    dict set estimate [$inst getName] {}
}

for {set round 0} {$round < 20} {incr round} {
    set next {}
    foreach inst $new_insts {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 200} {
                continue
            }
            foreach other [$net getITerms] {
                set peer [$other getInst]
                if {$peer eq $inst} {
                    continue
                }
                if {[dict exists $estimate [$peer getName]]} {
                    set place [dict get $estimate [$peer getName]]
                    if {$place eq ""} {
                        continue
                    }
                } else {
                    set place [pin_center $other]
                }
                set sum_x [expr {$sum_x + [lindex $place 0]}]
                set sum_y [expr {$sum_y + [lindex $place 1]}]
                incr count
            }
        }
        if {$count > 0} {
            dict set next [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        } else {
            dict set next [$inst getName] [dict get $estimate [$inst getName]]
        }
    }
    set estimate $next
}

foreach inst $new_insts {
    set place [dict get $estimate [$inst getName]]
    if {$place eq ""} {
        error "eco_netlist.tcl: no place for [$inst getName], whose nets reach no placed cell"
    }
    set master [$inst getMaster]
    $inst setLocation [expr {int([lindex $place 0] - [$master getWidth] / 2)}] \
                      [expr {int([lindex $place 1] - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
}

# =============================================================================
# Clock leaves of the added registers
# =============================================================================

# An added register takes the leaf net of the nearest register of its own
# module and clock, so it hangs on a leaf buffer of the top's own tree.
foreach name $clock_pins {
    set inst [find_instance [register_name $name]]
    lassign [center $inst] x y
    set best ""
    set best_distance 1e30
    foreach peer_name [dict get $cone_clock_peers $name] {
        set peer [find_instance [register_name $peer_name]]
        lassign [center $peer] peer_x peer_y
        set distance [expr {abs($peer_x - $x) + abs($peer_y - $y)}]
        if {$distance < $best_distance} {
            set best $peer
            set best_distance $distance
        }
    }
    set leaf [[find_iterm $best CLK] getNet]
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL" || ![string match "*BUF*" [[[$driver getInst] getMaster] getName]]} {
        error "eco_netlist.tcl: the clock net [$leaf getName] of [$best getName] is not a buffer's leaf"
    }
    [find_iterm $inst CLK] connect $leaf
    touch $leaf
    puts [format "eco_netlist.tcl: %s on leaf %s of %s (%d sinks), %.1f um from %s" $name [$leaf getName] \
        [[$driver getInst] getName] [llength [$leaf getITerms]] [expr {$best_distance / 1000.0}] [$best getName]]
}

# =============================================================================
# Lists and database
# =============================================================================

proc write_list {path lines} {
    set channel [open $path w]
    foreach line $lines {
        puts $channel $line
    }
    close $channel
}

set changed_nets {}
foreach name [lsort [dict keys $touched_nets]] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial]} {
        lappend changed_nets $name
    }
}
write_list $out/added_cells.txt [lsort $added_cells]
write_list $out/removed_cells.txt [lsort -index 0 $removed_cells]
write_list $out/removed_nets.txt [lsort $removed_nets]
write_list $out/changed_nets.txt $changed_nets
puts "eco_netlist.tcl: $reused_nets nets of the cones found in the layout"
puts "eco_netlist.tcl: [llength $added_cells] cells added, [llength $removed_cells] removed,\
      [llength $changed_nets] nets changed, [llength $removed_nets] removed"

# Netlist for the simulation screen; taps, fill and decaps have no logic.
set physical {}
foreach library [$db getLibs] {
    foreach master [$library getMasters] {
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match "DECAP*" [$master getName]]
                || [string match "FILLER*" [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $out/eco_netlist.v

write_db $::env(MEQ_ODB_OUT)

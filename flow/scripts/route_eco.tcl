# -----------------------------------------------------------------------------
# route_eco.tcl  Hold repair on the routed layout
# -----------------------------------------------------------------------------

# Detailed routing moves hold by a few ps against the global routes that the
# last repair saw, and the stock repair adds whole buffers or nothing. Here a
# failing endpoint first gets one buffer of the threshold flavour that fits
# its setup slack, and its nets are routed again; buffers on its path are then
# moved one flavour at a time on the extracted wires. A flavour swap keeps the
# cell's footprint and pins, so the routing stays valid.

set hold_margin  $::env(MEQ_ECO_HOLD_MARGIN)
set setup_margin $::env(MEQ_ECO_SETUP_MARGIN)
set ::flavours   {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_SL}

# =============================================================================
# Figures
# =============================================================================

set ::clock_tree_built 1
read_sdc $::env(MEQ_SDC)
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X

# Every repair here judges on OpenROAD's extraction of the written DEF, the
# one that sign-off makes. The router's own extraction reads long straight
# wires faster: a top path read +2.3 ps there and -3.2 ps in sign-off, and
# a clock pin 39.5 ps against 52.2 ps.
proc eco_parasitics {} {
    set def  $::env(RESULTS_DIR)/5_2_route_eco.def
    set spef $::env(RESULTS_DIR)/5_2_route_eco.spef
    set log  $::env(LOG_DIR)/5_2_route_eco_extract.log
    file delete -force $spef
    write_def $def
    set ::env(MEQ_LEFS)  [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
    set ::env(MEQ_DEF)   $def
    set ::env(MEQ_RC)    $::env(SET_RC_TCL)
    set ::env(MEQ_RULES) $::env(RCX_RULES)
    set ::env(MEQ_SPEF)  $spef
    if {[catch {exec openroad -threads $::env(NUM_CORES) -exit $::env(MEQ_SCRIPTS)/extract_def.tcl >& $log}] ||
        ![file exists $spef]} {
        error "route_eco.tcl: extraction of $def failed, see $log"
    }
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
}
eco_parasitics

proc eco_figures {label} {
    puts [format "route_eco.tcl: %s: setup wns %.1f ps, hold wns %.1f ps" $label \
              [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# Hold and setup slack at a pin, worst over the corners, in ps
proc pin_slacks {pin} {
    list [get_property $pin slack_min] [get_property $pin slack_max]
}

proc hold_ends {margin} {
    set pins {}
    foreach end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
        lappend pins [get_property $end endpoint]
    }
    return $pins
}

# Same cell in another threshold flavour, or NULL
proc flavour_master {name flavour} {
    foreach suffix $::flavours {
        if {[string match "*$suffix" $name]} {
            return [[ord::get_db] findMaster [string range $name 0 end-[string length $suffix]]$flavour]
        }
    }
    return NULL
}

# Buffers on the worst hold path to an endpoint that drive nothing else
proc hold_path_buffers {pin} {
    set block [ord::get_db_block]
    set path [find_timing_paths -to $pin -path_delay min -group_path_count 1]
    set buffers {}
    foreach point [lreverse [get_property $path points]] {
        set path_pin [get_property $point pin]
        if {[get_property $path_pin direction] ne "output"} {
            continue
        }
        set inst [$block findInst [get_full_name [get_cells -of_objects $path_pin]]]
        if {$inst eq "NULL" || ![string match BUF* [[$inst getMaster] getName]]} {
            continue
        }
        set net [[$inst findITerm Y] getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] == 2} {
            lappend buffers $inst
        }
    }
    return $buffers
}

eco_figures routed

# =============================================================================
# Rerouting of changed cells
# =============================================================================

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Master and location of every cell, to find what a repair changed
proc cell_snapshot {} {
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    return $cells
}

# Nets of the cells that are new, moved or resized since the snapshot lose
# their wires and are routed again, and the wires are extracted.
proc route_changed {cells_before label} {
    set touched [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $cells_before $name] &&
            [dict get $cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] $net
            }
        }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "route_eco.tcl: $label, [dict size $touched] nets routed again"
    global_route -end_incremental
    set_max_transition 70 [current_design]
    detailed_route {*}$::all_args
    eco_parasitics
}

# =============================================================================
# Clock slew
# =============================================================================

# The tree is aimed below the clock transition limit on estimated wires
# (cts_pre.tcl), and a net can still come out near the limit once routed.
# Drivers of clock nets with a load over this aim step up one size at a time
# in their own flavour, and the nets of the cells that this resized or moved
# are routed again, the trunk on its own layers.
set clock_slew_aim $::env(MEQ_ECO_CLOCK_SLEW)
set ::clock_sizes {BUFx4 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24}
source $::env(MEQ_SCRIPTS)/clock.tcl

# Clock nets with a load over the aim, each with its worst slew in ps
proc clock_slew_nets {aim} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
            continue
        }
        set worst 0.0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
        if {$worst > $aim} {
            lappend found [list $net $worst]
        }
    }
    return $found
}

# The next larger clock buffer in the same flavour, or NULL
proc clock_size_up {name} {
    if {![regexp {^(BUFx\w+?)(_ASAP7_75t_\w+)$} $name -> size flavour]} {
        return NULL
    }
    set index [lsearch -exact $::clock_sizes $size]
    if {$index < 0 || $index == [llength $::clock_sizes] - 1} {
        return NULL
    }
    return [[ord::get_db] findMaster [lindex $::clock_sizes [expr {$index + 1}]]$flavour]
}

set over [clock_slew_nets $clock_slew_aim]
puts "route_eco.tcl: [llength $over] clock nets with a load over $clock_slew_aim ps of slew"
if {[llength $over]} {
    set cells_before [cell_snapshot]
    clock_trunk_layers
    global_route -start_incremental
    set resized 0
    set left {}
    for {set round 0} {$round < 4 && [llength $over]} {incr round} {
        set left {}
        foreach entry $over {
            lassign $entry net worst
            set driver [clock_driver $net]
            set master [expr {$driver eq "NULL" ? "NULL" : [clock_size_up [[[$driver getInst] getMaster] getName]]}]
            if {$master eq "NULL"} {
                lappend left [format "%s %.1f ps" [$net getName] $worst]
                continue
            }
            [$driver getInst] swapMaster $master
            incr resized
        }
        set over [clock_slew_nets $clock_slew_aim]
    }
    detailed_placement
    route_changed $cells_before "$resized clock buffers resized"
    set over [clock_slew_nets $clock_slew_aim]
    puts "route_eco.tcl: [llength $over] clock nets over $clock_slew_aim ps once routed"
    if {[llength $left]} {
        puts "route_eco.tcl: no larger driver for [join $left {, }]"
    }
    eco_figures "after clock slew"
}

# =============================================================================
# SLVT share
# =============================================================================

# Repair after the tree takes SLVT cells wherever they help, and the share of
# logic cells may not pass 25%. Cells with setup to spare, the most first, go
# back to LVT until the share is below the aim; a swap that takes a cell's
# worst path below the margin, or the slew over 60 ps at its loads or theirs,
# is undone. The 10 ps below the limit cover what the later reroutes add.
# Clock buffers stay as built.
set slvt_aim        0.24
set slvt_slack      30.0
set slvt_slack_kept 20.0
set slvt_slew       60.0

# Worst slew at the loads of a cell's output and, for depth 2, at the loads
# of the cells it drives, in ps
proc load_slew {inst depth} {
    set worst 0.0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            set slew [get_property [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]] slew_max]
            set worst [expr {max($worst, $slew)}]
            if {$depth > 1 && [[[$load getInst] getMaster] getType] eq "CORE"} {
                set worst [expr {max($worst, [load_slew [$load getInst] [expr {$depth - 1}]])}]
            }
        }
    }
    return $worst
}
set logic_cells 0
set candidates {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
        continue
    }
    incr logic_cells
    if {![string match *_ASAP7_75t_SL [$master getName]]} {
        continue
    }
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set output $iterm
        }
    }
    if {$output eq "" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] eq "CLOCK"} {
        continue
    }
    set pin [get_pins [$inst getName]/[[$output getMTerm] getName]]
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack >= $slvt_slack} {
        lappend candidates [list $slack $inst $pin]
    }
}
set slvt_cells 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE" && [string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
        incr slvt_cells
    }
}
set excess [expr {$slvt_cells - int($slvt_aim * $logic_cells)}]
set swapped 0
set swaps [dict create]
foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    if {$excess <= 0} {
        break
    }
    lassign $candidate slack inst pin
    set old [$inst getMaster]
    set new [flavour_master [$old getName] _ASAP7_75t_L]
    if {$new eq "NULL"} {
        continue
    }
    $inst swapMaster $new
    if {[get_property $pin slack_max] < $slvt_slack_kept || [load_slew $inst 2] > $slvt_slew} {
        $inst swapMaster $old
        continue
    }
    dict set swaps [$inst getName] $old
    incr swapped
    incr excess -1
}

# A slower cell also slows the edges it drives one level on. Where a load's
# slew passes the aim, swaps of its driver and of that driver's drivers are
# undone.
set_max_transition $slvt_slew [current_design]
with_output_to_variable text {report_check_types -max_slew -violators -digits 1}
set_max_transition 70 [current_design]
set undone 0
foreach line [split $text "\n"] {
    if {![regexp {^(\S+/\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
        continue
    }
    set iterm [[ord::get_db_block] findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
    }
    set drivers {}
    foreach net_iterm [[$iterm getNet] getITerms] {
        if {[$net_iterm isOutputSignal]} {
            set driver [$net_iterm getInst]
            lappend drivers $driver
            foreach input [$driver getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    foreach source [[$input getNet] getITerms] {
                        if {[$source isOutputSignal]} {
                            lappend drivers [$source getInst]
                        }
                    }
                }
            }
        }
    }
    foreach driver $drivers {
        if {[dict exists $swaps [$driver getName]]} {
            $driver swapMaster [dict get $swaps [$driver getName]]
            dict unset swaps [$driver getName]
            incr swapped -1
            incr undone
        }
    }
}
puts [format "route_eco.tcl: %d of %d SLVT cells back to LVT (%d undone for slew); SLVT share %.1f%% of %d logic cells" \
          $swapped $slvt_cells $undone [expr {100.0 * ($slvt_cells - $swapped) / $logic_cells}] $logic_cells]
eco_figures "after SLVT share"

set ends [hold_ends $hold_margin]
puts "route_eco.tcl: [llength $ends] endpoints below $hold_margin ps of hold"

# =============================================================================
# Buffers at the hold endpoints, slew repair, then routing of the touched nets
# =============================================================================

set cells_before [cell_snapshot]

# Loads over 62 ps of slew: the nets that this repair touches are routed
# again after it is judged, and a new route can read a few ps slower.
set_max_transition 62 [current_design]
with_output_to_variable text {report_check_types -max_slew -violators -digits 1}
set slew_violators [regexp -all -line {^\S+/\S+\s+62\.0\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $text]
puts "route_eco.tcl: $slew_violators data pins over 62 ps of slew"

if {[llength $ends] || $slew_violators} {
    global_route -start_incremental
    if {$slew_violators} {
        repair_design
    }
    set inserted 0
    foreach pin $ends {
        lassign [pin_slacks $pin] hold setup
        if {$hold >= $hold_margin} {
            continue
        }
        set load [$block findITerm [get_full_name $pin]]
        lassign [$load getAvgXY] ok x y
        set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        # Buffers on the path go to the fastest flavour first: that gives back
        # about 2.7 ps of setup for each ps of hold, where a whole buffer
        # costs about 2, so that one fits more often. They are restored if
        # none does.
        set sped {}
        foreach inst [hold_path_buffers $pin] {
            set old [$inst getMaster]
            set new [flavour_master [$old getName] _ASAP7_75t_SL]
            if {$new ne "NULL" && $new ne $old} {
                $inst swapMaster $new
                lappend sped [list $inst $old]
            }
        }
        # The slowest flavour that keeps setup, tried from the slowest
        set chosen ""
        foreach flavour $::flavours {
            set buffer [insert_buffer -buffer_cell BUFx2$flavour -load_pins [get_full_name $pin] -location $location \
                            -buffer_name eco_hold -net_name eco_hold]
            if {![catch {get_full_name $buffer} buffer_name]} {
                set buffer [$block findInst $buffer_name]
            }
            lassign [pin_slacks $pin] hold_now setup_now
            if {$setup_now >= $setup_margin && $hold_now > $hold} {
                set chosen $buffer
                break
            }
            # Undo: the load goes back to the buffer's input net.
            set input [[$buffer findITerm A] getNet]
            set output [[$buffer findITerm Y] getNet]
            $load disconnect
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $output
            $load connect $input
        }
        if {$chosen ne ""} {
            incr inserted
        } else {
            foreach entry $sped {
                lassign $entry inst old
                $inst swapMaster $old
            }
        }
    }
    detailed_placement
    route_changed $cells_before "$inserted buffers"
    eco_figures "after buffers"
}
set_max_transition 70 [current_design]

# =============================================================================
# Flavour steps on the extracted wires
# =============================================================================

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
            if {$setup_now < $::env(MEQ_ECO_FINAL_SETUP_MARGIN) || $hold_now <= $hold} {
                $inst swapMaster $old
            } else {
                incr steps
            }
        }
    }
}
puts "route_eco.tcl: $steps flavour steps"
eco_figures "after flavour steps"

# =============================================================================
# Setup repair of paths that the rerouted nets made too slow
# =============================================================================

# The slew repair above routes its nets again, and a new route can cost a
# path more setup than it had (a filter write path of the partition lost
# 28 ps this way). Such paths get one more incremental round of setup repair
# on the extracted wires, and a second where the new routes still miss;
# with setup met, nothing changes.
for {set round 1} {$round <= 2 && [sta::time_sta_ui [sta::worst_slack_cmd max]] < 0} {incr round} {
    set cells_before [cell_snapshot]
    global_route -start_incremental
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100
    detailed_placement
    route_changed $cells_before "setup repair $round"
    eco_figures "after setup repair $round"
}

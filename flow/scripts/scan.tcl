# -----------------------------------------------------------------------------
# scan.tcl  Scan flop swap and stitching by location
# -----------------------------------------------------------------------------

# Synchronizer stages and reset synchronizers stay out of the chains.
set ::scan_excluded {stage_first|stage_second}
set ::scan_chain_limit 2000

proc scan_port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan.tcl: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# =============================================================================
# Swap: DFFHQN to SDFH of the same drive and threshold
# =============================================================================

proc scan_swap {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable [scan_port_net scan_en]
    set swapped 0
    set skipped 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> drive vt]} {
            continue
        }
        set name [$inst getName]
        if {[regexp $::scan_excluded $name]} {
            incr skipped
            continue
        }
        set nets {}
        foreach pin {CLK D QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_${vt}] "${name}__scan"]
        odb::dbInst_destroy $inst
        $scan rename $name
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan findITerm $pin] connect $net
            }
        }
        [$scan findITerm SE] connect $enable
        incr swapped
    }
    puts "scan.tcl: $swapped flops swapped to scan flops, $skipped synchronizer stages left out"
}

# =============================================================================
# Stitch: chains by clock domain, in a serpentine over the placement
# =============================================================================

# The port that clocks a register, through buffers, inverters and clock gates.
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            return [[lindex $bterms 0] getName]
        }
        set driver NULL
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
                break
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set source NULL
        foreach pin {CLK A} {
            set input [$inst findITerm $pin]
            if {$input ne "NULL"} {
                set source $input
                break
            }
        }
        if {$source eq "NULL"} {
            return ""
        }
        set net [$source getNet]
    }
    return ""
}

proc serpentine {insts band} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {int($y / $band)}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# chains: list of {clock first_chain count}; scan_in[i] and scan_out[i] end chain i.
proc scan_stitch {chains} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    set by_clock {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        dict lappend by_clock [clock_root [$inst findITerm CLK]] $inst
    }

    set total 0
    foreach chain_set $chains {
        lassign $chain_set clock first count
        if {![dict exists $by_clock $clock]} {
            error "scan.tcl: no scan flops on clock $clock"
        }
        set flops [dict get $by_clock $clock]
        dict unset by_clock $clock
        set length [expr {int(ceil(double([llength $flops]) / $count))}]
        # An over-long chain is stitched all the same, so that the layout goes
        # on; the floorplan check fails on it.
        if {$length > $::scan_chain_limit} {
            puts "scan.tcl: WARNING $count chains on $clock hold $length flops each, over $::scan_chain_limit"
        }
        set ordered [serpentine $flops [expr {20 * $dbu}]]
        for {set chain 0} {$chain < $count} {incr chain} {
            set members [lrange $ordered [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
            set index [expr {$first + $chain}]
            set previous [scan_port_net "scan_in\[$index\]"]
            foreach flop $members {
                [$flop findITerm SI] connect $previous
                set previous [[$flop findITerm QN] getNet]
                if {$previous eq "NULL"} {
                    set previous [odb::dbNet_create $block "[$flop getName]__scan_q"]
                    [$flop findITerm QN] connect $previous
                }
            }
            scan_connect_output "scan_out\[$index\]" $previous
            incr total [llength $members]
        }
        puts "scan.tcl: clock $clock, [llength $flops] flops in $count chains of up to $length"
    }
    if {[dict size $by_clock]} {
        error "scan.tcl: scan flops on clocks without chains: [dict keys $by_clock]"
    }
    puts "scan.tcl: $total flops stitched"
    scan_check_ports
}

# Every scan port must carry a chain: an output still on its tie cell, or an
# input without a load, means the chain list and the ports disagree.
proc scan_check_ports {} {
    set idle {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {![regexp {^scan_(in|out)\[\d+\]$} $name -> direction]} {
            continue
        }
        set net [$bterm getNet]
        set used 0
        if {$net ne "NULL"} {
            foreach iterm [$net getITerms] {
                set master [[$iterm getInst] getMaster]
                if {![string match TIE* [$master getName]]} {
                    set used 1
                }
            }
        }
        if {!$used} {
            lappend idle $name
        }
    }
    if {[llength $idle]} {
        error "scan.tcl: scan ports without a chain: [lsort -dictionary $idle]"
    }
}

# The scan output leaves its tie cell for the chain's last flop.
proc scan_connect_output {name net} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        foreach iterm [$old getITerms] {
            set inst [$iterm getInst]
            if {[string match TIE* [[$inst getMaster] getName]]} {
                odb::dbInst_destroy $inst
            }
        }
        if {![llength [$old getITerms]] && ![llength [$old getBTerms]]} {
            odb::dbNet_destroy $old
        }
    }
    $bterm connect $net
}

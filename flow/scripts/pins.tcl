# -----------------------------------------------------------------------------
# pins.tcl  Pin placement along the edges named by the floorplan
# -----------------------------------------------------------------------------

source $::env(MEQ_GEOMETRY)

proc port_bits {names} {
    set bits {}
    foreach name $names {
        set ports [lsort -dictionary [lmap port [get_ports $name] {get_full_name $port}]]
        if {![llength $ports]} {
            error "pins.tcl: no port $name"
        }
        lappend bits {*}$ports
    }
    return $bits
}

# Spreads the bits evenly over one stretch of an edge, turning over the given
# layers so that neighbours on one layer stand several tracks apart.
proc spread_pins {bits edge from to layers} {
    set die [dict get $::meq_geometry die]
    set count [llength $bits]
    if {!$count} {
        return
    }
    set step [expr {($to - $from) / $count}]
    set index 0
    foreach bit $bits {
        set along [expr {$from + ($index + 0.5) * $step}]
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        switch $edge {
            south { set location [list $along [lindex $die 1]] }
            north { set location [list $along [lindex $die 3]] }
            west  { set location [list [lindex $die 0] $along] }
            east  { set location [list [lindex $die 2] $along] }
        }
        place_pin -pin_name $bit -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

set level [dict get $::meq_geometry level]
set pins  [dict get $::meq_geometry pins]

# =============================================================================
# Partition: every signal on the south edge, clock in the middle
# =============================================================================

if {$level eq "meq_cluster"} {
    lassign [dict get $pins south] from to
    set middle [expr {([lindex [dict get $::meq_geometry die] 0] + [lindex [dict get $::meq_geometry die] 2]) / 2}]
    set gap 2.0

    set west_bits [port_bits {scan_in scan_en test_mode rst_n cmt_valid cmt_subband
                              est_valid est_first est_subband est_rho est_data
                              est_complete est_discard est_ready
                              smp_valid smp_word smp_start smp_subband smp_data}]
    set east_bits [port_bits {loc_valid loc_layer loc_data var_valid var_subband
                              var_layer var_data scan_out}]

    spread_pins $west_bits south $from [expr {$middle - $gap}] {M5}
    spread_pins clk        south [expr {$middle - $gap}] [expr {$middle + $gap}] {M5}
    spread_pins $east_bits south [expr {$middle + $gap}] $to {M5}
}

# =============================================================================
# Top: core ports at the strip's ends, register port and scan on the north edge
# =============================================================================

if {$level eq "meq_top"} {
    lassign [dict get $pins west] from to
    set middle [expr {($from + $to) / 2}]
    set west_low  [port_bits {smp_valid smp_sos smp_data rst_n}]
    set west_high [port_bits {est_valid est_first est_subband est_data est_ready}]
    spread_pins $west_low  west $from [expr {$middle - 1.0}] {M4 M6}
    spread_pins clk        west [expr {$middle - 1.0}] [expr {$middle + 1.0}] {M4}
    spread_pins $west_high west [expr {$middle + 1.0}] $to {M4 M6}

    lassign [dict get $pins east] from to
    spread_pins [port_bits {out_valid out_sos out_layer out_data}] east $from $to {M4 M6}

    lassign [dict get $pins north] from to
    set middle [expr {($from + $to) / 2}]
    set north_west [port_bits {reg_req reg_write reg_address reg_write_data rst_reg_n
                               scan_en test_mode scan_in}]
    set north_east [port_bits {reg_ack reg_read_data scan_out}]
    spread_pins $north_west north $from [expr {$middle - 0.2}] {M3 M5 M7}
    spread_pins clk_reg    north [expr {$middle - 0.2}] [expr {$middle + 0.2}] {M5}
    spread_pins $north_east north [expr {$middle + 0.2}] $to {M3 M5 M7}
}

# Every port must have found its place.
set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "pins.tcl: ports without a place: [lrange $unplaced 0 20]"
}

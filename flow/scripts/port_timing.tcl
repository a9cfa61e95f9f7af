# -----------------------------------------------------------------------------
# port_timing.tcl  Port constraints of a level, from its layout or view
# -----------------------------------------------------------------------------

# Both sources are timed alike: no driver and a 10 fF load on each port, the
# input delay and output delay 0 against the clock edge at the clock port, no
# uncertainty. An input's setup figure is then the period less its slack, its
# hold figure the negated hold slack, and an output's figure its arrival.

set source  $::env(MEQ_PORT_SOURCE)
set corner  $::env(MEQ_CORNER)
set figures $::env(MEQ_OUT)
set level   [expr {[info exists ::env(MEQ_LEVEL)] ? $::env(MEQ_LEVEL) : "meq_top"}]

# Port groups of each level
set level_groups {
    meq_top {
        samples    clk     in  {smp_valid smp_sos smp_data*}
        estimates  clk     in  {est_valid est_first est_subband* est_data*}
        ready      clk     out {est_ready}
        output     clk     out {out_valid out_sos out_layer* out_data*}
        register   clk_reg in  {reg_req reg_write reg_address* reg_write_data*}
        register   clk_reg out {reg_ack reg_read_data*}
    }
    meq_cluster {
        samples    clk     in  {smp_valid smp_start smp_word smp_subband* smp_data*}
        estimates  clk     in  {est_valid est_first est_subband* est_rho* est_data* est_complete est_discard}
        commits    clk     in  {cmt_valid cmt_subband*}
        ready      clk     out {est_ready}
        local      clk     out {loc_valid loc_layer* loc_data*}
        variances  clk     out {var_valid var_subband* var_layer* var_data*}
        test       clk     in  {rst_n test_mode scan_en scan_in*}
        test       clk     out {scan_out*}
    }
}
set level_periods {
    meq_top     {clk 714 clk_reg 20000}
    meq_cluster {clk 714}
}
if {![dict exists $level_groups $level]} {
    puts "port_timing: no port groups for level $level"
    exit 2
}
set groups  [dict get $level_groups $level]
set periods [dict get $level_periods $level]

set needed [expr {$source eq "layout" ? {MEQ_ODB MEQ_SPEF} : {MEQ_VIEW MEQ_NETLIST}}]
if {$source eq "view" && [info exists ::env(MEQ_VIEW_GRADE)] && $::env(MEQ_VIEW_GRADE) ne ""} {
    lappend needed MEQ_VIEW_GRADE
}
foreach name $needed {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        puts "port_timing: $name file [expr {[info exists ::env($name)] ? $::env($name) : {}}] is missing"
        exit 2
    }
}

# =============================================================================
# Design
# =============================================================================

if {$source eq "layout"} {
    # The routed level as its views were written from it
    foreach library $::env(MEQ_CORNER_LIBS) {
        read_liberty $library
    }
    read_db $::env(MEQ_ODB)
    set ::meq_abstract 1
    set ::clock_tree_built 1
    read_sdc $::env(MEQ_ROOT)/constraints/${level}_func.sdc
    set_propagated_clock [all_clocks]
    source $::env(PLATFORM_DIR)/setRC.tcl
    read_spef $::env(MEQ_SPEF)
    set_clock_latency -source 0 [all_clocks]
    # The view keeps the scan outputs' arcs, which these constraints take
    # out as false paths in this mode, so the layout is timed without them.
    set scan_outputs [get_ports -quiet scan_out*]
    if {[llength $scan_outputs]} {
        unset_path_exceptions -to $scan_outputs
    }
} elseif {$source eq "view"} {
    # The view alone, in a wrapper with the level's ports
    read_liberty $::env(MEQ_VIEW)
    set in [open $::env(MEQ_NETLIST)]
    set text [read $in]
    close $in
    set start [string first "module $level " $text]
    set end [string first "endmodule" $text $start]
    if {$start < 0 || $end < 0} {
        puts "port_timing: no module $level in $::env(MEQ_NETLIST)"
        exit 2
    }
    set body [string range $text $start $end]
    set declarations {}
    set connections {}
    foreach {line direction range name} [regexp -all -inline -line {^\s*(input|output)\s+(\[\d+:\d+\]\s*)?(\w+)\s*;} $body] {
        lappend declarations "  $direction $range$name;"
        lappend connections ".$name\($name\)"
    }
    if {![llength $connections]} {
        puts "port_timing: no port declarations in $::env(MEQ_NETLIST)"
        exit 2
    }
    set wrapper [file rootname $figures].v
    set out [open $wrapper w]
    puts $out "module ${level}_view ([join [lmap c $connections {regsub {^\.(\w+).*} $c {\1}}] {, }]);"
    puts $out [join $declarations \n]
    puts $out "  $level u_view ([join $connections {, }]);"
    puts $out "endmodule"
    close $out
    read_verilog $wrapper
    link_design ${level}_view
    dict for {name period} $periods {
        create_clock -name $name -period $period [get_ports $name]
    }
    set_propagated_clock [all_clocks]
    set_load 10 [all_outputs]
    # The view's clock-to-output arcs carry no derates, while its setup and
    # hold arcs do; the grade's cell derates are applied here as the chip must
    # apply them, and they leave the check arcs alone.
    if {[info exists ::env(MEQ_VIEW_GRADE)] && $::env(MEQ_VIEW_GRADE) ne ""} {
        source $::env(MEQ_VIEW_GRADE)
    }
} else {
    puts "port_timing: MEQ_PORT_SOURCE is layout or view, not $source"
    exit 2
}

set_clock_uncertainty 0 [all_clocks]

# =============================================================================
# Figures of each port
# =============================================================================

foreach {group clock direction patterns} $groups {
    set ports [get_ports $patterns]
    if {$direction eq "in"} {
        set_input_delay 0 -clock $clock $ports
    } else {
        set_output_delay 0 -clock $clock $ports
    }
}

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}

# One path figure for a port: setup, hold or the late or early arrival.
# An output's figure is its clock to output, so a path from another port (the
# reset's gate on est_ready and out_valid, which its bound puts in a group of
# its own ahead of the clock's) is left out.
proc figure {port direction side period} {
    if {$direction eq "in"} {
        set paths [find_timing_paths -from $port -path_delay $side -group_path_count 1]
    } else {
        set paths {}
        foreach path [find_timing_paths -to $port -path_delay $side -group_path_count 1] {
            set start [get_full_name [$path startpoint]]
            if {![llength [get_ports -quiet $start]] || $start in $::clock_ports} {
                lappend paths $path
            }
        }
    }
    if {![llength $paths]} {
        return "-"
    }
    set path [lindex $paths 0]
    if {$direction eq "out"} {
        return [format %.1f [sta::time_sta_ui [$path data_arrival_time]]]
    }
    set slack [sta::time_sta_ui [$path slack]]
    return [format %.1f [expr {$side eq "max" ? $period - $slack : -$slack}]]
}

set out [open $figures w]
puts $out "# group direction clock port late early ($level $source, $corner; inputs: setup and hold constraint, outputs: clock to output)"
set count 0
foreach {group clock direction patterns} $groups {
    set period [dict get $periods $clock]
    foreach port [lsort -dictionary [lmap p [get_ports $patterns] {get_full_name $p}]] {
        set late  [figure $port $direction max $period]
        set early [figure $port $direction min $period]
        puts $out [format "%-10s %-3s %-8s %-20s %8s %8s" $group $direction $clock $port $late $early]
        incr count
    }
}
close $out
puts "port_timing: $count ports of the $level $source at $corner written to $figures"

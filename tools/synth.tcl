# -----------------------------------------------------------------------------
# synth.tcl  Synthesis of one level for the layout flow
# -----------------------------------------------------------------------------

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "synth.tcl: $name is not set"
    }
    return $::env($name)
}

set top        [setting MEQ_TOP]
set out_dir    [setting MEQ_SYNTH_DIR]
set sdc        [setting MEQ_SDC]
set libraries  [setting MEQ_LIBERTY]
set lefs       [setting MEQ_LEFS]
set sources    [setting MEQ_RTL]
set dont_use   [setting MEQ_DONT_USE]
set threads    [setting MEQ_THREADS]
set blackboxes [expr {[info exists ::env(MEQ_BLACKBOXES)] ? $::env(MEQ_BLACKBOXES) : ""}]

file mkdir $out_dir
set_thread_count $threads

# =============================================================================
# Libraries
# =============================================================================

# LVT comes first and sets the units; macros come last.
foreach library $libraries {
    read_liberty $library
}
read_lef {*}$lefs
set_dont_use $dont_use
if {[info exists ::env(MEQ_LEAK_PRICE)] && $::env(MEQ_LEAK_PRICE) ne ""} {
    set_layout_estimate -figures [list leak_price $::env(MEQ_LEAK_PRICE)]
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

# =============================================================================
# Design
# =============================================================================

# Registers pair one to one with the RTL, for the checks after layout.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set rtl_options [list -top $top]
foreach module $blackboxes {
    lappend rtl_options -blackbox $module
}
read_rtl {*}$rtl_options {*}$sources

# =============================================================================
# Constraints and synthesis
# =============================================================================

read_sdc -read_dir /opt/signoff $sdc
synthesize

# =============================================================================
# Results
# =============================================================================

report_results                > [file join $out_dir results.txt]
report_cell_usage             > [file join $out_dir cells.txt]
report_checks -path_count 20  > [file join $out_dir paths.txt]
write_netlist                   [file join $out_dir $top.v]

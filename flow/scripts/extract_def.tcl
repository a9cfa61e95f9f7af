# -----------------------------------------------------------------------------
# extract_def.tcl  Routed DEF extracted with the kit's rules
# -----------------------------------------------------------------------------

foreach path [concat $::env(MEQ_LEFS) [list $::env(MEQ_DEF) $::env(MEQ_RC) $::env(MEQ_RULES)]] {
    if {![file readable $path]} {
        puts "extract_def: $path is missing"
        exit 2
    }
}

foreach lef $::env(MEQ_LEFS) {
    read_lef $lef
}
read_def $::env(MEQ_DEF)

# =============================================================================
# Cut resistance
# =============================================================================

# The technology LEF gives the cuts no resistance; the platform's estimate
# settings give one for each, in kilohms.
set file [open $::env(MEQ_RC)]
set cuts 0
foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name resistance]} {
        [[ord::get_db_tech] findLayer $name] setResistance [expr {$resistance * 1000.0}]
        incr cuts
    }
}
close $file
if {!$cuts} {
    puts "extract_def: no cut resistance in $::env(MEQ_RC)"
    exit 2
}

# =============================================================================
# Extraction
# =============================================================================

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(MEQ_RULES)
write_spef $::env(MEQ_SPEF)
puts "extract_def: $cuts cut layers, [llength [[ord::get_db_block] getNets]] nets, $::env(MEQ_SPEF)"

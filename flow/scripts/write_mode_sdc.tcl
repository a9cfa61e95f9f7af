# -----------------------------------------------------------------------------
# write_mode_sdc.tcl  One mode's constraints of a routed level, resolved
# -----------------------------------------------------------------------------

set level $::env(MEQ_LEVEL)
set mode  $::env(MEQ_MODE)
set sdc   $::env(MEQ_ROOT)/constraints/${level}_${mode}.sdc

foreach path [list $::env(MEQ_ODB) $::env(MEQ_SPEF) $sdc] {
    if {![file readable $path]} {
        puts "write_mode_sdc: $path is missing"
        exit 2
    }
}

foreach library $::env(MEQ_CORNER_LIBS) {
    read_liberty $library
}
read_db $::env(MEQ_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# Parasitics go ahead of the constraints, as at sign-off, so that the port
# budgets count from the register that sign-off picks on the routed wires.
read_spef $::env(MEQ_SPEF)
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

write_sdc -digits 3 $::env(MEQ_OUT)
puts "write_mode_sdc: $level $mode written to $::env(MEQ_OUT)"

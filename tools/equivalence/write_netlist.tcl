# -----------------------------------------------------------------------------
# write_netlist.tcl  Netlist of a saved stage for equivalence
# -----------------------------------------------------------------------------

read_db $::env(MEQ_ODB)

# Taps, fill and decaps have no logic and no timing view, so they are left out.
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
            lappend physical [$master getName]
        }
    }
}

write_verilog -remove_cells $physical $::env(MEQ_NETLIST)

# -----------------------------------------------------------------------------
# eco_final.tcl  ECO final stage: database, DEF, netlist and parasitics
# -----------------------------------------------------------------------------

read_db $::env(MEQ_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# Every added cell gets its supply pins. The route stage's DEF round trip
# drops the grid's connection rules, so they are given again as the top's
# grid script gives them.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unconnected
        }
    }
}
if {$unconnected > 0} {
    error "eco_final.tcl: $unconnected supply pins on no net"
}

set physical_only {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP_PRE ENDCAP_POST} \
                || [string match "DECAP*" [$master getName]] || [string match "FILLER*" [$master getName]]} {
            lappend physical_only [$master getName]
        }
    }
}

write_db $::env(MEQ_ODB_OUT)
write_def $::env(MEQ_DEF)
write_verilog $::env(MEQ_NETLIST) -remove_cells $physical_only

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(MEQ_SPEF)

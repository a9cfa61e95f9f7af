# -----------------------------------------------------------------------------
# pdn.tcl  Top power grid, M1 to M9
# -----------------------------------------------------------------------------

# =============================================================================
# Supplies
# =============================================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# =============================================================================
# Standard cells and mesh: rails, M5/M6 straps, M7 straps, M8/M9 mesh
# =============================================================================

# pdngen's default vias between M6 and M7 stand too close for the deck, and
# M8 to M9 likewise, so both connections get a cut pitch. M8 and M9 carry
# power alone: each rail has a strap of 2.0 um, the widest the rules allow,
# every 10 um, with 3.0 um between the rails where they ask 1.0 um.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0   -spacing 3.0   -pitch 10.0 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 2.0   -spacing 3.0   -pitch 10.0 -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# =============================================================================
# Partitions: M7 straps down to their M6 supply pins
# =============================================================================

# The strip's M5 and M6 straps and rails stop 1.5 um short of the partitions'
# south and north edges, where their pins are. Straps up to the edge stood
# under the pins and left the router only jogs inside the abstract.
define_pdn_grid -name partition -voltage_domains CORE -macro -cells meq_cluster -halo {0 1.5 0 1.5}
add_pdn_stripe -grid partition -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid partition -layers {M7 M8}

# =============================================================================
# Weight macros: M5 straps across their M4 pins
# =============================================================================

define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x128 -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.300
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

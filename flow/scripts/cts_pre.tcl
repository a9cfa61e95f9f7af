# -----------------------------------------------------------------------------
# cts_pre.tcl  Clock tree layers of the level's trunk
# -----------------------------------------------------------------------------

# Trunks are priced and routed on the grade's layers (M5-M6 in the partition,
# M6-M7 at the top); the platform's clock estimate of 51 ohm/um is for M2.
lassign $::env(MEQ_TRUNK_LAYERS) trunk_low trunk_high
set_wire_rc -clock -layers [list $trunk_low $trunk_high]
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$trunk_high

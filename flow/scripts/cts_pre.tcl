# -----------------------------------------------------------------------------
# cts_pre.tcl  Trunk layers, SRAM and partition clock pins off the tree
# -----------------------------------------------------------------------------

source $::env(MEQ_SCRIPTS)/clock.tcl

# =============================================================================
# Trunk layers
# =============================================================================

# Trunks are priced and routed on the grade's layers (M5-M6 in the partition,
# M6-M7 at the top); the platform's clock estimate of 51 ohm/um is for M2.
lassign $::env(MEQ_TRUNK_LAYERS) trunk_low trunk_high
set_wire_rc -clock -layers [list $trunk_low $trunk_high]
set_routing_layers -clock $trunk_low-$trunk_high

# =============================================================================
# SRAM clock pins
# =============================================================================

# The tree builder gives SRAMs a macro tree of their own, clocked well ahead of
# the registers, so their clock pins are taken off here and hung on the
# register tree once it is built.
sram_clocks_disconnect

# =============================================================================
# Partition clock pins
# =============================================================================

# At the top the partitions get a feed of their own after the tree, so the
# tree balances the top's registers alone.
if {[info exists ::env(MEQ_PARTITION_CLOCK)]} {
    partition_clocks_disconnect $::env(MEQ_PARTITION_CLOCK)
}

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
# Clock slew aim
# =============================================================================

# The tree aims its nets at the clock transition limit on estimated wires,
# and routed nets that the estimate had put just under the 40 ps read up to
# 42 ps in sign-off's extraction, so the tree is aimed lower. The constraints
# are read again after the tree, with the grade's limit.
set_max_transition $::env(MEQ_CLOCK_SLEW_AIM) -clock_path [all_clocks]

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

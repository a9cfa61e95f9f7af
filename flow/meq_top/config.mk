# -----------------------------------------------------------------------------
# config.mk  Layout settings of the top
# -----------------------------------------------------------------------------

export DESIGN_NAME     = meq_top
export DESIGN_NICKNAME = meq_top

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# The partition is placed from its abstract, one Liberty view per corner.
export MEQ_CLUSTER_VIEWS = $(MEQ_LEVELS)/meq_cluster/abstract
export ADDITIONAL_LEFS   = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(MEQ_CLUSTER_VIEWS)/meq_cluster.lef
export ADDITIONAL_LIBS   = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(MEQ_CLUSTER_VIEWS)/meq_cluster_slow.lib
export SLOW_LIB_FILES    = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(MEQ_CLUSTER_VIEWS)/meq_cluster_slow.lib
export FAST_LIB_FILES    = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(MEQ_CLUSTER_VIEWS)/meq_cluster_fast.lib

# The stream-out leaves the partition's cell empty. Its own GDS goes in after,
# by flow/scripts/merge_gds.py, since a stream-out merge joins cells of equal
# names, and the top's grid vias share names with the partition's.
export GDS_ALLOW_EMPTY    = (meq_cluster|fakeram.*)

# Routing stops at M7; M8 and M9 carry power only.
export MAX_ROUTING_LAYER = M7
export PLACE_DENSITY     = 0.55

# out_valid leaves through a gate on rst_n placed far from its pin, so the
# top's own hook after the placed resize gives it a line of repeaters.
# The same hook puts SLVT scan flops behind the sample inputs, whose window
# between setup at SS and hold at FF is the narrowest.
export POST_RESIZE_TCL      = $(MEQ_TOP_SCRIPTS)/resize_post.tcl
export MEQ_LINE_OUTPUTS     = out_valid
export MEQ_SLVT_PIN_INPUTS  = smp_valid smp_sos smp_data*

# Partitions' clock pins on a feed of their own, ahead of the register tree,
# built by the top's own hook after the tree (flow/meq_top/cts_post.tcl). The
# feed's junction keeps 6 um from the weight macros, beyond their halo. The
# register delay ends on the trim buffer that lands nearest the lead of the
# partitions' latest registers over the top's mean, which sets the skew across
# the hierarchy (Section 8 of the specification).
export MEQ_TOP_SCRIPTS     = $(MEQ_ROOT)/flow/meq_top
export POST_CTS_TCL        = $(MEQ_TOP_SCRIPTS)/cts_post.tcl
export MEQ_PARTITION_CLOCK = clk
export MEQ_PARTITION_VIEWS = slow $(MEQ_CLUSTER_VIEWS)/meq_cluster_slow.lib fast $(MEQ_CLUSTER_VIEWS)/meq_cluster_fast.lib
export MEQ_FEED_CLEARANCE  = 6
export MEQ_DELAY_TRIMS     = BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_SL \
                             BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_R BUFx3_ASAP7_75t_SL \
                             BUFx4_ASAP7_75t_R BUFx4_ASAP7_75t_SL
MEQ_PARTITION_CLOCK_LEAD ?= 107
export MEQ_PARTITION_CLOCK_LEAD

# The top's tree is aimed at the grade's clock limit itself. Aimed at 34 ps
# like the partition's, it took 136 more buffers and 10 ps more latency, of
# which the derates took a share from each side of the sample inputs' window.
export MEQ_CLOCK_SLEW_AIM = 40

# Registers on the top's ports within 30 ps of their mean arrival
export CTS_ARGS          = -max_skew 30 -buf_list {$(MEQ_CLOCK_BUFFERS)} -root_buf BUFx16f_ASAP7_75t_L

# The register clock's tree runs from its pin on the north edge to the
# register block with its first cells 66 to 95 um apart, and sign-off's
# extraction read up to 52 ps on those nets against the 40 ps clock limit.
# The top's hook after the tree puts a repeater halfway on each of them.
export MEQ_SPAN_CLOCK     = clk_reg
export MEQ_SPAN_LIMIT     = 50

export MEQ_SCAN_CHAINS = {clk 64 5} {clk_reg 69 1}

# The sample inputs leave hold repair a window of 15 ps or more at SS setup
# against FF hold; a margin of 10 ps took buffers that setup then took back.
export HOLD_SLACK_MARGIN = 4

# The routed repair reads the constraints again after the extracted wires,
# as sign-off does, and keeps 4 ps of setup, since sign-off chooses the port
# budgets' register one corner at a time and the repair for both at once.
export PRE_DETAIL_ROUTE_TCL       = $(MEQ_SCRIPTS)/route_budgets.tcl
export MEQ_ECO_FINAL_SETUP_MARGIN = 4

# The top's own hook after detailed routing adds flop flavour steps and a
# last round of buffer flavour steps, which keeps 3 ps of setup, to the
# common hold repair.
export POST_DETAIL_ROUTE_TCL      = $(MEQ_TOP_SCRIPTS)/route_eco.tcl
export MEQ_ECO_LAST_SETUP_MARGIN  = 3

# -----------------------------------------------------------------------------
# config.mk  Layout settings of the partition
# -----------------------------------------------------------------------------

export DESIGN_NAME     = meq_cluster
export DESIGN_NICKNAME = meq_cluster

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export ADDITIONAL_LEFS = $(MEQ_MACRO_LEFS)
export ADDITIONAL_LIBS = $(MEQ_MACRO_LIBS)
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(MEQ_MACRO_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(MEQ_MACRO_LIBS)

export MAX_ROUTING_LAYER = M6
export PLACE_DENSITY     = 0.70

# The partition's tree sets the top's latency, of which the derates take about
# 0.13 from each side of the top's sample input window, so it is built of the
# faster SLVT buffers.
export MEQ_CLOCK_BUFFERS = BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL \
                           BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL

# Skew within the partition: 60 ps
export CTS_ARGS          = -max_skew 60 -buf_list {$(MEQ_CLOCK_BUFFERS)} -root_buf BUFx16f_ASAP7_75t_SL

export MEQ_SCAN_CHAINS = {clk 0 16}

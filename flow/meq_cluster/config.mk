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

# Skew within the partition: 60 ps
export CTS_ARGS          = -max_skew 60 -buf_list {$(MEQ_CLOCK_BUFFERS)} -root_buf BUFx16f_ASAP7_75t_L

export MEQ_SCAN_CHAINS = {clk 0 16}

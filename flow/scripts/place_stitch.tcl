# -----------------------------------------------------------------------------
# place_stitch.tcl  First placement, then scan chains by location
# -----------------------------------------------------------------------------

source $::env(MEQ_SCRIPTS)/scan.tcl

# A coarse placement is enough to order the chains; the real one follows.
global_placement -skip_io -density $::env(PLACE_DENSITY) -overflow 0.3
scan_stitch $::env(MEQ_SCAN_CHAINS)

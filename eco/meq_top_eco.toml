# ------------------------------------------------------------------------------
# meq_top_eco.toml  Sign-off configuration of the top with the release 1.1 ECO
# ------------------------------------------------------------------------------

include = ["signoff/meq_top.limits.toml", "signoff/meq_top.bumps.toml"]
name    = "meq_top_eco"
design  = "build/eco/source/design.json"
patience = 3

[files]
synth = "build/meq_top_eco/synth/meq_top.v"
def   = "build/meq_top_eco/final/meq_top.def"
gds   = "build/meq_top_eco/final/meq_top.gds"

# ==============================================================================
# Frozen release layout
# ==============================================================================

[frozen]
start  = "build/meq_top/final/meq_top.def"
keep   = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
except = [
    # Added flops, on leaves of the top's own register tree
    "u_config_sync.config_fusion[0]$_DFFE_PP_", "u_config_sync.config_fusion[1]$_DFFE_PP_",
    "u_config_sync.config_fusion[2]$_DFFE_PP_", "u_config_sync.config_fusion[3]$_DFFE_PP_",
    "u_config_sync.hold_fusion[0]$_DFFE_PP_", "u_config_sync.hold_fusion[1]$_DFFE_PP_",
    "u_config_sync.hold_fusion[2]$_DFFE_PP_", "u_config_sync.hold_fusion[3]$_DFFE_PP_",
    "u_normalizer.engine_enable[0]$_DFFE_PP_", "u_normalizer.engine_enable[1]$_DFFE_PP_",
    "u_normalizer.engine_enable[2]$_DFFE_PP_", "u_normalizer.engine_enable[3]$_DFFE_PP_",
    "u_register_port.config_fusion[0]$_DFFE_PP_", "u_register_port.config_fusion[1]$_DFFE_PP_",
    "u_register_port.config_fusion[2]$_DFFE_PP_", "u_register_port.config_fusion[3]$_DFFE_PP_",
    # Dead gates of the old cones, swept from the changed registers' data pins
    "_39290_", "_39293_", "_39294_", "_39295_", "_39299_", "_39300_",
    "_39301_", "_39302_", "_39305_", "_39306_", "_39307_", "_39311_",
    "_39312_", "_57962_", "_57963_", "_57971_", "_57979_", "_57987_",
    "_57995_", "_58003_", "_58011_", "_58019_", "_58027_", "_58035_",
    "_58043_", "_58050_", "_58056_", "_58061_", "_58062_", "_58063_",
    "_58064_", "_58065_", "_58066_", "_58067_", "_58068_", "_58069_",
    "_58070_", "_58071_", "_58072_", "_58073_", "_58074_", "_58075_",
    "_58076_", "_64085_", "rebuffer20876", "rebuffer21016",
]
reason = "the 16 flops of FUSION, its held and core copies and the engine's enable are added as sinks of the top's own register tree; the listed gates fed only the changed registers' old data pins and are removed (eco/scripts/eco_netlist.tcl lists them in removed_cells.txt). No start cell is moved or resized. Fill and decap cells taken out around the new cells and put back are not counted by the placement item and are listed in the ECO's run record"

# ==============================================================================
# Power: the sustained workload with partition 2 out of the fusion
# ==============================================================================

# Each partition counts with the power of its own release sign-off, whose
# layout the ECO reuses unchanged (run 022), so that the top's figure does
# not hang on a partition run in the same build folder.
[power]
workload = "test=workload_disabled"
macro_mw.meq_cluster = 161.8

# ==============================================================================
# Modes
# ==============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/meq_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/meq_top_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/meq_top_capture.sdc"]

# ==============================================================================
# Ports beyond the specification's budgets
# ==============================================================================

[[timing.port]]
name    = "*"
modes   = ["func"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name       = "*"
modes      = ["shift", "capture"]
input_pct  = [0, 50]
output_pct = [0, 50]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 10

# ==============================================================================
# Macros
# ==============================================================================

[[macro]]
name  = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

# ==============================================================================
# Scan
# ==============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"

# ==============================================================================
# Partition
# ==============================================================================

[[macro]]
name = "meq_cluster"
lef  = "build/meq_cluster/abstract/meq_cluster.lef"
gds  = "build/meq_cluster/results/asap7/meq_cluster/base/6_1_merged.gds"
lib  = { slow = "build/meq_cluster/abstract/meq_cluster_slow.lib", fast = "build/meq_cluster/abstract/meq_cluster_fast.lib", typical = "build/meq_cluster/abstract/meq_cluster_typical.lib" }

# ==============================================================================
# Crossings
# ==============================================================================

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_reset_sync.stage_first", "u_reset_sync.stage_second"]
modes  = ["func"]
reason = "the core's reset input, asserted asynchronously and released through its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_reg_n"]
to     = ["u_register_port.u_reset_sync.stage_first", "u_register_port.u_reset_sync.stage_second"]
modes  = ["func"]
reason = "the register domain's reset input, asserted asynchronously and released through its two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_config_sync.send_request", "u_config_sync.send_ack", "u_config_sync.read_request",
          "u_config_sync.read_ack", "u_config_sync.config_valid", "u_config_sync.core_active"]
reason = "levels of the four-phase configuration and counter handshakes, and the core's state, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_config_sync.hold_rho", "u_config_sync.hold_rb0", "u_config_sync.hold_rb1",
          "u_config_sync.hold_fusion"]
to     = ["u_config_sync.config_rho", "u_config_sync.config_rb0", "u_config_sync.config_rb1",
          "u_config_sync.config_fusion"]
reason = "the configuration bundle is held while send_request is high and taken once the synchronized request arrives"

[[crossing]]
scheme = "qualified"
from   = ["u_config_sync.read_select"]
to     = ["u_config_sync.read_hold"]
reason = "the counter select is held while read_request is high and used once the synchronized request arrives"

[[crossing]]
scheme = "qualified"
from   = ["u_config_sync.read_hold"]
to     = ["u_config_sync.counter_value"]
reason = "the counter value is held while read_ack is high and taken once the synchronized acknowledge arrives"

[[crossing]]
scheme = "other"
from   = ["u_register_port.reg_read_data[31]"]
to     = ["scan_out[69]"]
modes  = ["func"]
reason = "scan_out[69] follows the last flop of the register domain's scan chain and carries no functional data while scan_en is 0"

# ==============================================================================
# Structure
# ==============================================================================

[[allow]]
what   = "unread_input"
names  = ["reg_write_data[25]", "reg_write_data[26]", "reg_write_data[27]", "reg_write_data[28]",
          "reg_write_data[29]", "reg_write_data[30]", "reg_write_data[31]"]
reason = "no register field lies above bit 24 (CARRIER's RB1 ends there), so these write data bits are never stored"

# ==============================================================================
# Size of the ECO
# ==============================================================================

# The change's plan bounds the patch at about 16 flops and a few hundred
# gates; no start cell moves.
[[goal]]
figure = "cells_added"
max = 400

[[goal]]
figure = "cells_removed"
max = 400

[[goal]]
figure = "cells_resized"
max = 40

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 600

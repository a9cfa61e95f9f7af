# ------------------------------------------------------------------------------
# meq_top.toml  Sign-off configuration of the top level
# ------------------------------------------------------------------------------

include = ["signoff/meq_top.limits.toml", "signoff/meq_top.bumps.toml"]
design  = "design.json"
patience = 3

[files]
synth = "build/meq_top/synth/meq_top.v"
def   = "build/meq_top/final/meq_top.def"
gds   = "build/meq_top/results/asap7/meq_top/base/6_1_merged.gds"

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

# ------------------------------------------------------------------------------
# meq_cluster.toml  Sign-off configuration of the partition
# ------------------------------------------------------------------------------

include = "signoff/meq_cluster.limits.toml"
design  = "designs/meq_cluster.json"
patience = 3

[files]
synth = "build/meq_cluster/synth/meq_cluster.v"
def   = "build/meq_cluster/final/meq_cluster.def"
gds   = "build/meq_cluster/results/asap7/meq_cluster/base/6_1_merged.gds"

# ==============================================================================
# Modes
# ==============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/meq_cluster_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/meq_cluster_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/meq_cluster_capture.sdc"]

# ==============================================================================
# Port budgets of the partition (derived in its functional constraints)
# ==============================================================================

[[timing.port]]
name       = "*"
modes      = ["func"]
input_pct  = [0, 35]
output_pct = [0, 35]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 10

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
# Crossings
# ==============================================================================

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_reset_sync.stage_first", "u_reset_sync.stage_second"]
modes  = ["func"]
reason = "the partition's reset input, asserted asynchronously and released through its two-flop synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift", "capture"]
reason = "in the test modes the reset comes from the pin through the synchronizer's bypass, so that scan tests control it"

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

# ----------------------------------------------------------------------------
# xae_slice.toml  Sign-off configuration of the partition
# ----------------------------------------------------------------------------

include = "signoff/xae_slice.limits.toml"
design  = "designs/xae_slice.json"
patience = 3

[files]
synth = "build/xae_slice/results/asap7/xae_slice/base/1_2_yosys.v"
odb   = "build/xae_slice/results/asap7/xae_slice/base/6_final.odb"
gds   = "build/xae_slice/results/asap7/xae_slice/base/6_final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/xae_slice_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/xae_slice_shift.sdc"]

# ============================================================================
# Port budgets
# ============================================================================

# Scan ends keep a budget in func because the scan flops check their scan
# inputs whatever scan_en holds
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

# Neighbour partitions and the top's edge registers, in both modes
[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.27]
output_ns = [0.0, 1.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

# ============================================================================
# Bench of the partition alone
# ============================================================================

# Broadcast, credit and row chain at the partition's own ports, which the
# top-level bench reaches only as the neighbours drive them
[[extra_bench]]
top      = "xae_slice_tb"
files    = ["tb/xae_slice_tb.sv"]
plusargs = ["+seed=1", "+seed=2 +stalls=1", "+seed=3 +stalls=1"]

# ============================================================================
# Memories and scan
# ============================================================================

[[macro]]
name  = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram7_64x28"
model = ["sim/fakeram7_64x28.sv"]

# Read by the top-level bench that tests the partition where it stands
[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after floorplan and stitched after global placement"

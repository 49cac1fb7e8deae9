# ----------------------------------------------------------------------------
# xae_top.toml  Sign-off configuration of the top level
# ----------------------------------------------------------------------------

include = "signoff/xae_top.limits.toml"
design  = "design.json"
patience = 6

[files]
synth = "build/xae_top/results/asap7/xae_top/base/1_2_yosys.v"
odb   = "build/xae_top/results/asap7/xae_top/base/6_final.odb"
gds   = "build/xae_top/results/asap7/xae_top/base/6_final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/xae_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/xae_top_shift.sdc"]

# ============================================================================
# Port budgets
# ============================================================================

# Clock, reset and test pins: only their drivers are stated by the limits
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

# Functional ports keep their budgets in shift mode
[[timing.port]]
name      = "s_axis_tok_*"
modes     = ["shift"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "s_axis_qry_*"
modes     = ["shift"]
input_ns  = [0.0, 0.44]
output_ns = [0.0, 0.44]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "m_axis_out_*"
modes     = ["shift"]
input_ns  = [0.0, 0.56]
output_ns = [0.0, 0.56]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "apb_*"
modes     = ["shift"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "*"
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

# ============================================================================
# Memories, partitions and scan
# ============================================================================

[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram7_64x28"
model = ["sim/fakeram7_64x28.sv"]

[[macro]]
name = "xae_slice"
lef  = "build/xae_slice/views/xae_slice.lef"
gds  = "build/xae_slice/results/asap7/xae_slice/base/6_final.gds"
lib  = { slow = "build/xae_slice/views/xae_slice_slow.lib", fast = "build/xae_slice/views/xae_slice_fast.lib", typical = "build/xae_slice/views/xae_slice_typical.lib" }

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after floorplan and stitched after global placement"

# ============================================================================
# Crossings
# ============================================================================

[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func"]
reason = "outside reset pins, each synchronized in assertion and release"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.request", "u_apb.u_core.ack", "u_reset_ctrl.core_reset_flag"]
reason = "four-phase APB handshake and the core reset state seen in pclk"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.request_addr", "u_apb.request_write", "u_apb.request_wdata"]
reason = "loaded at the start of a transfer while no request is open, never in the APB reset, and held until the next transfer, so stable while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.u_core.ack_rdata", "u_apb.u_core.ack_error"]
reason = "loaded only when a request executes or its memory read returns, never in either reset, and held from the acknowledge until the next request executes, so stable while the pclk side samples them on the synchronized acknowledge"

# ============================================================================
# Unread inputs
# ============================================================================

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]", "s_axis_tok_tuser[26]", "s_axis_tok_tuser[27]",
          "s_axis_tok_tuser[28]", "s_axis_tok_tuser[29]", "s_axis_tok_tuser[30]", "s_axis_tok_tuser[31]"]
reason = "registers are word-aligned, so the byte-address bits 1:0 are not decoded; TUSER bits 31:26 are reserved and ignored"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_reset_ctrl.u_sync_core.sync_stage1"]
modes  = ["shift"]
reason = "the same two-stage synchronizer as in func mode, which test mode does not bypass"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
to     = ["u_reset_ctrl.u_sync_apb.sync_stage1", "u_reset_ctrl.u_sync_apb_core.sync_stage1"]
modes  = ["shift"]
reason = "the same two-stage synchronizers as in func mode, which test mode does not bypass"

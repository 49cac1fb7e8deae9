# xae_top: position encoder, APB, stream ports and eight xae_slice partitions
kind = "block"
kit  = "asap7"

# Planned size of the top's own logic 16,000 cells; this ceiling is twice that
cells = 32000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 1.0

# Core clock, 800 MHz
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.25
uncertainty_ns = [0.008, 0.038]

# APB clock, 100 MHz, asynchronous to clk
[[timing.clock]]
name           = "pclk"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.038]

# Scan shift, 100 MHz on both clock ports
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.038]

# Tokens from the upstream neighbour
[[timing.port]]
name      = "s_axis_tok_*"
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

# Queries from the upstream neighbour
[[timing.port]]
name      = "s_axis_qry_*"
modes     = ["func"]
input_ns  = [0.0, 0.44]
output_ns = [0.0, 0.44]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

# Output rows to the east
[[timing.port]]
name      = "m_axis_out_*"
modes     = ["func"]
input_ns  = [0.0, 0.56]
output_ns = [0.0, 0.56]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

# APB
[[timing.port]]
name      = "apb_*"
modes     = ["func"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

# Scan ports during shift
[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

# Sustained tile rate of the workload run: eight lanes in each partition,
# one score every four cycles, as the sizing of the specification sets it
[[goal]]
figure = "bench_tile_cycles"
max    = 8192

# Outline: the die that 54% utilization in the partitions gives, with the
# channels and strips of the specification's floorplan (eight-lane design,
# 708.48 x 302.08 um at 55.4%; 54% gives about 716 x 306 um)
[[goal]]
figure = "die_area_um2"
max    = 219000

# Outline: a rectangle of about 2.4:1, long axis west-east
[[goal]]
figure = "die_aspect"
value  = "die_width_um / die_height_um"
min    = 2.3
max    = 2.5

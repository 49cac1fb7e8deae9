# xae_slice: one of the eight identical query partitions
kind = "block"
kit  = "asap7"

# Planned size 27,000 cells; this ceiling is twice that
cells = 54000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram7_64x256 = 3.0
macro_mw.fakeram7_64x28  = 1.0

# Core clock, 800 MHz
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.25
uncertainty_ns = [0.008, 0.038]

# Scan shift, 100 MHz
[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.038]

# Outline: 54% utilization on the final layout (eight-lane design, 149.04 x
# 142.752 um at 55.4%; 54% gives about 151.0 x 144.6 um)
[[goal]]
figure = "die_area_um2"
max    = 21830

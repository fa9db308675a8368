kind = "block"
kit = "asap7"
cells = 96000                      # ceiling, twice the planned 48,000 placed cells

[limits]
ir_drop_pct = 2.0                  # static drop per rail

[routing]
top_layer = "M7"                   # M8 and M9 carry the SoC grid

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "ring_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.150]

# PORTS IN FUNCTIONAL MODE
[[timing.port]]
name = "layer_*"
modes = ["func"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]

[[timing.port]]
name = "guide_*"
modes = ["func"]
input_ns = [0.0, 0.364]
output_ns = [0.0, 0.364]

[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# PORTS IN SCAN SHIFT
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# DRIVE AND LOAD
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# THROUGHPUT
[[goal]]
figure = "bench_tile_cycles"       # FIGURE tile_cycles from the workload run
max = 32768

# OUTLINE
# The compact derivative's outline goal, at most 80% of release 1.0's die of 23,588.3 um2. A metal-only change
# keeps that die.
[[goal]]
figure = "die_area_um2"
max = 18870

# POWER
# The bench's whole workload run in functional mode at TT, with the requirements' SRAM figures added to each macro
# as in release 1.1, so that the figure compares with release 1.1's 58.94 mW.
[power]
mode = "func"
macro_mw.fakeram7_64x256 = 3.0
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeram7_128x64 = 1.2
macro_mw.fakeram7_256x32 = 1.2

[[goal]]
figure = "power_mw"
max = 47.0

# The standard cells' part of the same figure, since the macros' part rests on the SRAM model: release 2.1's
# 12.03 mW with 5% for the new placement.
[[goal]]
figure = "std_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 12.6

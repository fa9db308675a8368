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

# The tile period while the idle weight bank is loaded over the ring and the banks are switched between tiles.
[[goal]]
figure = "bench_switch_tile_cycles"   # FIGURE switch_tile_cycles from the bank-switch workload run
max = 32768

# OUTLINE
# The outline of release 1.0, so that the derivative takes the same place in the SoC floorplan: die 176.85 x 133.38 um.
[[goal]]
figure = "die_area_um2"
min = 23580
max = 23600

# POWER
# The bench's whole workload run in functional mode at TT, with the requirements' SRAM figures added to each macro.
# The weight memory's 7.8 mW is an estimate, scaled from the 64x256's 3.0 mW by the cost of rows between the
# 128x64's and the 256x64's figures.
[power]
mode = "func"
macro_mw.fakeram7_256x256 = 7.8
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeram7_128x64 = 1.2
macro_mw.fakeram7_256x32 = 1.2

[[goal]]
figure = "power_mw"
max = 47.0

# The standard cells' part of the same figure, since the macros' part rests on the SRAM model: release 2.1's
# 12.03 mW with 5% for the new placement and the second parameter set, which is clock-gated.
[[goal]]
figure = "std_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 12.6

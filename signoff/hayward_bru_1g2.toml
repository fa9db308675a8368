include = "signoff/hayward_bru_1g2.limits.toml"
design = "build/1g2/design.json"
patience = 3

# SPEED GRADE 1.2 GHZ
# The design description is the grade's copy (release 1.1's RTL and bench), the synthesised netlist is that RTL's at
# 833 ps, and the layout is the grade's own, built by the flow with the grade's settings.
[files]
synth = "build/1g2/synth/hayward_bru.v"
def = "build/1g2/flow/6_final.def"
gds = "build/1g2/flow/6_final.gds"

# FROZEN RELEASE 1.0
# The grade keeps release 1.0's ports, pin shapes, pin order and outline, so that it takes the same place in the SoC
# floorplan. It keeps neither the netlist, the logic nor the placement, since it is synthesised and placed anew at
# 833 ps from release 1.1's RTL, nor the clock tree, which is built again for the new placement.
[frozen]
start = "build/flow/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "a new layout of release 1.1's function at 833 ps that drops into release 1.0's place in the SoC floorplan"

# ELECTRICAL LIMITS
# The block's own data-path slew and fanout limits, which the grade's SDCs of both modes set (the plan's section on the grade).
[timing]
max_slew_ns = 0.167
max_fanout = 64

# MODES
[[mode]]
name = "func"
sdc = ["constraints/hayward_bru_1g2_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hayward_bru_1g2_shift.sdc"]

# EXTRA BENCH RUN
# The locked bench's runs left one control mutant of the grade's draw alive: a stuck select in the parameter table's
# write (bru_param_table.sv:24) that also writes one bit of lane 3's entry when another lane of the row is written.
# The bench's own test for such leaks, test=weights, loads the entries in a random order and catches it with seed 2
# (also 4 and 5) but not with its listed seed 8, so that run is added here. The bench files are the grade's copy.
[[extra_bench]]
top = "bru_tb"
files = ["build/1g2/src/tb/bru_model_pkg.sv", "build/1g2/src/tb/bru_bench_pkg.sv", "build/1g2/src/tb/bru_tb.sv"]
plusargs = ["+test=weights +seed=2"]

# MACROS
[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

# POWER
# The requirements' SRAM figures are added on top of the macros' own Liberty power, so the
# analysis counts SRAM power twice and is conservative.
[power]
mode = "func"
macro_mw.fakeram7_64x256 = 3.0
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeram7_128x64 = 1.2
macro_mw.fakeram7_256x32 = 1.2

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset enters a two-flop chain in its own domain and one in the other domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfifo.write_gray", "u_cfifo.read_gray", "u_ring.status_req", "u_config.status_ack"]
gated_by = ["u_rst_sync.stage2", "u_ring_rst_sync.stage2", "u_rst_ring_sync.stage2", "u_ring_rst_core_sync.stage2"]
reason = "Gray-coded FIFO pointers and the status handshake toggles, each cleared while either reset is active"

[[crossing]]
scheme = "qualified"
from = ["u_cfifo.entry*", "u_config.status_sample"]
reason = "FIFO words read only behind the synchronised write pointer, and the status sample held until its acknowledge has crossed"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between ring_clk and clk flops"

[[allow]]
what = "constant_output"
names = ["out_tdata[31]"]
reason = "the output beat's bit 31 is zero by the interface's field layout"

[[allow]]
what = "unread_input"
names = ["layer_tdata[120]", "layer_tdata[121]", "layer_tdata[122]", "layer_tdata[123]", "layer_tdata[124]", "layer_tdata[125]", "layer_tdata[126]", "layer_tdata[127]"]
reason = "the layer beat's bits 127:120 are ignored by the interface's field layout"

# RELEASED VIEWS
# Each committed view of the grade equals the one that `make 1g2-views` builds from the grade's layout.
[[rebuilt]]
committed = "views/1g2/hayward_bru.lef"
built = "build/1g2/views/release/hayward_bru.lef"

[[rebuilt]]
committed = "views/1g2/hayward_bru_*.lib"
built = "build/1g2/views/release/hayward_bru_*.lib"

[[rebuilt]]
committed = "views/1g2/hayward_bru_*.sdc"
built = "build/1g2/views/release/hayward_bru_*.sdc"

[[rebuilt]]
committed = "views/1g2/hayward_bru_slices.csv"
built = "build/1g2/views/release/hayward_bru_slices.csv"

[[rebuilt]]
committed = "doc/handoff_tables_1g2.rst"
built = "build/1g2/views/handoff_tables.rst"

# The grade's abstract is release 1.0's, so the SoC floorplan takes it unchanged.
[[rebuilt]]
committed = "views/hayward_bru.lef"
built = "build/1g2/views/release/hayward_bru.lef"

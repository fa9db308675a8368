include = "signoff/hayward_bru_lp.limits.toml"
design = "build/lp/design.json"
patience = 3

# LOW-POWER BUILD
# The design description is the build's copy (release 1.1's RTL and bench with the clock-gating patch), the
# synthesised netlist is that RTL's at 909 ps, and the layout is the build's own, built with the build's settings.
[files]
synth = "build/lp/synth/hayward_bru.v"
def = "build/lp/flow/6_final.def"
gds = "build/lp/flow/6_final.gds"

# FROZEN RELEASE 1.0
# The build keeps release 1.0's ports, pin shapes, pin order and outline, so that it takes the same place in the SoC
# floorplan. It keeps neither the netlist, the logic nor the placement, since it is synthesised and placed anew from
# release 1.1's RTL with new clock gates, nor the clock tree, which is built again with the gated branches.
[frozen]
start = "build/flow/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "a new layout of release 1.1's function with more clock gating that drops into release 1.0's place in the SoC floorplan"

# ELECTRICAL LIMITS
# The block's own data-path slew and fanout limits, which the SDCs of both modes set (the plan's electrical limits).
[timing]
max_slew_ns = 0.18
max_fanout = 64

# MODES
[[mode]]
name = "func"
sdc = ["constraints/hayward_bru_lp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hayward_bru_lp_shift.sdc"]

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
# Each committed view of the build equals the one that `make lp-views` builds from the build's layout.
[[rebuilt]]
committed = "views/lp/hayward_bru.lef"
built = "build/lp/views/release/hayward_bru.lef"

[[rebuilt]]
committed = "views/lp/hayward_bru_*.lib"
built = "build/lp/views/release/hayward_bru_*.lib"

[[rebuilt]]
committed = "views/lp/hayward_bru_*.sdc"
built = "build/lp/views/release/hayward_bru_*.sdc"

[[rebuilt]]
committed = "views/lp/hayward_bru_slices.csv"
built = "build/lp/views/release/hayward_bru_slices.csv"

[[rebuilt]]
committed = "doc/handoff_tables_lp.rst"
built = "build/lp/views/handoff_tables.rst"

# The build's abstract is release 1.0's, so the SoC floorplan takes it unchanged.
[[rebuilt]]
committed = "views/hayward_bru.lef"
built = "build/lp/views/release/hayward_bru.lef"

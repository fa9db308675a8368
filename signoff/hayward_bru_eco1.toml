include = "signoff/hayward_bru_eco1.limits.toml"
design = "build/eco1/design.json"
patience = 3

# RELEASE 1.1 LAYOUT
# The design description is the patched copy's (eco/), the synthesised netlist is the patched RTL's, and the layout
# is the patched RTL's, laid out anew with release 1.0's scripts and settings.
[files]
synth = "build/eco1/synth/hayward_bru.v"
def = "build/eco1/flow/6_final.def"
gds = "build/eco1/flow/6_final.gds"

# FROZEN RELEASE 1.0
# Release 1.1 keeps release 1.0's ports, pin shapes, pin order and outline, so that it takes the same place in the
# SoC floorplan. It keeps neither the netlist and logic, since it adds the start-of-tile flag, nor the placement and
# clock tree, since it is laid out anew.
[frozen]
start = "build/flow/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.0's function with the start-of-tile flag, laid out anew in release 1.0's outline and pins"

# ELECTRICAL LIMITS
# The block's own data-path slew and fanout limits, which the SDCs of both modes set (the plan's electrical limits).
[timing]
max_slew_ns = 0.18
max_fanout = 64

# MODES
[[mode]]
name = "func"
sdc = ["constraints/hayward_bru_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hayward_bru_shift.sdc"]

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
# Each committed view of the release equals the one that `make eco1-views` builds from its layout.
[[rebuilt]]
committed = "views/eco1/hayward_bru.lef"
built = "build/eco1/views/release/hayward_bru.lef"

[[rebuilt]]
committed = "views/eco1/hayward_bru_*.lib"
built = "build/eco1/views/release/hayward_bru_*.lib"

[[rebuilt]]
committed = "views/eco1/hayward_bru_*.sdc"
built = "build/eco1/views/release/hayward_bru_*.sdc"

[[rebuilt]]
committed = "views/eco1/hayward_bru_slices.csv"
built = "build/eco1/views/release/hayward_bru_slices.csv"

[[rebuilt]]
committed = "doc/handoff_tables_eco1.rst"
built = "build/eco1/views/handoff_tables.rst"

# The abstract is release 1.0's.
[[rebuilt]]
committed = "views/hayward_bru.lef"
built = "build/eco1/views/release/hayward_bru.lef"

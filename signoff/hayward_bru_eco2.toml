include = "signoff/hayward_bru_eco2.limits.toml"
design = "build/eco2/design.json"
patience = 3

# RELEASE 2.3 LAYOUT
# The design description is the patched copy's (eco/), the synthesised netlist is the patched RTL's, and the layout
# is the patched RTL's, laid out anew with the compact derivative's scripts and settings in its outline.
[files]
synth = "build/eco2/synth/hayward_bru.v"
def = "build/eco2/flow/6_final.def"
gds = "build/eco2/flow/6_final.gds"

# FROZEN COMPACT DERIVATIVE
# Release 2.3 keeps the compact derivative's ports, pin shapes, pin order and outline, so that it takes the same
# place in the smaller SoC's floorplan. It keeps neither the netlist and logic, since it adds the tile parity, nor the
# placement and clock tree, since it is laid out anew.
[frozen]
start = "build/compact/flow/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the compact derivative's function with the tile parity, laid out anew in its outline and pins"

# ELECTRICAL LIMITS
# The block's own data-path slew and fanout limits, which the SDCs of both modes set (the plan's electrical limits).
[timing]
max_slew_ns = 0.18
max_fanout = 64

# MODES
[[mode]]
name = "func"
sdc = ["constraints/hayward_bru_compact_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hayward_bru_compact_shift.sdc"]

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
what = "unread_input"
names = ["layer_tdata[120]", "layer_tdata[121]", "layer_tdata[122]", "layer_tdata[123]", "layer_tdata[124]", "layer_tdata[125]", "layer_tdata[126]", "layer_tdata[127]"]
reason = "the layer beat's bits 127:120 are ignored by the interface's field layout"

# RELEASED VIEWS
# Each committed view of the release equals the one that `make eco2-views` builds from its layout.
[[rebuilt]]
committed = "views/eco2/hayward_bru.lef"
built = "build/eco2/views/release/hayward_bru.lef"

[[rebuilt]]
committed = "views/eco2/hayward_bru_*.lib"
built = "build/eco2/views/release/hayward_bru_*.lib"

[[rebuilt]]
committed = "views/eco2/hayward_bru_*.sdc"
built = "build/eco2/views/release/hayward_bru_*.sdc"

[[rebuilt]]
committed = "views/eco2/hayward_bru_slices.csv"
built = "build/eco2/views/release/hayward_bru_slices.csv"

[[rebuilt]]
committed = "views/eco2/hayward_bru_spares.csv"
built = "build/eco2/views/release/hayward_bru_spares.csv"

[[rebuilt]]
committed = "doc/handoff_tables_eco2.rst"
built = "build/eco2/views/handoff_tables.rst"

# The abstract is the compact derivative's.
[[rebuilt]]
committed = "views/compact/hayward_bru.lef"
built = "build/eco2/views/release/hayward_bru.lef"

# FAULTS
# Each is a patch of ECO 2's RTL patch, which make applies to the copy, and the bench must fail on it.
[[fault]]
name = "parity_cleared_by_halt"
patch = "tests/faults/eco2_parity_cleared_by_halt.patch"
build = "make eco2-src"
fails = "bench"

[[fault]]
name = "parity_counts_untaken_last"
patch = "tests/faults/eco2_parity_untaken_last.patch"
build = "make eco2-src"
fails = "bench"

[[fault]]
name = "parity_high_without_valid"
patch = "tests/faults/eco2_parity_without_valid.patch"
build = "make eco2-src"
fails = "bench"

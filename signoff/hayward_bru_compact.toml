include = "signoff/hayward_bru_compact.limits.toml"
design = "build/compact/design.json"
patience = 3

# COMPACT DERIVATIVE
# The design description is the low-power build's copy (release 1.1's RTL and bench with the clock-gating patch)
# with the derivative's mode constraints. The synthesised netlist is the build's own, made from that RTL at 909 ps
# with the build's constraints, and the layout is the derivative's, in its own outline.
[files]
synth = "build/lp/synth/hayward_bru.v"
def = "build/compact/flow/6_final.def"
gds = "build/compact/flow/6_final.gds"

# FROZEN RELEASE 1.0
# The derivative keeps release 1.0's ports and their order along each edge, so that the SoC's routing to the block
# keeps its order. It keeps neither the pin shapes nor the outline, since the die is 80% of release 1.0's and the
# pins are placed again by the derivative's rules, nor the netlist, logic, placement or clock tree, since it is the
# low-power build's function synthesised and laid out anew.
[frozen]
start = "build/flow/6_final.def"
keep = ["ports", "pin_order"]
reason = "release 2.1's function in a smaller outline, with release 1.0's ports in the same order on the same edges"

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
what = "constant_output"
names = ["out_tdata[31]"]
reason = "the output beat's bit 31 is zero by the interface's field layout"

[[allow]]
what = "unread_input"
names = ["layer_tdata[120]", "layer_tdata[121]", "layer_tdata[122]", "layer_tdata[123]", "layer_tdata[124]", "layer_tdata[125]", "layer_tdata[126]", "layer_tdata[127]"]
reason = "the layer beat's bits 127:120 are ignored by the interface's field layout"

# RELEASED VIEWS
# Each committed view of the derivative equals the one that `make compact-views` builds from its layout.
[[rebuilt]]
committed = "views/compact/hayward_bru.lef"
built = "build/compact/views/release/hayward_bru.lef"

[[rebuilt]]
committed = "views/compact/hayward_bru_*.lib"
built = "build/compact/views/release/hayward_bru_*.lib"

[[rebuilt]]
committed = "views/compact/hayward_bru_*.sdc"
built = "build/compact/views/release/hayward_bru_*.sdc"

[[rebuilt]]
committed = "views/compact/hayward_bru_slices.csv"
built = "build/compact/views/release/hayward_bru_slices.csv"

[[rebuilt]]
committed = "views/compact/hayward_bru_spares.csv"
built = "build/compact/views/release/hayward_bru_spares.csv"

[[rebuilt]]
committed = "doc/handoff_tables_compact.rst"
built = "build/compact/views/handoff_tables.rst"

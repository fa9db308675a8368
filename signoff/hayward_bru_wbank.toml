include = "signoff/hayward_bru_wbank.limits.toml"
design = "build/wbank/design.json"
patience = 3

# TWO-BANK WEIGHT DERIVATIVE
# The design description is the patched copy's (release 2.3's function with the derivative's RTL and bench
# patches), the synthesised netlist is the patched RTL's, and the layout is the derivative's, laid out anew in
# release 1.0's outline.
[files]
synth = "build/wbank/synth/hayward_bru.v"
def = "build/wbank/flow/6_final.def"
gds = "build/wbank/flow/6_final.gds"

# FROZEN RELEASE 1.0
# The derivative takes release 1.0's place in the SoC floorplan with the same wiring to it, so it keeps release
# 1.0's ports, pin shapes, pin order and outline. It keeps neither the netlist, logic, placement nor clock tree,
# since it has seven macros in place of eight and is synthesised and laid out anew.
[frozen]
start = "build/flow/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.3's function with two weight banks, in release 1.0's outline with release 1.0's pins"

# ELECTRICAL LIMITS
# The block's own data-path slew and fanout limits, which the SDCs of both modes set (the plan's electrical limits).
[timing]
max_slew_ns = 0.18
max_fanout = 64

# MODES
[[mode]]
name = "func"
sdc = ["constraints/hayward_bru_wbank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hayward_bru_wbank_shift.sdc"]

# MACROS
# The weight memory's model comes with the derivative's RTL patch. Release 1.0's weight macro is not placed here, and
# is listed so that the frozen check can read release 1.0's final DEF, which holds two of them.
[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["build/wbank/src/tb/macros/fakeram7_256x256.sv"]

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
# Each committed view of the derivative equals the one that `make wbank-views` builds from its layout.
[[rebuilt]]
committed = "views/wbank/hayward_bru.lef"
built = "build/wbank/views/release/hayward_bru.lef"

[[rebuilt]]
committed = "views/wbank/hayward_bru_*.lib"
built = "build/wbank/views/release/hayward_bru_*.lib"

[[rebuilt]]
committed = "views/wbank/hayward_bru_*.sdc"
built = "build/wbank/views/release/hayward_bru_*.sdc"

[[rebuilt]]
committed = "views/wbank/hayward_bru_slices.csv"
built = "build/wbank/views/release/hayward_bru_slices.csv"

[[rebuilt]]
committed = "views/wbank/hayward_bru_spares.csv"
built = "build/wbank/views/release/hayward_bru_spares.csv"

[[rebuilt]]
committed = "doc/handoff_tables_wbank.rst"
built = "build/wbank/views/handoff_tables.rst"

# FAULTS
# Each is a patch of the derivative's RTL patch, which make applies to the copy, and the bench must fail on it.
[[fault]]
name = "bank_every_cycle"
patch = "tests/faults/wbank_bank_every_cycle.patch"
build = "make wbank-src"
fails = "bench"

[[fault]]
name = "parameters_from_ctrl"
patch = "tests/faults/wbank_params_from_ctrl.patch"
build = "make wbank-src"
fails = "bench"

[[fault]]
name = "word_sum_into_bank"
patch = "tests/faults/wbank_word_carry.patch"
build = "make wbank-src"
fails = "bench"

[[fault]]
name = "net_bank_at_control_write"
patch = "tests/faults/wbank_net_bank_at_write.patch"
build = "make wbank-src"
fails = "bench"

include = "signoff/hayward_bru.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/hayward_bru.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"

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

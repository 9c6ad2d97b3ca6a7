# Trapani-TLAS block sign-off
include = "signoff/tlas.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/tlas/synth.v"
def = "build/tlas/5_eco.def"
gds = "build/tlas/tlas.gds"

# functional mode
[[mode]]
name = "func"
sdc = ["constraints/tlas_func.sdc"]

# scan shift mode
[[mode]]
name = "shift"
sdc = ["constraints/tlas_shift.sdc"]

# macros with the project's overwrite models
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

# scan stitched by the layout flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by location after the first global placement, so the RTL ties scan_out low"

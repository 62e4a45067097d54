include = "signoff/sennar_fhp.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/syn/sennar_fhp.synth.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/sennar_fhp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sennar_fhp_shift.sdc"]

# MACROS

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

include = "signoff/sennar_fhp.limits.toml"
design = "design.json"
patience = 3

[vars]
layout = "build/route"
netlist = "build/syn"

[files]
synth = "$netlist/sennar_fhp.synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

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

# PORT DRIVERS AND LOADS

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# SCAN PORTS AND SHIFT MODE
# The tester budget in shift mode is 3 ns of the 10 ns period on every port; in functional mode the scan ports
# get 0.28 ns, three tenths of the core period.

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_ns = [0.0, 0.28]
output_ns = [0.0, 0.28]

# Sirente-BPU sign-off configuration
include = "signoff/sirente_bpu.limits.toml"
design = "design.json"

[files]
synth = "build/synth/sirente_bpu.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Macros: the kit's views, with own simulation models
[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["macros/fakeregfile_32x46.v"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in after placement, so the RTL and the synthesized netlist have the ports alone"

# Scan ports, with the project's own budget in both modes
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

# Port drivers and loads
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

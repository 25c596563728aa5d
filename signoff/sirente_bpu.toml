# Sirente-BPU sign-off configuration
include = ["signoff/sirente_bpu.limits.toml", "signoff/sirente_bpu.shared.toml"]
design = "design.json"

# The layout under judgement; -D layout=NAME judges an earlier stage's DEF
[vars]
layout = "final"

[files]
synth = "build/synth/sirente_bpu.v"
def = "build/flow/$layout.def"
gds = "build/flow/$layout.gds"

# Modes, at release 1.0's speed grade (850 MHz, constraints/grade_850mhz.sdc)
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLOCK_GRADE = "850mhz" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CLOCK_GRADE = "850mhz" }

# Hand-off views of the release, committed for integration
[[rebuilt]]
committed = "views/sirente_bpu.lef"
built = "build/flow/views/sirente_bpu.lef"

[[rebuilt]]
committed = "views/sirente_bpu_*.lib"
built = "build/flow/views/sirente_bpu_*.lib"

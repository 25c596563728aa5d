# Sirente-BPU sign-off configuration of the 1ghz speed grade (1,000 ps core clock)
include = ["signoff/sirente_bpu.limits.toml", "signoff/sirente_bpu.shared.toml"]
design = "design_1ghz.json"

# The layout under judgement; -D layout=NAME judges an earlier stage's DEF
[vars]
layout = "final"

[files]
synth = "build/1ghz/synth/sirente_bpu.v"
def = "build/1ghz/flow/$layout.def"
gds = "build/1ghz/flow/$layout.gds"

# Modes, at the 1ghz grade (constraints/grade_1ghz.sdc)
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLOCK_GRADE = "1ghz" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CLOCK_GRADE = "1ghz" }

# The grade's core clock period
[[goal]]
figure = "period_ns"
max = 1.0

# Hand-off views of the grade, committed for integration
[[rebuilt]]
committed = "views/1ghz/sirente_bpu.lef"
built = "build/1ghz/flow/views/sirente_bpu.lef"

[[rebuilt]]
committed = "views/1ghz/sirente_bpu_*.lib"
built = "build/1ghz/flow/views/sirente_bpu_*.lib"

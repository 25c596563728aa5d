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

# Design faults that the bench must catch in every whole run
[[fault]]
patch = "tests/faults/redirect_keep_ignored.patch"
fails = "bench:run/test=ftq_full_redirect,redirect_keep"

[[fault]]
patch = "tests/faults/return_after_first_halfword.patch"
fails = "bench:run/test=correction_race,slot_crossing"

[[fault]]
patch = "tests/faults/reset_registered.patch"
fails = "bench:run/test=init_traffic,corrector_way3"

[[fault]]
patch = "tests/faults/btb_write_lost.patch"
fails = "bench:run/test=commit_flood,update_whole"

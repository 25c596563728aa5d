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

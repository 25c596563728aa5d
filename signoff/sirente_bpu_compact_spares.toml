# Sirente-BPU release 2.1 sign-off configuration: the compact derivative with spare cells
include = ["signoff/sirente_bpu_compact.limits.toml", "signoff/sirente_bpu.shared.toml"]
design = "design_stale_redirect.json"

# The layout under judgement; -D layout=NAME judges an earlier stage's DEF
[vars]
layout = "final"

# Release 1.2's function, synthesized afresh from the patched RTL as for release 2.0, is the reference
[files]
synth = "build/compact_spares/synth/sirente_bpu.v"
def = "build/compact_spares/flow/$layout.def"
gds = "build/compact_spares/flow/$layout.gds"

# Modes, at release 1.0's speed grade (850 MHz, constraints/grade_850mhz.sdc)
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLOCK_GRADE = "850mhz" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CLOCK_GRADE = "850mhz" }

# Hand-off views of release 2.1, committed for integration
[[rebuilt]]
committed = "views/compact_spares/sirente_bpu.lef"
built = "build/compact_spares/flow/views/sirente_bpu.lef"

[[rebuilt]]
committed = "views/compact_spares/sirente_bpu_*.lib"
built = "build/compact_spares/flow/views/sirente_bpu_*.lib"

[[rebuilt]]
committed = "views/compact_spares/spare_map.csv"
built = "build/compact_spares/flow/views/spare_map.csv"

# Design faults that the bench must catch in every whole run, planted in the
# frozen RTL or in the stale_redirect patch and carried into the patched copy.
# Each build clears OUTLINE, which make signoff OUTLINE=compact_spares passes on, so
# that the patched copy lands where design_stale_redirect.json reads it.
[[fault]]
patch = "tests/faults/redirect_keep_ignored.patch"
build = "make eco-src ECO=stale_redirect OUTLINE="
fails = "bench:run/test=ftq_full_redirect,redirect_keep,stale_redirect"

[[fault]]
patch = "tests/faults/return_after_first_halfword.patch"
build = "make eco-src ECO=stale_redirect OUTLINE="
fails = "bench:run/test=correction_race,slot_crossing"

[[fault]]
patch = "tests/faults/reset_registered.patch"
build = "make eco-src ECO=stale_redirect OUTLINE="
fails = "bench:run/test=init_traffic,corrector_way3"

[[fault]]
patch = "tests/faults/btb_write_lost.patch"
build = "make eco-src ECO=stale_redirect OUTLINE="
fails = "bench:run/test=commit_flood,update_whole"

[[fault]]
patch = "tests/faults/stale_redirect_guard_removed.patch"
build = "make eco-src ECO=stale_redirect OUTLINE="
fails = "bench:run/test=ftq_full_redirect,redirect_keep,stale_redirect"

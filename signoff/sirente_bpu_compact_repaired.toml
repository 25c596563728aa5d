# Sirente-BPU release 2.5 sign-off configuration: release 2.2 with the RTL repairs
include = ["signoff/sirente_bpu_compact.limits.toml", "signoff/sirente_bpu.shared.toml"]
design = "design_compact_repaired.json"

# The layout under judgement; -D layout=NAME judges an earlier stage's DEF
[vars]
layout = "final"

# Release 1.2's function with the RTL repairs, synthesized from the patched RTL at the 1ghz grade, is the reference
[files]
synth = "build/compact_repaired/synth/sirente_bpu.v"
def = "build/compact_repaired/flow/$layout.def"
gds = "build/compact_repaired/flow/$layout.gds"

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

# Hand-off views of release 2.5, committed for integration
[[rebuilt]]
committed = "views/compact_repaired/sirente_bpu.lef"
built = "build/compact_repaired/flow/views/sirente_bpu.lef"

[[rebuilt]]
committed = "views/compact_repaired/sirente_bpu_*.lib"
built = "build/compact_repaired/flow/views/sirente_bpu_*.lib"

[[rebuilt]]
committed = "views/compact_repaired/spare_map.csv"
built = "build/compact_repaired/flow/views/spare_map.csv"

# Design faults that the bench must catch in every whole run, planted in the
# frozen RTL or in the stale_redirect patch and carried into the patched copy,
# under the rtl_repairs patches. Each build clears OUTLINE, which make signoff
# OUTLINE=compact_repaired passes on, so that the patched copy lands where
# design_compact_repaired.json reads it.
[[fault]]
patch = "tests/faults/redirect_keep_ignored.patch"
build = "make eco-src ECO=rtl_repairs OUTLINE="
fails = "bench:run/test=ftq_full_redirect,redirect_keep,stale_redirect"

[[fault]]
patch = "tests/faults/return_after_first_halfword.patch"
build = "make eco-src ECO=rtl_repairs OUTLINE="
fails = "bench:run/test=correction_race,slot_crossing,ras_restore"

[[fault]]
patch = "tests/faults/reset_registered.patch"
build = "make eco-src ECO=rtl_repairs OUTLINE="
fails = "bench:run/test=init_traffic,corrector_way3,ubtb_enable"

[[fault]]
patch = "tests/faults/btb_write_lost.patch"
build = "make eco-src ECO=rtl_repairs OUTLINE="
fails = "bench:run/test=commit_flood,update_whole,btb_removal"

[[fault]]
patch = "tests/faults/stale_redirect_guard_removed.patch"
build = "make eco-src ECO=rtl_repairs OUTLINE="
fails = "bench:run/test=ftq_full_redirect,redirect_keep,stale_redirect"

# Register-side reset into clk, only in the repaired RTL
[[crossing]]
scheme = "synchroniser"
from = ["reg_rst_n"]
to = ["u_control.u_port_reset_sync.first_stage"]
reason = "reg_rst_n is synchronous to reg_clk and enters clk only through a two-flop synchronizer, whose output opens the register port once the reg_clk side has left reset"

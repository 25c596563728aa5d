# Sirente-BPU rehearsal sign-off configuration: the stale_redirect fix, metal-only on the rehearsal base
include = ["signoff/sirente_bpu_compact.limits.toml", "signoff/sirente_bpu.shared.toml"]
design = "design_stale_redirect.json"

# The layout under judgement; -D stage=flow judges the rehearsal base itself
[vars]
stage = "eco/stale_redirect"
layout = "final"

# The patched RTL's synthesis is the reference of the ECO'd layout
[files]
synth = "build/compact_rehearsal/eco/stale_redirect/synth/sirente_bpu.v"
def = "build/compact_rehearsal/$stage/$layout.def"
gds = "build/compact_rehearsal/$stage/$layout.gds"

# Modes, at release 1.0's speed grade (850 MHz, constraints/grade_850mhz.sdc)
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLOCK_GRADE = "850mhz" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CLOCK_GRADE = "850mhz" }

# The rehearsal base that the ECO starts from, read from its DEF
[frozen]
start = "build/compact_rehearsal/flow/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "The fix changes metal and vias only. It rewires spare cells that the base holds, so netlist and logic change, while every cell keeps its type and place, fill included."

# Size of the ECO, no cell added, removed, moved or resized
# Estimate of the nets routed again, from the cone that synthesis mapped onto
# the spare types at the base's budgets (44 gates in a trial on release 2.0's
# database): 44 gate outputs, the 6 register outputs whose loads move to the
# cone, the 12 pointer outputs that gain a load, and the tie nets of the spares
# used, two in each of up to 6 clusters (12), which is 74 nets. The router may
# move some neighbours as well, so the goal is twice that.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 148

# Design faults that the bench must catch in every whole run, planted in the
# frozen RTL or in the stale_redirect patch and carried into the patched copy.
# Each build clears OUTLINE, so that the patched copy lands where
# design_stale_redirect.json reads it.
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

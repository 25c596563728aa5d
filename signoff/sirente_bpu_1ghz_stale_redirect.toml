# Sirente-BPU sign-off configuration of the stale_redirect ECO on release 1.1's 1ghz grade
include = ["signoff/sirente_bpu.limits.toml", "signoff/sirente_bpu.shared.toml"]
design = "design_1ghz_stale_redirect.json"

# The layout under judgement; -D layout=NAME judges an earlier stage's DEF
[vars]
layout = "final"

# The patched RTL's synthesis is the reference of the ECO'd layout
[files]
synth = "build/1ghz/eco/stale_redirect/synth/sirente_bpu.v"
def = "build/1ghz/eco/stale_redirect/$layout.def"
gds = "build/1ghz/eco/stale_redirect/$layout.gds"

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

# The released layout that the ECO starts from, read from its DEF since the
# sign-off reader does not take the router's database format
[frozen]
start = "build/1ghz/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "The ECO adds gates and moves loads onto them, so netlist and logic must change. Its cells go into free sites where filler cells stood, so base_layers changes too."

# Size of the ECO, at twice the estimate that runs/21 derives from the failing
# paths of the swaps-only layout (attempt D) at sign-off, since the first
# estimate of 63 cells and 113 nets left out the repair that 122 ps of slack
# against about 170 ps of added delay needs:
# - cells: the guard's 43 gates, and one buffer at each of the 19 released
#   stages on those paths whose delay of 30 ps or more comes from two or more
#   loads, 62 in all; the guard's own loaded stages are sized, not buffered
# - nets: the guard's 113, and two for each buffer (its input and its output),
#   151 in all
# - threshold swaps in place: 332, those that the swaps-only repair needed on
#   the first layout's failing paths, path by path, in the router's extraction
#   (118 in sign-off's), which the ECO's repair reads
# No cell is removed or moved.
# The estimate of 19 buffers fell short, and the signed-off attempt E placed 72.
# Its buffer step puts one at every stage of 20 ps or more with two or more
# loads on a failing path, ahead of the loads with 40 ps to spare, where the
# estimate counted only stages of 30 ps or more. Its 115 added cells stay
# within the goal, which is left as it was.
[[goal]]
figure = "cells_added"
max = 124

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 302

[[goal]]
figure = "cells_resized"
max = 664

# Hand-off views of the ECO'd layout, committed for integration
[[rebuilt]]
committed = "views/1ghz/stale_redirect/sirente_bpu.lef"
built = "build/1ghz/eco/stale_redirect/views/sirente_bpu.lef"

[[rebuilt]]
committed = "views/1ghz/stale_redirect/sirente_bpu_*.lib"
built = "build/1ghz/eco/stale_redirect/views/sirente_bpu_*.lib"

# Design faults that the bench must catch in every whole run, planted in the
# frozen RTL or in the ECO's patch and carried into the patched copy
[[fault]]
patch = "tests/faults/redirect_keep_ignored.patch"
build = "make eco-src ECO=stale_redirect GRADE=1ghz"
fails = "bench:run/test=ftq_full_redirect,redirect_keep,stale_redirect"

[[fault]]
patch = "tests/faults/return_after_first_halfword.patch"
build = "make eco-src ECO=stale_redirect GRADE=1ghz"
fails = "bench:run/test=correction_race,slot_crossing"

[[fault]]
patch = "tests/faults/reset_registered.patch"
build = "make eco-src ECO=stale_redirect GRADE=1ghz"
fails = "bench:run/test=init_traffic,corrector_way3"

[[fault]]
patch = "tests/faults/btb_write_lost.patch"
build = "make eco-src ECO=stale_redirect GRADE=1ghz"
fails = "bench:run/test=commit_flood,update_whole"

[[fault]]
patch = "tests/faults/stale_redirect_guard_removed.patch"
build = "make eco-src ECO=stale_redirect GRADE=1ghz"
fails = "bench:run/test=ftq_full_redirect,redirect_keep,stale_redirect"

# Sirente-BPU

**Release 1.2**, commit 11ad003, is the product now: release 1.0's
850 MHz database with the functional ECO `stale_redirect`, signed off. A
redirect or correction that names an FTQ entry the queue no longer holds now
empties the queue and restarts the path, where releases 1.0 and 1.1 left the
queue's pointers corrupt (doc/interface.rst, "Entries the FTQ does not hold").
`make eco ECO=stale_redirect` builds it into `build/eco/stale_redirect/`, and
its views are committed in `views/stale_redirect/`.

- **1ghz**: the same ECO on release 1.1's 1ghz database misses setup by
  45.7 ps after three attempts (runs/19), so it is not released. The 1ghz
  grade stays release 1.1 (commit 45c957a, `views/1ghz/`), without the guard.
- Releases 1.0 (commit cfa2686) and 1.1 (commit 45c957a) are unchanged, and
  `make layout` still rebuilds their databases byte for byte (runs/20).

Releases are named by their commits. The repository has no release tags.

Sirente-BPU is the decoupled branch-prediction unit of a server CPU core. Each
cycle of its core clock it predicts one 32-byte fetch block and writes it to
a 32-entry fetch target queue that runs ahead of instruction fetch. It holds a
32-entry micro-BTB, a four-way main BTB, a TAGE direction predictor with a
bimodal base and a statistical corrector, a two-table ITTAGE, a 32-entry return
stack and a 128-bit global history. It is one flat ASAP7 block of about 44,100
placed cells and 13 SRAM macros, with a register port on its own 100 MHz clock
and 12 scan chains.

![Routed layout, 850 MHz](doc/layout.png)

The picture shows the routed block of the 850 MHz grade: BTB and ITTAGE macros
in the west pair of columns, TAGE, bimodal and corrector macros in the east
pair, the FTQ metadata register file at the south of the center, and the M8 and
M9 power straps. The 1ghz grade has the same floorplan
([picture](doc/layout_1ghz.png)).

## Release 1.2

**Status: the 850 MHz grade with the ECO is signed off and released; the 1ghz
grade with the ECO is open.** From a clean checkout of c91159e, whose build
inputs the release commit leaves unchanged, `make signoff ECO=stale_redirect
SIGNOFF_ARGS=--record` rebuilt release 1.0's database byte for byte, applied
the ECO and gave SIGNOFF PASS with every own check passing (the sign-off
command ran a second time on the same build, alone, after running out of
memory beside the 1ghz run), and
`signoff run signoff/sirente_bpu_stale_redirect.toml --release` passed on that
checkout moved to 11ad003, which adds only records, figures and documents
(runs/20). The same with `GRADE=1ghz` rebuilt release 1.1's database byte for
byte and gave SIGNOFF OPEN, with only `slack` and `rebuilt` open, as
signoff/pending lists (runs/19, runs/20).

The RTL, testbench and model are release 1.0's and stay locked. The ECO's
changes are patches in `eco/stale_redirect/` that `make eco-src` applies to a
copy in `build/eco/stale_redirect/src/`: the guard in the RTL, and the bench's
test `stale_redirect`. `eco/stale_redirect/netlist.tcl` edits the routed
database by register name, and `flow/functional_eco.tcl` places the 43 new
gates in free sites with every other cell locked, routes only the touched nets
and repairs only what misses. Sign-off's `[frozen]` check holds the ports,
pins, pin order, outline, clock tree and placement to release 1.0's, and
`equiv` and `rtl` prove the result against the patched RTL and its synthesis.
The LEF abstract is release 1.0's byte for byte. doc/integration.rst, "Release
1.2", gives what changed at the ports and in the Liberty views.

What the release does not check:

- The history and return stack after a redirect on an entry that the FTQ does
  not hold come from the named index's storage. The bench does not check them,
  and for an index never written since `rst_n` they are X in a four-state
  simulation (doc/design_review.rst, E4 and E5).
- The guard can't tell a reused index from the block that had it, nor an entry
  older than the held ones from one younger than them (E2 and E3). The
  interface states both limits.
- Timing at the SRAMs uses their typical-only views, with 10% of cell derate on
  them at every corner, so every path that touches a macro is an estimate.
- SRAM power is the specification's figure on top of the SRAM model's clocked
  energy, so power and static IR drop are estimates at the macros.
- Sign-off's DRC judged 66 of the die's 330 windows, which it draws, and set
  aside the markers in 16 rules that stock ASAP7 blocks also break.
- The SRAMs are black boxes in the GDS and in LVS, and ASAP7 has no LVS deck,
  so LVS traces metal and vias to the cells' pins and extracts no device.
- The Liberty views model `func` only, and the LEF abstract was not read into
  a top-level router.
- Mutant 93 rests on an equivalence argument and a side-by-side simulation, not
  on a formal proof (runs/12).

| target | limit | 850 MHz with the ECO (release 1.2) | 1ghz with the ECO (open) | source |
|---|---|---|---|---|
| core clock period | 1,176 ps; grade 1ghz 1,000 ps | 1,176 ps | 1,000 ps | sign-off |
| setup at SS, 5% OCV, both modes | slack >= 0 | +36.9 ps (`func`), +1,049.5 ps (`shift`) | **-45.7 ps** (`func`, 88 endpoints), +878.8 ps (`shift`) | sign-off, runs/20 |
| hold at SS, TT and FF | slack >= 0 | +6.40 ps at FF, +16.4 ps at TT, +22.8 ps at SS | +6.31 ps at FF, +11.7 ps at TT, +13.5 ps at SS | sign-off, runs/20 |
| ECO size | goals: 126 cells added, none removed or moved, 226 nets | 43 added, 0 removed, 0 moved, 0 resized, 63 nets | 43 added, 0 removed, 0 moved, 13 resized, 97 nets | sign-off `frozen` |
| frozen keys | ports, pins, pin order, outline, clock tree, placement | unchanged | unchanged | sign-off `frozen` |
| clock insertion delay, SRAM clock pins included | <= 350 ps | 307.6 ps SS, 230.9 ps TT, 187.5 ps FF | 302.9 ps SS, 225.7 ps TT, 184.2 ps FF | own check |
| clock skew, SRAM clock pins included | <= 80 ps | 55.8 ps SS, 45.0 ps TT, 39.8 ps FF | 66.4 ps SS, 50.3 ps TT, 43.5 ps FF | own check |
| port budgets (fetch 470 ps, back end 640 ps, register port 4.5 ns) | sdc, constrained, slack | pass in both modes | pass in both modes | sign-off |
| SLVT share | <= 35% of cells | 0.43% (189 of 44,155 cells) | 8.79% (3,922 of 44,615 cells) | own check |
| static IR drop | <= 2% per rail | 1.23% (8.61 mV) | 1.46% | sign-off |
| manufacturability rules on the routed database | zero violations | 0 trunk-layer, 0 padding, 0 reserved-track, 0 supply shapes on reserved tracks | the same | own check |
| reserved tracks for the core's routes | every fourth on M5 and M6 | 1,097 of 1,097 M5 and 548 of 548 M6 tracks whole, all open in the LEF | the same | own checks |
| clock gating | throughout | 94.1% of flops behind 124 gates | the same | own check |
| outline | 29,270 to 29,870 um2 | 29,568 um2 (210.6 x 140.4 um) | the same | sign-off goal |
| cells | about 50,000 (ceiling 100,000) | 38,547 synthesized, 44,155 placed | 38,423 synthesized, 44,615 placed | sign-off |
| scan | 12 chains | 12 chains of 1,306 flops, all shift | the same | own check |
| DRC, LVS, routing, antennas | clean | clean, no router marker; ASAP7 has no antenna rules | the same | sign-off |
| throughput, sustained workload | 100 blocks per 100 cycles | 100 | 100 | sign-off bench |
| worst override bubbles | <= 3 | 2 | 2 | sign-off bench |
| worst redirect latency | <= 4 cycles | 4 | 4 | sign-off bench |
| mutants caught, all / control | >= 85% / >= 70% | 100% (30 of 30) / 95% (19 of 20) | the same | sign-off |
| coverage, lines / branches | >= 90% | 100% / 99.7% | the same | sign-off |
| design faults caught | every one | 5 of 5, the guard's removal included | 5 of 5 | sign-off |
| power, sustained workload at TT | | 58.3 mW | 65.2 mW | sign-off |

Figures of both columns come from the clean-checkout runs of runs/20 on
c91159e. The worst setup path of both now runs through the guard, from
`u_ftq.enqueue_pointer` into the history (850 MHz) and into the return stack
(1ghz).

Release 1.1 (commit 45c957a) holds both speed grades without the guard. Its
figures are those of runs/17 and runs/18, and its views stay in `views/` and
`views/1ghz/`.

## What is closed and open

Closed: the specification, interface and review table (doc/), the RTL of every
unit at full size with all 13 macros, the self-checking testbench with its
reference model, the constraints of both modes, the flow from synthesis
through clock tree, routing, ECO and GDS to the hand-off views, the project's
own checks, a whole sign-off run that passes for each speed grade, and the
functional ECO of the 850 MHz grade.

Closed since release 1.1:

- The `stale_redirect` ECO on release 1.0's database: the guard, its bench
  test and design fault, the netlist edit on the routed database, and its
  sign-off configuration with `[frozen]` and size goals (runs/19, runs/20).
- The outcome of a redirect on an entry the FTQ does not hold is in the
  interface, with a row for each case where requests meet, and a review of it
  with five findings in doc/design_review.rst.
- One design description, `design.json`, holds the others:
  `make design-variants` writes `design_1ghz.json` and the ECOs' descriptions,
  and `make check-design-variants`, in CI, fails when they drift.
- Each grade and ECO proves equivalence in a folder of its own.
- Releases are named by commit only.

Open, and known:

- The 1ghz grade with the ECO misses setup by 45.7 ps at SS on the paths
  through the guard (runs/19). signoff/pending lists it and its views, which
  are not committed.
- The guard can't tell a reused index from the block that had it, so a trap
  redirect one cycle after the commit of its block is guarded only while the
  FTQ was not full (doc/design_review.rst, E2).
- A redirect on an entry that an earlier redirect removed empties the FTQ,
  older held entries included (E3).
- After such a redirect the history and return stack come from the named
  index's storage, unchecked by the bench, and X in a four-state simulation
  for an index never written since `rst_n` (E4, E5).
- The bench's stale redirects in random traffic always follow another redirect,
  and only two stale corrections are tested (runs/19).
- Verilator 5.046 miscompiles some tests of a class handle against null. Four
  places of the locked bench are affected (`quiet`, the loop of `fill_queue`,
  `watched_block` and the wait of `commit_offered`), so those checks are weaker
  in Verilator than in the simulator. The ECO's new test avoids the pattern.
- A failure of `+test=redirect_keep` at `+seed=6` ("no block taken and no
  commit for 3000 cycles") was seen once while the ECO's test was written, and
  not reproduced: that run passes at seed 6 in both simulators, with the frozen
  and with the patched bench. Sign-off runs seed 1.
- The 1ghz grade's SRAM power and static drop at 1 GHz are an estimate by hand
  (doc/integration.rst, "Power and static drop at 1 GHz").
- At 1 GHz the `be_redirect_target` inputs load up to 9.5 fF, since the repair
  moved their buffers away from the pins (doc/integration.rst). It is left for
  a later release.

- Mutant 93 survives, probably equivalent, with the argument in runs/12.
- The corrector's accuracy guarantee holds only when each run of a branch is
  predicted after the update of the run before. A loop shorter than
  `FTQ_DEPTH` + 3 blocks is predicted ahead of its own updates (doc/spec.rst,
  "Prediction accuracy").
- An update below three buffered entries waits for idle table ports, so while
  the pipe runs with no idle cycle it can wait until later commits fill the
  buffer to three (doc/spec.rst, "Updates").
- Releases 1.0 and 1.1, and so the 1ghz grade, have no guard: there a redirect
  that names an already committed entry corrupts the queue pointers, and the
  integration notes forbid it.
- 253 flops that load only on a valid cycle are not gated. They were left so at
  RTL freeze (doc/spec.rst, "Scan and clock gating").
- The scan chains' wiring is longer, since the flops of one gate lie among
  those of others (routed wire +10%, runs/13).
- The `scan_in` hold arcs of the Liberty views read up to 3.4 ps better than
  the block, so the integration notes ask for 5 ps of margin there.
- The reference model checks blocks, continuity, register values and counters,
  and accuracy after training. It is not cycle-exact.
- The `FTQ_DEPTH` 24 bench (`make bench-depth24`) runs only in the simulator.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command on the lock, the design description, the
testbench, the mutants and coverage, and beside it the same on the
`stale_redirect` ECO's patched copy without coverage (lock, design, bench and
mutants, after a check that the design descriptions are in step with
`design.json`). It then runs the
flow through global placement and scan stitching with the floorplan check, the
equivalence proof of the stitched netlist against the RTL, and the early
sign-off of the stitched placement in both modes. The 1ghz grade's flow
through scan stitching, with its floorplan check and bad cases and its early
sign-off, runs beside that early sign-off. On a clean checkout of 48bb464 and
an otherwise idle machine, `.ci/run` passed in 853 s, within the 20 minutes
that CI should take. With the ECO's source checks after release 1.0's instead
of beside them (11ad003), it had taken 1,138 s.

CI leaves out the ECO's layout and its sign-off, as it does every routed
layout, because a whole sign-off takes about 40 minutes. It leaves out the
ECO's coverage, which the base copy's run covers on the same RTL but for the
guard's lines. Both ECO configurations run their coverage, and every other
check, in `make signoff ECO=stale_redirect`.

| command | what it does |
|---|---|
| `make bench` | every testbench run in the simulator |
| `make place` | synthesis through placement repair, in `build/flow/` |
| `make layout` | the whole flow to GDS and the hand-off views in `build/flow/views/` |
| `make signoff` | a clean rebuild, the whole sign-off and the own checks |
| `make checks checks-cases` | the own checks and their bad-input cases |
| `make report-margins` | the slack of the known timing risks, on the views |
| `make report-paths` | the worst path of each class at SS on a stage (`REPORT_STAGE`, default `7_place`) |
| `make eco ECO=stale_redirect` | the ECO on the grade's released database, with its GDS and views, in `build/eco/stale_redirect/` |
| `make compare-views ECO=stale_redirect` | the ECO's LEF and Liberty views against the grade's released ones |
| `make design-variants` | the design descriptions of the grades and ECOs, written from `design.json` |

Each of these takes `GRADE=1ghz` for the 1ghz speed grade, which builds in
`build/1ghz/` and signs off with `signoff/sirente_bpu_1ghz.toml` and
`design_1ghz.json`. Without it they build release 1.0's 850 MHz grade, whose
database stays byte for byte the released one. `ECO=stale_redirect` on
`make signoff` rebuilds the grade, applies the ECO and signs off with
`signoff/sirente_bpu_stale_redirect.toml` (or
`signoff/sirente_bpu_1ghz_stale_redirect.toml`), running the own checks on the
ECO'd database.

Make `build/` a link to a folder outside the checkout (for example under
`/var/cache`) before the first build. Each stage is redone only when the
content of its inputs changes. `THREADS` sets the thread count. Its default of
8 is the count that built the released database, and the router's result
depends on it, so `make signoff` from a clean checkout rebuilds that database
exactly.

## Tools

The project needs the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`),
OpenROAD and OpenSTA, Verilator, KLayout, ImageMagick for the README picture,
and the sign-off command `signoff`, whose verdict SIGNOFF PASS is the only
sign-off. Synthesis, place and route, simulation and equivalence run on the
tools named in tools/README.rst, with their versions and which step each one
runs; everything that names them lies in tools/.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | the RTL, one module per file |
| macros/ | simulation models of the three macro types |
| tb/, model/ | the testbench and its reference model |
| constraints/ | constraints for `func` and `shift`, and each speed grade's period |
| flow/ | the layout scripts, one per stage, and their settings |
| eco/ | each ECO's patches of the RTL and bench, and its netlist edit |
| views/ | the released LEF abstract and Liberty views, the 1ghz grade's in views/1ghz/, release 1.2's in views/stale_redirect/ |
| tools/ | the tool-specific make includes, scripts and hooks |
| scripts/, tests/ | own checks, their testbenches, bad-input cases and design faults |
| signoff/ | sign-off configurations of both grades and their ECOs, their shared entries, locked limits and pending items |
| doc/ | specification, interface, review table, integration notes |
| runs/ | the table of runs, a record of each, and the recorded sign-off figures |

# Sirente-BPU

**Release 1.1**, commit 45c957a (tag `v1.1`), holds two speed grades of the
block, each signed off:

- **850 MHz** (release 1.0's grade, the default build): its database rebuilt
  from the clean checkout byte for byte as released, and its sign-off passed
  again against the committed views and recorded figures (runs/18).
- **1ghz** (1,000 ps core clock, `GRADE=1ghz`): signed off from a clean
  checkout (runs/17), after the closure work of runs/16.

Both grades passed `signoff run ... --release` on that checkout (runs/18).
Their hand-off views are in `views/` (850 MHz) and `views/1ghz/`, and
`make layout` (with `GRADE=1ghz` for the grade) builds all of them (see below).
Release 1.0 (commit cfa2686, runs/14 and runs/15) is unchanged.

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

## Release 1.1

**Status: both grades signed off and released.** Release 1.1 is
commit 45c957a. From a clean checkout of 4df53f2, whose build inputs 45c957a
leaves unchanged (it adds the grade's recorded figures and the specification's
section on the grade), `make signoff GRADE=1ghz SIGNOFF_ARGS=--record` built
the 1ghz grade and gave SIGNOFF PASS with every own check passing (runs/17).
On the same checkout, moved to 45c957a, `make signoff` rebuilt the 850 MHz
grade, whose database came out byte for byte as released, and its sign-off
passed again with `rebuilt` and `record` against the committed views and
runs/signoff.csv. `signoff run signoff/sirente_bpu_1ghz.toml --release` and
`signoff run signoff/sirente_bpu.toml --release` then passed there with
signoff/pending empty (runs/18). The RTL is release 1.0's: frozen at 39485ae
and changed once since, at 7f26227 (doc/spec.rst, "RTL freeze").

The hand-off of each grade is the RTL, the constraints, the flow scripts, the
routed database that `make layout` rebuilds, the manufacturability report and
the views. `make layout` writes every view to `build/flow/views/`, and
`make layout GRADE=1ghz` to `build/1ghz/flow/views/`: the routed netlist, the
GDS, the LEF abstract, a Liberty view and a SPEF file at each of SS, TT and FF,
and an SDC for each of `func` and `shift`. The LEF abstract and the three
Liberty views are also committed in `views/` and `views/1ghz/`, and each whole
sign-off proves them equal to the ones it has just built. doc/integration.rst
tells you how to place, connect and time the block, and its section "Speed
grade 1ghz" what differs at 1 GHz.

What the release does not check, for both grades:

- Timing at the SRAMs uses their typical-only views, with 10% of cell derate on
  them at every corner, so every path that touches a macro is an estimate.
- SRAM power is the specification's figure (1.5 mW for each 256x64, 1.0 mW for
  each 256x32, 0.6 mW for the register file) on top of the SRAM model's clocked
  energy, so power and static IR drop are estimates at the macros.
- Sign-off's DRC judged 66 of the die's 330 windows, which it draws, and set
  aside 37,641 (1ghz) and 38,698 (850 MHz) markers in 16 rules that stock ASAP7
  blocks also break.
- The SRAMs are black boxes in the GDS and in LVS, and ASAP7 has no LVS deck,
  so LVS traces metal and vias to the cells' pins and extracts no device.
- The Liberty views model `func` only. `shift` must be timed flat with the
  netlist, SPEF and `shift` SDC, and a plain timing session leaves the 22,154
  endpoints behind clock gates untimed in `shift` (runs/11).
- The LEF abstract was not read into a top-level router.
- Mutant 93 rests on an equivalence argument and a side-by-side simulation, not
  on a formal proof (runs/12).

And for the 1ghz grade:

- The specification's SRAM power figures are for 850 MHz, and sign-off adds
  them unscaled. Scaled by 1,000/850 they would add 3.1 mW (about 68.3 mW in
  all), and by hand the static drop would stay at most 1.55% on VDD. This is an
  estimate; no drop analysis was run with the scaled figures
  (doc/integration.rst, "Power and static drop at 1 GHz").
- The trunk-landing repair of the ECO stage was proven on the first routed
  layout of the grade (runs/16), and has nothing to do on the released one.

| target | limit | 850 MHz (release 1.0's database) | 1ghz | source |
|---|---|---|---|---|
| core clock period | 1,176 ps; grade 1ghz 1,000 ps | 1,176 ps | 1,000 ps | sign-off |
| setup at SS, 5% OCV, both modes | slack >= 0 | +115.6 ps (`func`), +1,049.5 ps (`shift`) | +44.8 ps (`func`), +878.8 ps (`shift`) | sign-off, runs/14 and runs/17 |
| hold at SS, TT and FF | slack >= 0 | +6.40 ps at FF, +16.4 ps at TT, +23.1 ps at SS | +6.69 ps at FF, +12.2 ps at TT, +12.4 ps at SS | sign-off, runs/14 and runs/17 |
| clock insertion delay, SRAM clock pins included | <= 350 ps | 307.6 ps SS, 230.9 ps TT, 187.5 ps FF | 302.9 ps SS, 225.6 ps TT, 184.2 ps FF | own check, runs/14 and runs/17 |
| clock skew, SRAM clock pins included | <= 80 ps | 55.8 ps SS, 45.0 ps TT, 39.8 ps FF | 66.4 ps SS, 50.2 ps TT, 43.5 ps FF | own check, runs/14 and runs/17 |
| port budgets (fetch 470 ps, back end 640 ps, register port 4.5 ns) | sdc, constrained, slack | pass in both modes | pass in both modes | sign-off |
| SLVT share | <= 35% of cells | 0.33% (146 of 44,112 cells) | 8.68% (3,871 of 44,572 cells) | own check |
| static IR drop | <= 2% per rail | 1.23% (8.61 mV) | 1.46% (10.2 mV); estimate with scaled SRAM power at most 1.55% | sign-off; estimate in doc/integration.rst |
| manufacturability rules on the routed database | zero violations | 0 trunk-layer, 0 padding, 0 reserved-track, 0 supply shapes on reserved tracks | the same | own check |
| reserved tracks for the core's routes | every fourth on M5 and M6 | 1,097 of 1,097 M5 and 548 of 548 M6 tracks whole, all open in the LEF | the same | own checks |
| clock gating | throughout | 94.1% of flops behind 124 gates, every ungated flop with a listed reason | the same | own check |
| outline | 29,270 to 29,870 um2 | 29,568 um2 (210.6 x 140.4 um) | the same | sign-off goal |
| starting utilization, aspect | 52%, 1.5 | 52.2%, 1.500 | the same | own floorplan check |
| cells | about 50,000 (ceiling 100,000) | 38,204 synthesized, 44,112 placed, `FTQ_DEPTH` 32 | 38,177 synthesized, 44,572 placed | sign-off |
| hold cells | | 1,279 (181 on scan connections, 461 at SRAM inputs, 636 on functional connections, 1 shared) | 1,309 (166, 410, 732, 1) | own report, runs/13 and runs/16 |
| scan | 12 chains | 12 chains of 1,306 flops, all shift | the same | own check |
| DRC, LVS, routing, antennas | clean | clean, no router marker; ASAP7 has no antenna rules | the same | sign-off |
| throughput, sustained workload | 100 blocks per 100 cycles | 100 | 100 | sign-off bench |
| worst override bubbles | <= 3 | 2 | 2 | sign-off bench |
| worst redirect latency | <= 4 cycles | 4 | 4 | sign-off bench |
| mutants caught, all / control | >= 85% / >= 70% | 100% (30 of 30) / 95% (19 of 20) | the same | sign-off |
| coverage, lines / branches | >= 90% | 100% / 99.7% | the same | sign-off |
| design faults caught | every one | 4 of 4 | 4 of 4 | sign-off |
| power, sustained workload at TT | | 58.2 mW, 51.4 mW of it the SRAMs | 65.2 mW, 57.0 mW of it the SRAMs | sign-off |

Figures of the 850 MHz column come from runs/14 on cfa2686, whose database
runs/18 rebuilt byte for byte; those of the 1ghz column from runs/17 on 4df53f2,
and the hold cells from runs/16 on the same layout. The margins of the four
known risks are in doc/integration.rst, "Known risks" and "Speed grade 1ghz".
The worst setup path of both grades runs from `rst_n`.

## What is closed and open

Closed: the specification, interface and review table (doc/), the RTL of every
unit at full size with all 13 macros, the self-checking testbench with its
reference model, the constraints of both modes, the flow from synthesis
through clock tree, routing, ECO and GDS to the hand-off views, the project's
own checks, and a whole sign-off run that passes for each speed grade.
signoff/pending is empty.

Closed since release 1.0:

- The 1ghz speed grade: its period in a file of its own that both mode files
  read, its build folder, design description and sign-off configuration, and a
  signed-off layout at 1,000 ps with no RTL change (runs/16, runs/17).
- After each setup repair, the flow gives a port whose buffer the repair took
  out a buffer again (runs/16).
- The ECO stage routes again any clock trunk net that leaves the trunk layers
  beyond a landing, by the rule of the own manufacturability check (runs/16).
- `make report-paths` gives the worst path of each class at any stage, and
  `make report-margins` now separates the loop from a register into `pc` from
  the reset path into `pc`. The integration notes had given the reset path's
  +113.3 ps as release 1.0's loop margin; the loop itself has +189.8 ps.
- CI also runs the 1ghz grade through scan stitching, with its floorplan check
  and early sign-off, beside release 1.0's early sign-off (799 s in all).

Open, and known:

- The 1ghz grade's SRAM power and static drop at 1 GHz are an estimate by hand
  (doc/integration.rst, "Power and static drop at 1 GHz").
- At 1 GHz the `be_redirect_target` inputs load up to 9.5 fF, since the repair
  moved their buffers away from the pins (doc/integration.rst).

- Mutant 93 survives, probably equivalent, with the argument in runs/12.
- The corrector's accuracy guarantee holds only when each run of a branch is
  predicted after the update of the run before. A loop shorter than
  `FTQ_DEPTH` + 3 blocks is predicted ahead of its own updates (doc/spec.rst,
  "Prediction accuracy").
- An update below three buffered entries waits for idle table ports, so while
  the pipe runs with no idle cycle it can wait until later commits fill the
  buffer to three (doc/spec.rst, "Updates").
- A redirect with `be_redirect_keep` at 0 that names an already committed entry
  corrupts the queue pointers. The integration notes forbid it, and the RTL
  does not guard against it.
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
testbench, the mutants and coverage, the flow through global placement and
scan stitching with the floorplan check, the equivalence proof of the stitched
netlist against the RTL, and the early sign-off of the stitched placement in
both modes. The 1ghz grade's flow through scan stitching, with its floorplan
check and bad cases and its early sign-off, runs beside that early sign-off. On a clean checkout of 5af6539 and an otherwise idle machine,
`.ci/run` passed in 799 s, within the 20 minutes that CI should take. Run one
after the other, as at 3a6e8c4, the same steps took 1,199 s.

| command | what it does |
|---|---|
| `make bench` | every testbench run in the simulator |
| `make place` | synthesis through placement repair, in `build/flow/` |
| `make layout` | the whole flow to GDS and the hand-off views in `build/flow/views/` |
| `make signoff` | a clean rebuild, the whole sign-off and the own checks |
| `make checks checks-cases` | the own checks and their bad-input cases |
| `make report-margins` | the slack of the known timing risks, on the views |
| `make report-paths` | the worst path of each class at SS on a stage (`REPORT_STAGE`, default `7_place`) |

Each of these takes `GRADE=1ghz` for the 1ghz speed grade, which builds in
`build/1ghz/` and signs off with `signoff/sirente_bpu_1ghz.toml` and
`design_1ghz.json`. Without it they build release 1.0's 850 MHz grade, whose
database stays byte for byte the released one.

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
| views/ | the released LEF abstract and Liberty views, the 1ghz grade's in views/1ghz/ |
| tools/ | the tool-specific make includes, scripts and hooks |
| scripts/, tests/ | own checks, their testbenches, bad-input cases and design faults |
| signoff/ | sign-off configurations of both grades, their shared entries, locked limits and pending items |
| doc/ | specification, interface, review table, integration notes |
| runs/ | the table of runs, a record of each, and the recorded sign-off figures |

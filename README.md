# Sirente-BPU

**Release 1.0**, signed off on commit cfa2686 (runs/14, runs/15). Its hand-off
views are in `views/` and `make layout` builds all of them (see below).

Sirente-BPU is the decoupled branch-prediction unit of a server CPU core. Each
cycle of its 850 MHz clock it predicts one 32-byte fetch block and writes it to
a 32-entry fetch target queue that runs ahead of instruction fetch. It holds a
32-entry micro-BTB, a four-way main BTB, a TAGE direction predictor with a
bimodal base and a statistical corrector, a two-table ITTAGE, a 32-entry return
stack and a 128-bit global history. It is one flat ASAP7 block of 44,112 placed
cells and 13 SRAM macros, with a register port on its own 100 MHz clock and 12
scan chains.

![Routed layout](doc/layout.png)

The picture shows the routed block: BTB and ITTAGE macros in the west pair of
columns, TAGE, bimodal and corrector macros in the east pair, the FTQ metadata
register file at the south of the center, and the M8 and M9 power straps.

## Release 1.0

**Status: signed off and released.** Release 1.0 is commit cfa2686. From a
clean checkout, `make signoff SIGNOFF_ARGS=--record` rebuilt it and gave
SIGNOFF PASS, with every own check passing (runs/14), and `signoff run
signoff/sirente_bpu.toml --release` then passed with signoff/pending empty
(runs/15). Every figure below comes from that run. One bad-input case of the
abstract check could not build its input in that run, since no reserved track
is cut, and was rewritten to cut one (d54b13e); it then failed the check as it
must on the same database. Later commits change documents, run records and bad
cases only. The RTL was frozen at 39485ae and changed once since, at 7f26227
(doc/spec.rst, "RTL freeze").

The hand-off is the RTL, the constraints, the flow scripts, the routed database
that `make layout` rebuilds, the manufacturability report and the views.
`make layout` writes every view to `build/flow/views/`: the routed netlist, the
GDS, the LEF abstract, a Liberty view and a SPEF file at each of SS, TT and FF,
and an SDC for each of `func` and `shift`. The LEF abstract and the three
Liberty views are also committed in `views/`, and each whole sign-off proves
them equal to the ones it has just built. doc/integration.rst tells you how to
place, connect and time the block.

What the release does not check:

- Timing at the SRAMs uses their typical-only views, with 10% of cell derate on
  them at every corner, so every path that touches a macro is an estimate.
- SRAM power is the specification's figure (1.5 mW for each 256x64, 1.0 mW for
  each 256x32, 0.6 mW for the register file), not a model, so power and static
  IR drop are estimates at the macros.
- Sign-off's DRC judged 66 of the die's 330 windows, which it draws, and set
  aside 38,698 markers in 16 rules that stock ASAP7 blocks also break.
- The SRAMs are black boxes in the GDS and in LVS, and ASAP7 has no LVS deck,
  so LVS traces metal and vias to the cells' pins and extracts no device.
- The Liberty views model `func` only. `shift` must be timed flat with the
  netlist, SPEF and `shift` SDC, and a plain timing session leaves the 22,154
  endpoints behind clock gates untimed in `shift` (runs/11).
- The LEF abstract was not read into a top-level router.
- Mutant 93 rests on an equivalence argument and a side-by-side simulation, not
  on a formal proof (runs/12).

| target | limit | measured | source |
|---|---|---|---|
| setup at SS, 5% OCV, both modes | slack >= 0 | +115.6 ps (`func`), +1,049.5 ps (`shift`) | sign-off, runs/14 |
| hold at SS, TT and FF | slack >= 0 | +6.40 ps at FF, +16.4 ps at TT, +23.1 ps at SS | sign-off, runs/14 |
| clock insertion delay, SRAM clock pins included | <= 350 ps | 307.6 ps SS, 230.9 ps TT, 187.5 ps FF | own check, runs/14 |
| clock skew, SRAM clock pins included | <= 80 ps | 55.8 ps SS, 45.0 ps TT, 39.8 ps FF | own check, runs/14 |
| port budgets (fetch 470 ps, back end 640 ps, register port 4.5 ns) | sdc, constrained, slack | pass in both modes | sign-off, runs/14 |
| SLVT share | <= 35% of cells | 0.33% (146 of 44,112 cells) | own check, runs/14 |
| static IR drop | <= 2% per rail | 1.23% (8.61 mV) | sign-off, runs/14 |
| manufacturability rules on the routed database | zero violations | 0 trunk-layer, 0 padding, 0 reserved-track, 0 supply shapes on reserved tracks | own check, runs/14 |
| reserved tracks for the core's routes | every fourth on M5 and M6 | 1,097 of 1,097 M5 and 548 of 548 M6 tracks whole, all open in the LEF | own checks, runs/14 |
| clock gating | throughout | 94.1% of flops behind 124 gates, every ungated flop with a listed reason | own check, runs/14 |
| outline | 29,270 to 29,870 um2 | 29,568 um2 (210.6 x 140.4 um) | sign-off goal, runs/14 |
| starting utilization, aspect | 52%, 1.5 | 52.2%, 1.500 | own floorplan check, runs/14 |
| cells | about 50,000 (ceiling 100,000) | 38,204 synthesized, 44,112 placed, `FTQ_DEPTH` 32 | sign-off, runs/14 |
| hold cells | | 1,279 (181 on scan connections, 461 at SRAM inputs, 636 on functional connections, 1 shared) | own report, runs/13 |
| scan | 12 chains | 12 chains of 1,306 flops, all shift | own check, runs/14 |
| DRC, LVS, routing, antennas | clean | clean, no router marker; ASAP7 has no antenna rules | sign-off, runs/14 |
| throughput, sustained workload | 100 blocks per 100 cycles | 100 | sign-off bench, runs/14 |
| worst override bubbles | <= 3 | 2 | sign-off bench, runs/14 |
| worst redirect latency | <= 4 cycles | 4 | sign-off bench, runs/14 |
| mutants caught, all / control | >= 85% / >= 70% | 100% (30 of 30) / 95% (19 of 20) | sign-off, runs/14 |
| coverage, lines / branches | >= 90% | 100% / 99.7% | sign-off, runs/14 |
| design faults caught | every one | 4 of 4 | sign-off, runs/14 |
| power, sustained workload at TT | | 58.2 mW, 51.4 mW of it the SRAMs | sign-off, runs/14 |

The margins of the four known risks of the specification are in
doc/integration.rst, "Known risks". The worst setup path of the block now runs
from `rst_n`, where hold repair put its delay at the root of the reset tree
(runs/13).

## What is closed and open

Closed: the specification, interface and review table (doc/), the RTL of every
unit at full size with all 13 macros, the self-checking testbench with its
reference model, the constraints of both modes, the flow from synthesis
through clock tree, routing, ECO and GDS to the hand-off views, the project's
own checks, and a whole sign-off run that passes. signoff/pending is empty.

Closed since the last release of figures:

- The outline goal holds (29,568 um2).
- The scan chains are ordered by clock gate and then by leaf buffer, which took
  the hold cells from about 15,300 to 1,279 (runs/13).
- The power grid's via stacks keep every reserved M5 and M6 track whole, and
  the router ends with no marker of any kind (runs/10).
- An own check measures clock gating, and a missing router hook stops its
  stage.
- Mutants 31 and 20 are caught, and mutant 93 has an equivalence argument
  (runs/12). Four design faults are planted in every whole sign-off.
- The LEF abstract leaves the reserved tracks open, the Liberty views carry
  the block's wires, and the SDC views read alone (runs/11). The views are
  committed, and the default thread count builds the signed-off database.

Open, and known:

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
both modes.

| command | what it does |
|---|---|
| `make bench` | every testbench run in the simulator |
| `make place` | synthesis through placement repair, in `build/flow/` |
| `make layout` | the whole flow to GDS and the hand-off views in `build/flow/views/` |
| `make signoff` | a clean rebuild, the whole sign-off and the own checks |
| `make checks checks-cases` | the own checks and their bad-input cases |
| `make report-margins` | the slack of the known timing risks, on the views |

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
| constraints/ | constraints for `func` and `shift` |
| flow/ | the layout scripts, one per stage, and their settings |
| views/ | the released LEF abstract and Liberty views |
| tools/ | the tool-specific make includes, scripts and hooks |
| scripts/, tests/ | own checks, their testbenches, bad-input cases and design faults |
| signoff/ | sign-off configuration, locked limits and pending items |
| doc/ | specification, interface, review table, integration notes |
| runs/ | the table of runs, a record of each, and the recorded sign-off figures |

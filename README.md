# Sirente-BPU

Sirente-BPU is the decoupled branch-prediction unit of a server CPU core. Each
cycle of its 850 MHz clock it predicts one 32-byte fetch block and writes it to
a 32-entry fetch target queue that runs ahead of instruction fetch. It holds a
32-entry micro-BTB, a four-way main BTB, a TAGE direction predictor with a
bimodal base and a statistical corrector, a two-table ITTAGE, a 32-entry return
stack and a 128-bit global history. It is one flat ASAP7 block of 58,230 placed
cells and 13 SRAM macros, with a register port on its own 100 MHz clock and 12
scan chains.

![Routed layout](doc/layout.png)

The picture shows the routed block: BTB and ITTAGE macros in the west pair of
columns, TAGE, bimodal and corrector macros in the east pair, the FTQ metadata
register file at the south of the center, and the M8 and M9 power straps.

**Status: signed off.** `make signoff THREADS=8 SIGNOFF_ARGS=--record`, run on
commit 7cbfe8d from a clean build, gave SIGNOFF PASS and passed every own check
(runs/08). The whole sign-off ran again on commit 7fefe15, which adds bench
runs only, on the same routed database, and passed with its figures equal to
the recorded ones (runs/09). Later commits change documents only. The RTL was frozen at 39485ae
and changed once since, at 7f26227, for review findings R12 and R13 (see
doc/spec.rst, "RTL freeze"). The figures below come from that run. Figures at
the SRAMs are estimates, because the macros have a typical timing view only and
their power is the specification's.

| target | limit | measured | source |
|---|---|---|---|
| setup at SS, 5% OCV, both modes | slack >= 0 | +130.7 ps (`func`), +1,055.0 ps (`shift`) | sign-off, runs/08 |
| hold at SS, TT and FF | slack >= 0 | +4.32 ps at FF, +14.3 ps at SS | sign-off, runs/08 |
| clock insertion delay, SRAM clock pins included | <= 350 ps | 311.8 ps SS, 233.7 ps TT, 191.7 ps FF | own check, runs/08 |
| clock skew, SRAM clock pins included | <= 80 ps | 58.1 ps SS, 48.7 ps TT, 46.3 ps FF | own check, runs/08 |
| port budgets (fetch 470 ps, back end 640 ps, register port 4.5 ns) | sdc, constrained, slack | pass in both modes | sign-off, runs/08 |
| SLVT share | <= 35% of cells | 0.44% | own check, runs/08 |
| static IR drop | <= 2% per rail | 1.37% (9.58 mV) | sign-off, runs/08 |
| manufacturability rules on the routed database | zero violations | 0 trunk-layer, 0 padding, 0 reserved-track | own check, runs/08 |
| starting utilization, aspect | 52%, 1.5 | 52.2%, 1.500 (210.6 x 140.4 um die) | own floorplan check, runs/08 |
| cells | about 50,000 (ceiling 100,000) | 38,204 synthesized, 58,230 placed, `FTQ_DEPTH` 32 | sign-off, runs/08 |
| scan | 12 chains | 12 chains of 1,306 flops, all shift | own check, runs/08 |
| DRC, LVS, routing, antennas | clean | clean; ASAP7 has no antenna rules | sign-off, runs/08 |
| throughput, sustained workload | 100 blocks per 100 cycles | 100 | sign-off bench, runs/08 |
| worst override bubbles | <= 3 | 2 | sign-off bench, runs/08 |
| worst redirect latency | <= 4 cycles | 4 | sign-off bench, runs/08 |
| mutants caught, all / control | >= 85% / >= 70% | 93.3% / 95% | sign-off, runs/09 |
| coverage, lines / branches | >= 90% | 100% / 99.7% | sign-off, runs/09 |
| power, sustained workload at TT | | 58.4 mW, 51.4 mW of it the SRAMs | sign-off, runs/08 |

Two margins back review findings R14 and R16. The worst path from `rst_n`,
which resets every `clk` flop without a register stage, has +130.8 ps at SS,
and the worst path into `pc`, which the F3 override drives, has +143.4 ps
(runs/08).

## What is closed and open

Closed: the specification, interface and review table (doc/), the RTL of every
unit at full size with all 13 macros, the self-checking testbench with its
reference model, the constraints of both modes, the flow from synthesis
through clock tree, routing, ECO and GDS to the hand-off views, the project's
own checks, and a whole sign-off run that passes. signoff/pending is empty.

Closed since: the five cases of the second plan review (R12 to R16 in
doc/design_review.rst). The redirect keep bit and the last-halfword slot rule
are built and tested, and the other three cases are shown to hold for the
design as it stands (runs/08).

Open, and known:

- Two mutants over all modules and one in control logic survive, within the
  bars (runs/09). One is outside every guarantee of the specification, one
  needs a test that was not written, and one is probably equivalent.
- An update below three buffered entries waits for idle table ports, so while
  the pipe runs with no idle cycle it can wait until later commits fill the
  buffer to three (doc/spec.rst, "Updates").
- About 15,000 of the placed cells are hold buffers, mostly on scan
  connections between flops on different gated subtrees at FF (runs/04).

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

Make `build/` a link to a folder outside the checkout (for example under
`/var/cache`) before the first build. Each stage is redone only when the
content of its inputs changes. `THREADS` sets the thread count (4 by default;
the signed-off database was built with 8).

## Tools

The project needs the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`),
OpenROAD, Verilator, KLayout, ImageMagick for the README picture, and the
sign-off command `signoff`, whose verdict SIGNOFF PASS is the only sign-off.
Synthesis, place and route, simulation and equivalence run on the tools named
in tools/README.rst, with their versions and which step each one runs;
everything that names them lies in tools/.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | the RTL, one module per file |
| macros/ | simulation models of the three macro types |
| tb/, model/ | the testbench and its reference model |
| constraints/ | constraints for `func` and `shift` |
| flow/ | the layout scripts, one per stage, and their settings |
| tools/ | the tool-specific make includes, scripts and hooks |
| scripts/, tests/ | own checks, their testbenches and bad-input cases |
| signoff/ | sign-off configuration, locked limits and pending items |
| doc/ | specification, interface, review table, integration notes |
| runs/ | the table of runs, a record of each, and the recorded sign-off figures |

# Sirente-BPU

Sirente-BPU is the decoupled branch-prediction unit of a server CPU core. Each
cycle of its 850 MHz clock it predicts one 32-byte fetch block and writes it to
a 32-entry fetch target queue that runs ahead of instruction fetch. It holds a
32-entry micro-BTB, a four-way main BTB, a TAGE direction predictor with a
bimodal base and a statistical corrector, a two-table ITTAGE, a 32-entry return
stack and a 128-bit global history. It is one flat ASAP7 block of about 41,000
cells and 13 SRAM macros, with a register port on its own 100 MHz clock and 12
scan chains.

![Placed layout](doc/layout.png)

The picture shows the placement of run 02: BTB and ITTAGE macros in the west
pair of columns, TAGE, bimodal and corrector macros in the east pair, the FTQ
metadata register file at the south of the center, and the M8 and M9 power
straps.

**Status: not signed off.** The design is placed, not yet routed. The figures
below come from commit 25d8bbf unless a row says otherwise.

| target | limit | measured | run |
|---|---|---|---|
| setup at SS, `func`, 5% OCV, placed, ideal clocks | WNS >= 0 (>= -59 ps at placement) | +163.8 ps, TNS 0 | runs/02 |
| hold at SS and FF | >= 0 | -7.9 ps at SS, ideal clocks, not yet repaired | runs/02 |
| clock insertion delay / skew, SRAM pins included | <= 350 ps / <= 80 ps | not measured (no clock tree yet) | |
| port budgets, drivers, loads, derates (early sign-off, both modes) | sdc, constrained, exceptions pass | pass | CI early sign-off on run 02's stitched placement |
| SLVT share | <= 35% of cells | 0.6% | runs/02 |
| starting utilization, aspect | 52%, 1.5 | 52.0%, 1.500 (210.98 x 140.67 um die) | runs/02 |
| cells | about 50,000 (ceiling 100,000) | 38,440 synthesized, 41,220 placed, `FTQ_DEPTH` 32 | runs/02 |
| scan | 12 chains | 12 chains of 1,305 or 1,306 flops | runs/02 |
| throughput, sustained workload | 100 blocks per 100 cycles | 100 | sign-off bench run at 716f7f9 |
| worst override bubbles | <= 3 | 2 | sign-off bench run at 716f7f9 |
| worst redirect latency | <= 4 cycles | 4 | sign-off bench run at 716f7f9 |
| mutants caught, all / control | >= 85% / >= 70% | 10% / 65% | sign-off mutants run at 716f7f9 |
| equivalence, stitched netlist against the RTL | proved | proved | CI |
| static IR drop | <= 2% per rail | not measured (no routed database) | |
| manufacturability rules on the routed database | zero violations | not measured (no routed database) | |

## What is closed and open

Closed: the specification, interface and review table (doc/), the RTL of every
unit at full size with all 13 macros, the self-checking testbench with its
reference model (all 12 runs pass), the constraints of both modes, and the flow
through placement on the designed floorplan, which meets the placed setup
target.

Open: mutant detection (signoff/pending), clock tree, routing, GDS, the full
sign-off run, the project's own checks on the routed database, coverage, and
the hand-off views. signoff/pending lists every known miss with its figure.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command on the lock, the design description, the
testbench and the mutants, the flow through global placement and scan
stitching with the floorplan check, the equivalence proof of the stitched
netlist against the RTL, and the early sign-off of the stitched placement in
both modes. `make place` builds the placed database under `build/flow/`,
`make bench` runs the testbench, and `make picture` draws the layout.

Make `build/` a link to a folder outside the checkout (for example under
`/var/cache`) before the first build. Each stage is redone only when the
content of its inputs changes.

## Tools

The project needs the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`),
OpenROAD, Verilator, KLayout, and the sign-off command `signoff`, whose verdict
SIGNOFF PASS is the only sign-off. Synthesis, place and route, simulation and
equivalence run on the tools named in tools/README.rst, with their versions and
which step each one runs; everything that names them lies in tools/.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | the RTL, one module per file |
| macros/ | simulation models of the three macro types |
| tb/, model/ | the testbench and its reference model |
| constraints/ | constraints for `func` and `shift` |
| flow/ | the layout scripts, one per stage, and their settings |
| tools/ | the tool-specific make includes and scripts |
| scripts/, tests/ | own checks and their bad-input cases |
| signoff/ | sign-off configuration, locked limits and pending items |
| doc/ | specification, interface, review table, integration notes |
| runs/ | the table of runs and a record of each |

# Sirente-BPU

Sirente-BPU is the decoupled branch-prediction unit of a server CPU core. Each
core clock cycle it predicts one 32-byte fetch block into a 32-entry fetch
target queue (FTQ) ahead of instruction fetch, from a micro-BTB, a four-way
BTB, a TAGE predictor with a bimodal base and a statistical corrector, a
two-table ITTAGE, a return stack and a 128-bit history. It is one flat ASAP7
block of about 44,000 placed cells and 13 SRAM macros, with a 100 MHz register
port and 12 scan chains, in two speed grades and a compact derivative, the
latter also with spare cells for metal-only fixes, at 850 MHz and at 1 GHz.
Release 2.5, the compact derivative at 1 GHz with six RTL repairs, is the
current one.

![Routed layout, 850 MHz](doc/layout.png)

The routed 850 MHz grade: BTB and ITTAGE macros in the west columns, TAGE,
bimodal and corrector macros in the east, FTQ metadata south of the center.
The 1ghz grade has the same floorplan ([picture](doc/layout_1ghz.png)), the
compact derivative the same arrangement on a 13% smaller die
([2.0](doc/layout_compact.png), [2.1](doc/layout_compact_spares.png),
[2.2](doc/layout_compact_1ghz.png), [2.5](doc/layout_compact_repaired.png)).

## Targets and results

| target | limit | release 1.2, 850 MHz with the ECO | release 1.3, 1ghz with the ECO | release 2.2, compact with spares, 1ghz | release 2.5, 2.4 with the ITTAGE rows and table 2's tag mended | rehearsal, metal-only ECO (not released) | check | runs |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| core clock period | 1,176 ps; grade 1ghz 1,000 ps | 1,176 ps | 1,000 ps | 1,000 ps | 1,000 ps | 1,176 ps | sign-off | 20, 22, 29, 33, 27 |
| setup at SS, 5% OCV, `func` / `shift` | slack >= 0 | +36.9 / +1,049.5 ps | +17.2 / +878.8 ps | +33.4 / +874.6 ps | +31.0 / +879.5 ps | -9.9 (listed) / +1,049.8 ps | sign-off | 20, 22, 29, 33, 27 |
| hold at FF, TT, SS | slack >= 0 | +6.40, +16.4, +22.8 ps | +6.86, +12.7, +13.7 ps | +14.4, +21.3, +33.2 ps | +12.7, +19.5, +25.7 ps | +10.24, +16.7, +18.8 ps | sign-off | 20, 22, 29, 33, 27 |
| ECO cells added, removed, moved, resized, and nets rerouted | goals at twice each estimate, none removed or moved (850 MHz: 126 cells, 226 nets; 1ghz: 124 cells, 664 resized, 302 nets; metal-only: no cell, 148 nets) | 43, 0, 0, 0, and 63 nets | 115, 0, 0, 27, and 215 nets | - | - | 0, 0, 0, 0, and 134 nets | sign-off | 20, 22, 29, -, 27 |
| frozen ports, pins, pin order, outline, clock tree and placement | unchanged | unchanged | unchanged | - | - | unchanged, base layers too | sign-off | 20, 22, 29, -, 27 |
| clock insertion delay at SS, TT, FF, SRAM clock pins included | <= 350 ps | 307.6, 230.9, 187.5 ps | 302.9, 225.7, 184.2 ps | 295.9, 219.3, 179.6 ps | 307.2, 226.2, 182.1 ps | - | own check | 20, 22, 29, 33, - |
| clock skew at SS, TT, FF, SRAM clock pins included | <= 80 ps | 55.8, 45.0, 39.8 ps | 66.4, 50.3, 43.5 ps | 62.4, 47.1, 42.4 ps | 47.1, 39.0, 36.0 ps | - | own check | 20, 22, 29, 33, - |
| port budgets (fetch 470 ps, back end 640 ps, register port 4.5 ns) | sdc, constrained, slack | pass in both modes | pass in both modes | pass in both modes | pass in both modes | pass in both modes | sign-off | 20, 22, 29, 33, 27 |
| data input pin load at SS, clocks and `scan_in` aside | releases 2.2 to 2.5: <= 1.3146 fF, release 1.0's largest `be_redirect_target` pin | 3.49 fF, 3 pins over | 9.52 fF, 19 pins over | 1.08 fF (`scan_en`), none over | 1.08 fF (`scan_en`), none over | - | own check | 29, 29, 29, 33, - |
| SLVT share | <= 35% of cells | 0.43% (189 of 44,155) | 8.98% (4,013 of 44,687) | 13.18% (6,352 of 48,179) | 13.09% (6,897 of 52,683) | - | own check | 20, 22, 29, 33, - |
| static IR drop | <= 2% per rail | 1.23% (8.61 mV) | 1.46% (10.2 mV) | 1.64% (11.5 mV) | 1.66% (11.6 mV) | 1.23% (8.61 mV) | sign-off | 20, 22, 29, 33, 27 |
| trunk-layer, padding and reserved-track violations, supply shapes on reserved tracks | 0 | 0 | 0 | 0 | 0 | - | own check | 20, 22, 29, 33, - |
| whole reserved tracks, M5 / M6 | every fourth track | 1,097 of 1,097 / 548 of 548 | 1,097 of 1,097 / 548 of 548 | 1,023 of 1,023 / 511 of 511 | 1,023 of 1,023 / 511 of 511 | - | own check | 20, 22, 29, 33, - |
| clock gating | throughout | 94.06% of flops | 94.06% of flops | 94.06% of flops, 93.84% with the 36 spares | 94.16% of flops, 93.96% with the 36 spares | - | own check | 20, 22, 29, 33, - |
| outline | 29,270 to 29,870 um2; compact 25,300 to 26,100 um2 | 29,568 um2 (210.6 x 140.4 um) | 29,568 um2 | 25,718 um2 | 25,718 um2 (196.4 x 130.95 um) | 25,718 um2 | sign-off goal | 20, 22, 29, 33, 27 |
| cells, synthesized / placed | about 50,000 (ceiling 100,000) | 38,547 / 44,155 | 38,423 / 44,687 | 38,423 / 48,179 | 41,725 / 52,683 | 38,547 / 46,176 | sign-off | 20, 22, 29, 33, 27 |
| scan | 12 chains | 12 chains of 1,306 flops, all shift | 12 chains of 1,306 flops, all shift | 12 chains of 1,309 flops, all shift | 12 chains of 1,386 or 1,387 flops, all shift | - | own check | 20, 22, 29, 33, - |
| DRC, LVS, routing | clean | clean | clean | clean | clean | clean | sign-off | 20, 22, 29, 33, 27 |
| antennas | clean | not applicable | not applicable | not applicable | not applicable | not applicable | sign-off | 20, 22, 29, 33, 27 |
| throughput, sustained workload | 100 blocks per 100 cycles | 100 | 100 | 100 | 100 | 100 | sign-off bench | 20, 22, 29, 33, 27 |
| update engine takes the table ports | when prediction leaves them idle or the buffer of four is full | from three entries (listed miss) | from three entries (listed miss) | from three entries (listed miss) | from three entries (listed miss): `CNT_STALL` +2 and two one-cycle gaps in the `update_stall` test | from three entries (listed miss) | bench test, not in sign-off | -, -, -, 33, - |
| worst override bubbles | <= 3 | 2 | 2 | 2 | 2 | 2 | sign-off bench | 20, 22, 29, 33, 27 |
| worst redirect latency | <= 4 cycles | 4 | 4 | 4 | 4 | 4 | sign-off bench | 20, 22, 29, 33, 27 |
| mutants caught, all / control | >= 85% / >= 70% | 100% (30 of 30) / 95% (19 of 20) | 100% (30 of 30) / 95% (19 of 20) | 100% (30 of 30) / 95% (19 of 20) | 100% (30 of 30) / 95% (19 of 20) | 100% (30 of 30) / 95% (19 of 20) | sign-off | 19, 22, 29, 33, 27 |
| coverage, lines / branches | >= 90% | 100% / 99.7% | 100% / 99.7% | 100% / 99.7% | 100% / 100% | 100% / 99.7% | sign-off | 19, 22, 29, 33, 27 |
| design faults caught | every one | 5 of 5, the guard's removal included | 5 of 5 | 5 of 5 | 5 of 5 | 5 of 5 | sign-off | 20, 22, 29, 33, 27 |
| power, sustained workload at TT |  | 58.251 mW | 65.189 mW | 65.338 mW | 65.759 mW | 58.27 mW | sign-off | 20, 22, 29, 33, 27 |

The columns of releases 1.0, 1.1, 2.0, 2.1, 2.3 and 2.4 are in [Runs](runs/README.rst),
"Figures of releases 1.0, 1.1, 2.0, 2.1, 2.3 and 2.4". Figures come from runs 20
(c91159e), 22 (955726a), 29 (4b3ac72), 33 (8499640) and 27 (2569abf), column by
column, unless the runs column names another; a dash marks a figure that is
not recorded or does not apply. Each release commit leaves the build inputs of
its run's commit unchanged, and runs 20, 22, 24, 25, 29 and 31 rebuilt the
earlier released databases byte for byte. The kit has no antenna rules.

## Release status

| release | commit | grade | ECO | runs |
|---|---|---|---|---|
| 1.0 | cfa2686 | 850 MHz | none | 14, 15 |
| 1.1 | 45c957a | 850 MHz (release 1.0's database) and 1ghz | none | 17, 18 |
| 1.2 | 11ad003 | 850 MHz | `stale_redirect` | 19, 20 |
| 1.3 | 4f6a1e8 | 1ghz | `stale_redirect` | 21, 22 |
| 2.0 | 7cb63df | 850 MHz, compact outline | `stale_redirect` synthesized with the rest | 23, 24 |
| 2.1 | 2685ced | 850 MHz, compact outline with spare cells | as 2.0 | 25, 26, 27 |
| 2.2 | 5f57441 | 1ghz, compact outline with spare cells | as 2.0 | 28, 29 |
| 2.3 | ea91e3a | as 2.2 | as 2.0, with the RTL repairs (`rtl_repairs`) | 30, 31 |
| 2.4 | 442592f | as 2.2 | as 2.3, with the ITTAGE index mended among the RTL repairs | 32 |
| 2.5 | 8499640 | as 2.2 | as 2.3, with the ITTAGE rows and table 2's tag mended among the RTL repairs | 33 |

Releases 1.2 and 1.3 add the `stale_redirect` ECO, which empties the FTQ on a
redirect that names an entry the queue no longer holds, where 1.0 and 1.1 left
its pointers corrupt ([Sirente-BPU interface](doc/interface.rst), "Entries the
FTQ does not hold"). Releases 2.0 to 2.2 are the compact derivative, release
1.2's function on a 196.4 x 130.95 um die. Release 2.1 adds 1,772 spare cells
to the base layers ([picture](doc/spares_compact_spares.png), map in
`views/compact_spares/spare_map.csv`) and a metal-only ECO stage. Rehearsed on
a base of release 1.0's function, the stage applied the guard with no cell
added, moved or resized and the base layers frozen, but misses 850 MHz by
9.9 ps after eight attempts (runs 26 and 27). Release 2.2 is release 2.1 at
1 GHz, with the macro clocks sized to their lead (skew 62.4 ps at SS against
2.1's 78.2) and every input port's buffer fixed at its pin; the spare plan was
rehearsed at 850 MHz only. Release 2.3 is release 2.2 with five repairs of
the RTL, made as patches (`eco/rtl_repairs`) and laid out on release 2.2's
core: the register port waits for `reg_rst_n` at power-up, each ITTAGE entry
serves one slot, a mispredicted block's update clears the BTB entries it
passed without their transfer, the micro-BTB holds one entry per start
address, and a redirect or correction restores the whole return stack.
Release 2.4 adds a sixth repair, laid out anew on the same outline: each
ITTAGE row also takes the low 8 bits of its table's tag fold, so the phases
of a history whose period divides 8 no longer share one row. Release 2.5
mends that repair, laid out anew on the same outline: each ITTAGE row takes
bits 8 to 1 of the tag fold, so the 8 newest history bits reach it, and table
2's tag also takes table 1's index fold, so histories that differ only in a
bit of the last 16 and in the bit 24 or 48 older no longer share table 2's
entry. Releases 1.0 to 2.4 keep their layouts and the faults that later
releases repair. The [Sirente-BPU
integration notes](doc/integration.rst) give each release's changes at the
boundary and the metal-only procedure. Releases are named by their commits,
without tags.

## What is closed and open

Closed: the specification and review, the RTL, testbench and model, the
constraints, the flow to the views, the own checks, and a passing whole
sign-off of releases 1.0 to 2.5, with the metal-only ECO stage. The six RTL
repairs of release 2.5, each with a bench test that fails without it.

Open, each item with its cause in
[Sirente-BPU integration notes](doc/integration.rst), "Known limitations":

- The update engine takes the ports from three buffered entries, not only at a full buffer (`update_stall` fails).
- Releases 1.0 to 2.2 keep the five faults that release 2.3 repairs; releases 1.0 to 2.4 keep table 2's shared entries, releases 1.0 to 2.3 the ITTAGE index and release 2.4 the rows without the newest history bits, which release 2.5 mends.
- The metal-only rehearsal misses 850 MHz at SS (signoff/pending); none at 1 GHz.
- Releases 1.0 and 1.1 have no guard on a committed entry; the guard's limits and bench gaps.
- Timing and power at the SRAMs are estimates, at 1 GHz partly by hand.
- DRC judges sampled windows, LVS extracts no device, Liberty is `func` only.
- The `be_redirect_target` load of releases 1.1 and 1.3, and the `scan_in` hold margin.
- Gaps in the bench, the reference model and the mutants (mutant 93).
- The corrector's accuracy limit, update waits, 253 ungated flops, scan wiring.
- Release 2.1's clock skew at SS (78.2 of 80 ps), fixed in release 2.2's flow; no antenna check.
- The shift SDC views of releases 1.x refer port budgets to gated registers.

## Building and testing

CI runs `make ci` through `.ci/run`. It runs the sign-off command's source
checks on the base copy and, without coverage, on release 2.5's patched copy.
Then it runs the flow through scan stitching, with the floorplan check and the
early sign-off, for the 850 MHz grade, the 1ghz grade and release 2.5
(releases 2.0 to 2.4, which share its outline, floorplan and spares, are not
in CI), the equivalence proof of the 850 MHz grade's stitched netlist, and the
check that the settings added for releases 2.2 to 2.5 stay off for every
released configuration. `.ci/run` fails if `make ci` takes over 1,200 s; on a clean
clone of 8499640 it took 600 s (run 33).
Routed layouts, the ECOs and whole sign-offs run only in `make signoff` and
`make eco` (run 33). The database ECO scripts that release 2.5 does not use
stay outside the build and CI: the `stale_redirect` netlist edit
(`eco/stale_redirect/netlist.tcl`) runs at 61bdf27, where run 31 rebuilt
releases 1.2 and 1.3 with it, and the metal-only cut and cone
(`eco/stale_redirect/cut.tcl`, `cone.v`) ran last on the rehearsal at 2569abf
(run 27) and in the shortage case at 7329c1f (run 28).

| command | what it does |
|---|---|
| `make bench` | every testbench run in the simulator; `BENCH_DESIGN=design_compact_repaired.json` for release 2.5's patched bench (after `make eco-src ECO=rtl_repairs`) |
| `make layout` | the whole flow to GDS and the hand-off views in `build/flow/views/` |
| `make signoff` | a clean rebuild, the whole sign-off and the own checks |
| `make checks checks-cases` | the own checks and their bad-input cases |
| `make eco ECO=stale_redirect` | the ECO on the grade's released database, in `build/eco/stale_redirect/`; metal-only on an outline with spares |
| `make eco-metal-case` | the metal-only stage on too few spares, which must stop and name the short types |
| `make report-eco-paths ECO=stale_redirect` | the ECO'd layout's failing setup paths at SS on the sign-off run's parasitics, grouped by register |

Each of these takes `GRADE=1ghz` for the 1ghz grade (in `build/1ghz/`), or
`OUTLINE=compact`, `compact_spares`, `compact_1ghz`, `compact_repaired` or
`compact_rehearsal` for release 2.0, 2.1, 2.2, 2.5 or the rehearsal base (in
`build/OUTLINE/`). `make signoff
ECO=stale_redirect` signs off the ECO on the rebuilt grade or rehearsal base.
Make `build/` a link to a folder outside the checkout (say under `/var/cache`)
first, and keep `THREADS` at 8: the router's result depends on it.

## Tools

The project needs the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`),
OpenROAD and OpenSTA, Verilator, KLayout, ImageMagick for the README picture,
and the sign-off command `signoff`, whose verdict SIGNOFF PASS is the only
sign-off. [Tools](tools/README.rst) gives the synthesis, place and route,
simulation and equivalence tools, their versions and the step each one runs,
and everything that names them lies in tools/.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/, macros/ | the RTL, one module per file, and simulation models of the three macro types |
| tb/, model/ | the testbench and its reference model |
| constraints/ | constraints for `func` and `shift`, and each speed grade's period |
| flow/ | the layout scripts, one per stage, the metal-only ECO stage, their settings, and each outline's settings over them |
| eco/ | each ECO's patches of the RTL and bench, its netlist edit, and its cone and cut for a metal-only ECO; the RTL repairs of release 2.5 in eco/rtl_repairs/ |
| views/ | the released LEF abstract and Liberty views, the 1ghz grade's in views/1ghz/, the ECO's in views/stale_redirect/ and views/1ghz/stale_redirect/, release 2.0's in views/compact/, release 2.1's, 2.2's and 2.5's with their spare maps in views/compact_spares/, views/compact_1ghz/ and views/compact_repaired/ |
| tools/ | the tool-specific make includes, scripts and hooks |
| scripts/, tests/ | own checks, their testbenches, bad-input cases and design faults |
| signoff/ | sign-off configurations of both grades, their ECOs, releases 2.0, 2.1, 2.2 and 2.5 and the rehearsal, their shared entries, locked limits and pending items |
| doc/ | specification, interface, review table, integration notes |
| runs/ | the table of runs, a record of each, and the recorded sign-off figures |

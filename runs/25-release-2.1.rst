Run 25: release 2.1, the compact derivative with spare cells
=============================================================

Release 2.1 is release 2.0 with the 1,772 spare cells of the specification's
"Spare cells" section in its base layers. This record gives its layout against
release 2.0's at each stage, the rehearsal base beside it, the cause and fix of
the clock trunks' reroutes, the hold readings that set the compact variants'
margin, the clean-checkout sign-off with the own checks, and the rebuild of
releases 1.0 to 2.0.

Every build here ran at the default of 8 threads, each in a build folder that
started empty under ``/var/cache``. Release 2.0's figures at each stage come
from its rebuild on 571ff9f, whose ``final.odb`` equals the released one byte
for byte (below), and its sign-off figures from run 24.

Placement and global route first
--------------------------------

The spares are placed with a firm status before global placement, so placement
packs the design's cells around them. At placement and global route:

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
     - release 2.1
     - rehearsal base
   * - setup WNS, TNS at placement
     - +102.3 ps, 0
     - +120.3 ps, 0
     - +102.8 ps, 0
   * - cells, cell area at placement
     - 41,387, 8,705.4 um2
     - 43,388, 8,905.5 um2
     - 43,023, 8,842.4 um2
   * - setup WNS, TNS at global route
     - +95.3 ps, 0
     - +114.6 ps, 0
     - +96.4 ps, 0
   * - hold WNS at global route
     - +9.6 ps
     - +9.4 ps
     - +9.3 ps
   * - overflow at global route
     - 0
     - 0
     - 0
   * - die above 100% of what detailed routing fills
     - 2.7%
     - 3.4%
     - 2.2%
   * - wire length at global route
     - 602,899 um
     - 615,307 um
     - 626,060 um
   * - cells, cell area at global route
     - 43,817, 8,998.1 um2
     - 45,394, 9,157.5 um2
     - 45,618, 9,169.6 um2

The tightest spot at global route is the same in all three, the east channel
at (155, 23) um, at 118 to 119% of what detailed routing fills. The spares are
1,772 of the 2,001 cells that release 2.1 has more at placement, the rest being
buffers of placement's repair, and the wire length at global route grows by
2.1%.

Routed, against release 2.0
---------------------------

Densities are those of ``scripts/report_regions.py`` on each routed DEF, cells
and padding over the free rows of each region, fill excluded. Sign-off figures
are the clean runs' (run 24 for release 2.0, this run for 2.1).

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
     - release 2.1
     - rehearsal base
   * - cell area at sign-off
     - 9,001.4 um2
     - 9,182.0 um2
     - \-
   * - density: all rows
     - 63.2%
     - 64.4%
     - 64.5%
   * - density: west strip, west channel, center
     - 54.0%, 69.6%, 66.6%
     - 56.7%, 69.8%, 67.6%
     - 53.8%, 67.4%, 67.7%
   * - density: east inner column, east channel, east outer column
     - 73.1%, 58.0%, 3.0%
     - 73.6%, 59.5%, 5.1%
     - 69.6%, 65.3%, 5.1%
   * - routed repair: setup, hold on the router
     - +100.0 ps, +9.1 ps
     - +118.2 ps, +11.3 ps
     - +107.2 ps, +11.6 ps
   * - hold buffers of the routed repair
     - 0
     - 187
     - 247
   * - rounds of trunk rerouting
     - 3
     - 1
     - 0
   * - setup WNS at SS, TNS (sign-off)
     - +106.9 ps, 0
     - +124.1 ps, 0
     - \-
   * - hold WNS at FF, TT, SS (sign-off)
     - +5.13, +7.27, +7.30 ps
     - +11.13, +17.34, +29.16 ps
     - \-
   * - overflow, DRC
     - 0, clean
     - 0, clean
     - 0, clean on the router
   * - wire length (sign-off)
     - 485,361 um
     - 497,429 um
     - \-
   * - power, sustained workload at TT
     - 58.35 mW
     - 58.21 mW
     - \-
   * - static drop, VDD and VSS
     - 1.23% (8.61 mV), 1.19% (8.35 mV)
     - 1.23% (8.61 mV), 1.19% (8.35 mV)
     - \-

The west strip gains 2.7 points of density and the center 1.0, the regions
with the most clusters for their rows; the west channel gains 0.2. The worst
setup path at SS is again inside a 32-bit event counter
(``u_control.g_counter[6].count[0]`` to ``count[31]``), 17 ps above release
2.0's. Hold at sign-off is 6 ps higher at FF, since the compact variants with
spares repair hold to 9 ps on the router, against 5 ps in release 2.0. The
workload's power is 0.14 mW lower. By the plan's estimate the spares' own
share is about 0.02 mW of leakage and 0.1 mW at the spare registers' clock
pins, so the rest of the layout's changes moved it by more than the spares
did.

Static drop
-----------

The sign-off command's ``ir`` item of this run:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 2334 s
     drop/VDD   1.2304 % (at most 2), 8.61 mV at u_ftq.u_meta.u_macro (108.784, 15.024)
     drop/VSS   1.1927 % (at most 2), 8.35 mV at u_ftq.u_meta.u_macro (108.784, 14.256)
     note: static, with ideal supplies: VDD over its 18 pin shapes on M9; VSS over its 18 pin shapes on M9

Run 24 recorded release 2.0's drop in the README as 1.23% (8.61 mV) without
an excerpt of the ``ir`` item. The same item, run alone on release 2.0's
rebuilt database, which equals the released one byte for byte
(``signoff run signoff/sirente_bpu_compact.toml --only ir`` on 571ff9f), reads:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1757 s
     drop/VDD   1.2303 % (at most 2), 8.61 mV at u_ftq.u_meta.u_macro (108.784, 15.024)
     drop/VSS   1.1927 % (at most 2), 8.35 mV at u_ftq.u_meta.u_macro (108.784, 14.256)

So the README's cell for release 2.0 stands, and equals release 1.0's 1.23%
(8.61 mV) to the shown digits. In releases 2.0 and 2.1 the worst node of each
rail lies at the FTQ metadata macro, whose current is the specification's
fixed SRAM power, and the spares moved the drop by 0.0001 points. Where
release 1.0's worst node lay was not recorded.

Clock trunks
------------

The routed repair reroutes each clock trunk net that leaves M6 and M7 beyond a
pin's landing window, under blocks on the lower layer, for up to three rounds
(run 23). Release 2.0's layout needed all three. Its strays all lay at one
spot over the FTQ metadata macro, where its M9 straps run, at x 103 to 112 um
and y 78 to 83 um. There the tree builder puts the 32 clock gates of the FTQ
entries and the root buffers that they drive, all within 15 by 11 um on both
release 2.0's tree and 2.1's. The tree's non-default rule doubles the spacing
on every layer of a clock net, also on a gate's hop to its root buffer, which
is a cell or two long. Those short hops, packed at one spot, take the tracks
that the trunks need to come down to their pins, and the router lands a trunk
beyond its window instead.

The fix is at that cause: on the compact variants with spares the clock tree
stage takes the non-default rule off every clock net whose pins span less
than 5 um (``clock_ndr_min_span``; 0, which keeps the rule everywhere, for the
released configurations). Such a net has no length for coupling to act on.
Release 2.0 must stay byte for byte as released, so the fix was measured on a
copy of 2.0's settings with the setting at 5 um, in a folder of its own:

.. list-table::
   :header-rows: 1

   * - layout
     - clock nets with the rule, of them under 5 um
     - rounds
     - routed repair: setup, hold on the router
   * - release 2.0
     - 65, 44
     - 3
     - +100.0 ps, +9.1 ps
   * - release 2.0 with the fix
     - 21 left
     - 0
     - +100.1 ps, +7.8 ps
   * - release 2.1 (with the fix)
     - 17, 4
     - 1
     - +118.2 ps, +11.3 ps
   * - release 2.1 without the fix
     - 17, 4
     - 0
     - +130.6 ps, +11.6 ps
   * - rehearsal base (with the fix)
     - 15, 4
     - 0
     - +107.2 ps, +11.6 ps

On release 2.0's tree the fix took the rule off 44 nets and the layout needed
no round. On the spare-cell layouts the tree builder gave the rule to 17
nets only, 4 of them short, so the fix has little to act on there: release
2.1 needed one round with it, on the leaf net ``clknet_leaf_1_clk`` (an M5
shape at (106.80, 78.67) um, at the same spot), and none without it, and the
rehearsal base none. Both layouts meet the limit of one round either way, and
this run does not show that the fix is what brings 2.1 there. Why the tree
builder gives the rule to fewer nets once the spares are placed was not found.

Hold on the router and at sign-off
----------------------------------

On release 2.0's layout B2 the router read the worst hold at +9.1 ps where
sign-off read +5.13 ps at FF, 4.0 ps optimistic (run 24). The plan therefore
set the compact variants with spares to repair hold to 9 ps on the router
(``eco_hold_margin``), 4 ps for that gap and 5 ps for a metal-only fix's
reroutes, and the metal-only stage holds 5 ps on the router. The same
comparison on the spare-cell layouts, the router's worst hold of SS and FF
after the routed repair against sign-off's worst at FF:

==============================  ==========  ==========  ===========
layout                          router      sign-off    router ahead
==============================  ==========  ==========  ===========
release 2.0 (run 24)            +9.1 ps     +5.13 ps    4.0 ps
release 2.1 (this run)          +11.3 ps    +11.13 ps   0.2 ps
rehearsal after its ECO (26)    +11.6 ps    +9.94 ps    1.7 ps
==============================  ==========  ==========  ===========

Both gaps on the spare-cell layouts are smaller than release 2.0's. The gap
moves from layout to layout with the paths that end up worst, and the compact
outline has shown 4.0 ps, so the margin stays at 9 ps: the largest gap seen
on the outline and the 5 ps that the metal-only stage keeps for its reroutes.
With it, hold at FF is +11.13 ps at sign-off on release 2.1.

Sign-off
--------

A clean checkout of 571ff9f, with ``build/`` a link to an empty folder under
``/var/cache``, ran

.. code-block:: text

   make signoff OUTLINE=compact_spares SIGNOFF_ARGS=--record

which removed the variant's folders, built the patched copy of the sources,
synthesized it, laid it out with its spares to its views and spare map,
signed off the result and ran the own checks with their bad-input cases. Its
``final.odb`` equals the development build's byte for byte
(``691ba2e61f7eddbf...``), so the committed views and spare map equal the
rebuilt ones. The sign-off command's summary:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 2 s
   PASS  rebuilt      5 of 5 items passed, 3 s
   PASS  size         2 of 2 items passed, 79 s
   PASS  placement    4 of 4 items passed, 81 s
   PASS  structure    7 of 7 items passed, 94 s
   PASS  equiv        6 of 6 items passed, 534 s
   PASS  bench        16 of 16 items passed, 584 s
   PASS  slack        36 of 36 items passed, 653 s
   PASS  lvs          7 of 7 items passed, 777 s
   PASS  routing      5 of 5 items passed, 944 s
   PASS  rtl          6 of 6 items passed, 1387 s
   PASS  drc          3 of 3 items passed, 1850 s
   PASS  constrained  19 of 19 items passed, 1866 s
   PASS  clocks       16 of 16 items passed, 1866 s
   PASS  mutants      2 of 2 items passed, 1919 s
   PASS  gatesim      24 of 24 items passed, 2023 s
   PASS  power        4 of 4 items passed, 2130 s
   PASS  ir           2 of 2 items passed, 2334 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       5 of 5 items passed, 372 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sirente_bpu_compact_spares: 30 passed; not applicable: frozen, antenna, levels, record

(The other ten checks passed as well; the excerpt leaves them out.) ``make
signoff`` ended with no error after 113 minutes, with other runs on the
machine beside it. The
structure check and equivalence passed with no entry for the spares: an
unloaded constant output is no constant output of the block, and the spare
registers are compared with ``scan_en`` at 0 (review finding S2). The worst
setup path at SS runs inside ``u_control.g_counter[6]``, at +124.1 ps, and the
worst hold path at every corner from ``u_reg_port.reg_rdata[8]`` to the scan
input of ``reg_rdata[6]``, at +11.13 ps at FF, +17.34 ps at TT and +29.16 ps at
SS. ``shift`` has +1,056.3 ps of setup at SS.

Own checks
----------

After the sign-off command the same run ran the own checks and their bad-input
cases, with no error. From its log:

.. code-block:: text

   pass: scan: 12 chains of 1309 to 1309 flops hold all 15708 scan flops
   pass: scan enable: 15708 flops through a buffer tree
   floorplan check: passed
   manufacturability check: PASS
   SS: earliest 207.4 ps at u_btb.u_way3.u_macro/clk
   SS: registers, 15632 clock pins: least 244.0 ps, greatest 285.5 ps, mean 265.1 ps
   SS: SRAMs, 14 clock pins: least 207.4 ps, greatest 249.6 ps, mean 235.9 ps
   pass: SS: insertion delay 285.5 ps, limit 350 ps
   pass: SS: skew 78.2 ps, limit 80 ps
   pass: TT: insertion delay 212.5 ps, limit 350 ps
   pass: TT: skew 59.5 ps, limit 80 ps
   pass: FF: insertion delay 171.8 ps, limit 350 ps
   pass: FF: skew 49.9 ps, limit 80 ps
   pass: SLVT 1664 of 45892 cells, 3.63% (limit 35%)
   with the 36 spare registers counted: gated 14741 of 15708 flops, 93.84%
   pass: gated 14741 of 15672 flops, 94.06% (limit 94%)
   scan shift check: PASS
   xprop check: PASS
   abstract check: PASS
   pass: func at SS: setup slack 118.36 ps, sign-off 124.13 ps, within 23.5 ps
   pass: func at FF: hold slack 11.32 ps, sign-off 11.12 ps, within 23.5 ps
   sdc views check: PASS

and every bad-input case failed its check as it must (manufacturability 4,
clock tree 1, Vt 1, clock gating 2, scan shift 1, four-state 1, abstract 2,
SDC views 2). The clock-gating check holds its 94% bound on the design's
flops and reports the share with the 36 spare registers counted in, as the
plan says (review findings S6 and S7); the bound did not move.

The skew at SS rose from 49.3 ps to 78.2 ps, within the 80 ps limit but with
1.8 ps left. The registers alone span 41.5 ps, against 33.4 ps in release 2.0;
the earliest sink is the clock pin of the BTB way-3 macro. The clock tree stage
moves a macro's clock buffer up a level of the tree when its arrival is later
than the lead allows. On release 2.0's tree each such move brought the macro
25 to 35 ps earlier, and on release 2.1's tree 42 to 50 ps, the way-3 macro
from 261.5 to 211.2 ps at the stage's estimate. Why the level above lies
farther up on release 2.1's tree was not found. Sign-off's slack and clock checks pass
with it. The step could stop at a lead; changing it would change the stage for
every release, and it was left as it is and listed in the integration notes.

The ``scan_out`` and ``fetch_valid`` clock-to-output arcs grew by up to 61 and
131 ps at SS against release 2.0's views (doc/integration.rst, "Release 2.1").

The released databases
----------------------

A clean build folder on 571ff9f rebuilt every released database with ``make
layout``, ``make eco ECO=stale_redirect``, ``make layout GRADE=1ghz``, ``make
eco ECO=stale_redirect GRADE=1ghz`` and ``make layout OUTLINE=compact``, one
after the other at 8 threads, in 23 minutes. The folder started empty, so every
stage ran, with 571ff9f's ``flow/config.tcl``, ``flow/cts.tcl``,
``flow/eco.tcl``, ``flow/global_place.tcl`` and Makefile, which release 2.1
changed.
Each database came out byte for byte as released, and each of its LEF and
Liberty views equalled the committed one:

.. code-block:: text

   9b9105e5abb6a900...  build/flow/final.odb                     (release 1.0, views/)
   5d10dc01313c7dc2...  build/1ghz/flow/final.odb                (release 1.1, views/1ghz/)
   5295915d9cbda7e3...  build/eco/stale_redirect/final.odb       (release 1.2, views/stale_redirect/)
   57363a6c072d1830...  build/eco/stale_redirect/final.def
   76c597460fb1f592...  build/1ghz/eco/stale_redirect/final.odb  (release 1.3, views/1ghz/stale_redirect/)
   2115adb61d016f85...  build/1ghz/eco/stale_redirect/final.def
   9cb23450ff089c44...  build/compact/flow/final.odb             (release 2.0, views/compact/)

CI
--

CI now runs release 2.1's flow through scan stitching, with its floorplan
check, the check's four bad cases and its early sign-off, in the slot that ran
release 2.0's (d9637dd); release 2.0 differs from 2.1 only by the spares. A
clean checkout of abdf432, with ``build/`` inside it, an empty ``HOME`` and
only ``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE`` in its
environment, ran ``.ci/run`` in 1,093 s (18 minutes 13 seconds, exit 0),
within the 20 minutes that CI may take. A one-core gate-level simulation of
run 26 ran beside it for its first ten minutes. It ran the source checks of
the base copy and of the ECO's patched copy, the 850 MHz grade's flow through
scan stitching with the floorplan check, its four bad cases and the
equivalence proof of the stitched netlist, and then the early sign-offs of
the 850 MHz grade, the 1ghz grade and release 2.1 side by side. For release
2.1:

.. code-block:: text

   pass: starting utilization 60.2% of a 25016 um2 core (15061 um2 synthesized cells and macros)
   pass: scan: 12 chains of 1309 to 1309 flops hold all 15708 scan flops
   4 passed, 0 failed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    2 of 2 items passed, 12 s
   PASS  exceptions   3 of 3 items passed, 328 s
   PASS  constrained  19 of 19 items passed, 329 s
   PASS  sdc          21 of 21 items passed, 330 s
   SIGNOFF PARTIAL sirente_bpu_compact_spares (not signed off): 5 passed; not run: ...

Release run
-----------

The clean checkout of 571ff9f was then moved to 2685ced, which adds these
records, the README's columns and release row, and the integration notes. No
stage input of release 2.1 changed, so ``make layout OUTLINE=compact_spares``
redid nothing and ``final.odb`` kept its hash (``691ba2e61f7eddbf...``). On
it, in 40 minutes:

.. code-block:: text

   signoff run signoff/sirente_bpu_compact_spares.toml --release --out build/signoff_release21

   PASS  lock         2 of 2 items passed, 2 s
   PASS  rebuilt      5 of 5 items passed, 3 s
   PASS  equiv        6 of 6 items passed, 450 s
   PASS  bench        16 of 16 items passed, 480 s
   PASS  slack        36 of 36 items passed, 534 s
   PASS  lvs          7 of 7 items passed, 613 s
   PASS  routing      5 of 5 items passed, 765 s
   PASS  drc          3 of 3 items passed, 1364 s
   PASS  rtl          6 of 6 items passed, 1372 s
   PASS  gatesim      24 of 24 items passed, 1530 s
   PASS  ir           2 of 2 items passed, 1960 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       5 of 5 items passed, 420 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS sirente_bpu_compact_spares: 31 passed; not applicable: frozen, antenna, levels

(The other checks passed as well.) The record check found the run's figures
within 2% of those that the clean run wrote to runs/signoff.csv.

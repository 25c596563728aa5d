Run 24: release 2.0, the compact derivative signed off
======================================================

The compact derivative was built three times from a clean checkout, each with
its build folder under ``/var/cache``, at the default of 8 threads:

.. code-block:: text

   make signoff OUTLINE=compact SIGNOFF_ARGS=--record

The run removes the derivative's flow and synthesis folders, builds the
patched copy of the sources, synthesizes it, lays it out to its views, signs
off the result and then runs the own checks and their bad-input cases. Each
time the routed database equalled layout B2 of run 23 byte for byte
(``final.odb`` ``9cb23450ff089c44...``), and so its LEF and Liberty views
equalled the committed ``views/compact/``.

=========  ==============================  ===================================
commit     sign-off                        own checks
=========  ==============================  ===================================
46010f5    SIGNOFF PASS, 30 passed         stopped by a restart of the machine
9de6148    SIGNOFF PASS, the same figures  all pass but the SDC views, in shift
c53ebf0    SIGNOFF PASS, the same figures  all pass, every bad-input case fails
=========  ==============================  ===================================

A first clean run, on 6a90df6, stopped short in one check. ``make signoff
OUTLINE=compact`` passes ``OUTLINE`` on to the sign-off command, whose fault
builds then ran ``make eco-src ECO=stale_redirect`` with it, and the Makefile
refused an ECO with an outline. All five faults failed to build:

.. code-block:: text

   ERROR faults       0 of 5 items passed, 13 s
   Makefile:37: *** OUTLINE=compact builds at release 1.0's grade with no ECO.  Stop.

The configuration's fault builds now clear it (``make eco-src
ECO=stale_redirect OUTLINE=``, 46010f5). ``signoff run --only faults``, with
``OUTLINE=compact`` in the environment as make passes it, then caught all five
before the clean run was started again. Every other check of the first run
passed with the same figures as the second.

Sign-off
--------

The sign-off command's summary on c53ebf0, where the layout took about 4
minutes and the sign-off command about 30:

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 2 s
   PASS  placement    4 of 4 items passed, 62 s
   PASS  bench        16 of 16 items passed, 277 s
   PASS  coverage     3 of 3 items passed, 364 s
   PASS  equiv        6 of 6 items passed, 439 s
   PASS  slack        36 of 36 items passed, 486 s
   PASS  lvs          7 of 7 items passed, 607 s
   PASS  routing      5 of 5 items passed, 984 s
   PASS  drc          3 of 3 items passed, 1172 s
   PASS  mutants      2 of 2 items passed, 1253 s
   PASS  ir           2 of 2 items passed, 1555 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       5 of 5 items passed, 221 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sirente_bpu_compact: 30 passed; not applicable: frozen, antenna, levels, record

This record gave no excerpt of the ``ir`` item. Run 25 ran it again on the
rebuilt database, byte for byte this one, and gives the excerpt: 1.2303%
(8.61 mV) on VDD and 1.1927% (8.35 mV) on VSS, at the FTQ metadata macro.

The figures that ``--record`` wrote equal those of 46010f5 and 9de6148, so
runs/signoff.csv did not change. The ``die_area_um2`` goal reads 25,718 um2,
within 25,300 to 26,100 um2. The worst setup path at SS runs inside a 32-bit
event counter (``u_control.g_counter[4].count[0]`` to ``count[31]``), at
+106.9 ps. The worst hold path at FF runs from the port ``scan_in[11]`` to its
chain's first flop, at +5.13 ps, in ``func`` with ``scan_en`` held at 0, and
hold is +7.27 ps at TT and +7.30 ps at SS. The worst override bubbles of any
bench run are 2, against a limit of 3.

Against release 1.2
-------------------

Sign-off figures of release 1.2 (run 20, runs/signoff.csv) and of release 2.0
(this run). Densities are those of ``scripts/report_regions.py`` on each
routed DEF, cells and padding over the free rows of each region, fill
excluded.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 2.0, compact
   * - die
     - 29,568 um2 (210.6 x 140.4 um)
     - 25,718 um2 (196.4 x 130.95 um)
   * - cells placed, synthesized
     - 44,155, 38,547
     - 43,892, 38,547
   * - cell area
     - 9,053.8 um2
     - 9,001.4 um2
   * - density: all rows, west strip, west channel, center, east channel
     - 57.1%, 45.2%, 61.4%, 60.1%, 54.5%
     - 63.2%, 54.0%, 69.6%, 66.6%, 58.0%
   * - setup WNS at SS, TNS
     - +36.9 ps, 0
     - +106.9 ps, 0
   * - hold WNS at FF
     - +6.40 ps
     - +5.13 ps
   * - routing overflow, DRC
     - 0, clean
     - 0, clean
   * - wire length
     - 532,260 um
     - 485,361 um
   * - power, sustained workload at TT
     - 58.25 mW
     - 58.35 mW

Release 1.2's worst setup path runs through the guard, which its ECO placed
into the released layout, from ``u_ftq.enqueue_pointer`` into the history.
Synthesized and placed with the rest, the guard's paths no longer lead, and
the wires are 9% shorter on the smaller die.

The SDC views on 9de6148
------------------------

On 9de6148 every own check passed but one. The SDC view check timed the
``shift`` view in a plain OpenSTA session and read its worst hold at SS 24.3
ps away from sign-off's, where 2% of the period (23.5 ps) is allowed:

.. code-block:: text

   note: shift at SS: 22154 endpoints untimed in this session
   FAIL: shift at SS: hold slack 31.58 ps, sign-off 7.30 ps, within 23.5 ps
   sdc views check: FAIL

Sign-off's worst ``shift`` hold path at SS runs from the port
``fetch_pd_target[28]`` to ``u_predict_pipe.correction_target[28]``, an
ungated register, and the plain session found no path from that port at all.
The view writes each port budget against a reference register, the one whose
clock arrives nearest the registers' mean, and for ``clk`` that was
``u_ftq.g_entry[2].word[0]``, behind its FTQ entry's clock gate; for
``reg_clk`` it was ``u_reg_port.reg_rdata[0]``, behind the read-data gate. In
``shift`` those gates have their test enable held at 1. The layout's timer
passes the clock through them, which is why it chose them, but a plain OpenSTA
session passes no edge there, finds no clock at the reference and drops every
budget that refers to it. The same session, with the source constraints in
place of the view, picked an ungated reference itself and read 13.06 ps on
sign-off's worst path.

The views of releases 1.2 and 1.3 refer their budgets the same way (an FTQ
entry register for ``clk``, and at 1 GHz the read-data register for
``reg_clk``), and the same session times no path from ``fetch_pd_target[28]``
in them either. Their check passed only because their gap stayed within
23.5 ps (17.7 ps in run 11). Their views must not change, so the integration
notes list this for releases 1.0 to 1.3, with the way to time ``shift`` there.

The fix, c53ebf0
----------------

The setting ``shift_view_ungated_reference``, on for the compact outline
only, has each timing view session also write the clock arrival of every
register, with the clock gate on its clock path. ``flow/shift_view_reference.py``
then replaces each gated reference register of the ``shift`` view by the
ungated register of the same clock whose arrival lies nearest at SS, TT and
FF. From the clean run's log:

.. code-block:: text

   shift view reference: u_ftq.g_entry[2].word[0]$_DFF_P_/CLK is behind clock gate
     u_ftq.g_entry\[2\].u_gate.u_icg, replaced by u_ubtb.valid[30]$_SDFF_PP0_/CLK
     of clock clk (SS +0.8 ps, TT +0.2 ps, FF -0.8 ps)
   shift view reference: u_reg_port.reg_rdata[0]$_SDFF_PP0_/CLK is behind clock gate
     u_reg_port.u_rdata_gate.u_icg, replaced by u_reg_port.u_acknowledge_sync.second_stage$_DFF_P_/CLK
     of clock reg_clk (SS -0.0 ps, TT +0.4 ps, FF -0.2 ps)

A first version of the fix matched the arrival at SS alone. It chose
``u_predict_pipe.pc[1]``, 0.4 ps from the FTQ register at SS, and the check
then read shift hold at FF as -0.54 ps on sign-off's worst path, since the
two arrivals part at FF. Matching at every corner gave the figures below. The
``func`` view, the LEF, the Liberty views and the database are unchanged, and
the released configurations, with the setting off, log "no clock arrivals
written, the view keeps its reference registers". The script stops with an
error where only some corners' arrivals exist or an arrival does not read as
a number; both were tried on copies of the clean run's files.

Own checks
----------

On c53ebf0, after the sign-off command:

.. code-block:: text

   pass: settings: utilization 0.60, aspect 1.5, 12 chains, signals M2-M7, clock trunks M6-M7, straps M8 M9
   pass: die 196.40 x 130.95 um, aspect 1.500
   pass: starting utilization 60.2% of a 25016 um2 core (15061 um2 synthesized cells and macros)
   pass: keep-outs: no row or cell within 1.08 um of the 13 macros
   pass: pin sides: 148 north, 119 south, 102 west
   pass: macros: pins of all 13 face their channel or the middle, on the M4 and M5 tracks
   pass: scan: 12 chains of 1306 to 1306 flops hold all 15672 scan flops
   floorplan check: passed
   manufacturability check: PASS
   pass: SS: insertion delay 287.0 ps, limit 350 ps
   pass: SS: skew 49.3 ps, limit 80 ps
   pass: TT: insertion delay 215.2 ps, limit 350 ps
   pass: TT: skew 40.1 ps, limit 80 ps
   pass: FF: insertion delay 175.0 ps, limit 350 ps
   pass: FF: skew 37.9 ps, limit 80 ps
   pass: SLVT 205 of 43892 cells, 0.47% (limit 35%)
   pass: gated 14741 of 15672 flops, 94.06% (limit 94%)
   scan shift check: PASS
   xprop check: PASS
   M5: 1023 reserved tracks, 1023 whole in the layout, 1023 open in the abstract
   M6: 511 reserved tracks, 511 whole in the layout, 511 open in the abstract
   abstract check: PASS
   pass: func at SS: setup slack 100.06 ps, sign-off 106.88 ps, within 23.5 ps
   pass: func at SS: hold slack 7.75 ps, sign-off 7.30 ps, within 23.5 ps
   pass: func at FF: setup slack 292.68 ps, sign-off 288.64 ps, within 23.5 ps
   pass: func at FF: hold slack 2.87 ps, sign-off 5.13 ps, within 23.5 ps
   pass: shift at SS: setup slack 1051.33 ps, sign-off 1052.05 ps, within 23.5 ps
   pass: shift at SS: hold slack 12.95 ps, sign-off 7.30 ps, within 23.5 ps
   pass: shift at FF: setup slack 1112.20 ps, sign-off 1112.77 ps, within 23.5 ps
   pass: shift at FF: hold slack 4.25 ps, sign-off 5.13 ps, within 23.5 ps
   sdc views check: PASS

The manufacturability check found no trunk-layer, padding, reserved-track or
supply-on-track violation, and the abstract check found every reserved track
whole. The ``shift`` sessions still leave 21,955 endpoints untimed, the
registers behind clock gates, as the integration notes say. The ``func`` view
reads setup 6.8 ps lower than sign-off at SS, as the router's extraction did
on B (run 23), and hold at FF 2.3 ps lower.

Every bad-input case then failed its check as it must (manufacturability 4,
clock tree 1, Vt 1, clock gating 2, scan shift 1, four-state 1, abstract 2,
SDC views 2), and ``make signoff`` ended with exit 0 after 78 minutes, 48 of
them in the own checks and their cases. On 9de6148 the same cases failed as
they must, and ``make signoff`` ended with exit 1 for the SDC view check.

The floorplan check's cases run in CI. On c53ebf0 each of them failed the
check on the compact derivative's stitched placement as it must (see CI).

The released databases
----------------------

A clean checkout of 9de6148 and then, moved to c53ebf0, the same checkout
rebuilt every released database with ``make layout``, ``make eco
ECO=stale_redirect``, ``make layout GRADE=1ghz`` and ``make eco
ECO=stale_redirect GRADE=1ghz``, one at a time at 8 threads. c53ebf0 changes
``flow/config.tcl``, so every stage ran again. Both times each database came
out byte for byte as released, and its LEF and Liberty views equalled the
committed ones:

.. code-block:: text

   9b9105e5abb6a900...  build/flow/final.odb                     (release 1.0, views/)
   5d10dc01313c7dc2...  build/1ghz/flow/final.odb                (release 1.1, views/1ghz/)
   5295915d9cbda7e3...  build/eco/stale_redirect/final.odb       (release 1.2, views/stale_redirect/)
   57363a6c072d1830...  build/eco/stale_redirect/final.def
   76c597460fb1f592...  build/1ghz/eco/stale_redirect/final.odb  (release 1.3, views/1ghz/stale_redirect/)
   2115adb61d016f85...  build/1ghz/eco/stale_redirect/final.def

The four builds took 15 minutes on 9de6148 and 10 on c53ebf0.

CI
--

A clean checkout of c53ebf0, with ``build/`` inside it and an empty ``HOME``,
ran ``.ci/run`` on an otherwise idle machine in 1,046 s (17 minutes 26
seconds, exit 0), within the 20 minutes that CI may take. It ran the source
checks of the base copy and of the ECO's patched copy, the 850 MHz grade's flow
through scan stitching with the floorplan check, its four bad cases and the
equivalence proof of the stitched netlist, and then the early sign-offs of the
850 MHz grade, the 1ghz grade and the compact derivative side by side, each
with its floorplan check and cases. For the compact derivative:

.. code-block:: text

   pass: starting utilization 60.2% of a 25016 um2 core (15061 um2 synthesized cells and macros)
   floorplan check: passed
   case floorplan_core_rows_cut: expecting "starting utilization"
     FAIL: starting utilization 66.9%, target 60%
   case floorplan_macro_facing_away: expecting "has its pins on the west side, away from its channel"
   case floorplan_pin_on_wrong_edge: expecting "port fetch_valid is on the left edge, planned for the top edge"
   case floorplan_supply_wire_off_strap: expecting "VDD has a wire on M5"
   4 passed, 0 failed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  placement    2 of 2 items passed, 16 s
   PASS  exceptions   3 of 3 items passed, 347 s
   PASS  constrained  19 of 19 items passed, 348 s
   PASS  sdc          21 of 21 items passed, 349 s
   SIGNOFF PARTIAL sirente_bpu_compact (not signed off): 5 passed; not run: ...

An early sign-off is partial by design: it judges the constraints and taps of
the stitched placement only.

Release run
-----------

The checkout of c53ebf0 was then moved to 7cb63df, which adds these records,
the README's column and release row, and the integration notes on the shift
views. No stage input changed, so ``make layout OUTLINE=compact`` redid
nothing and ``final.odb`` kept its hash. On it, in 36 minutes:

.. code-block:: text

   signoff run signoff/sirente_bpu_compact.toml --release --out build/signoff_release20

   PASS  rebuilt      4 of 4 items passed, 3 s
   PASS  bench        16 of 16 items passed, 283 s
   PASS  coverage     3 of 3 items passed, 324 s
   PASS  equiv        6 of 6 items passed, 527 s
   PASS  slack        36 of 36 items passed, 553 s
   PASS  lvs          7 of 7 items passed, 773 s
   PASS  drc          3 of 3 items passed, 1501 s
   PASS  mutants      2 of 2 items passed, 1579 s
   PASS  ir           2 of 2 items passed, 1848 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       5 of 5 items passed, 294 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS sirente_bpu_compact: 31 passed; not applicable: frozen, antenna, levels

Release 2.0 is commit 7cb63df.

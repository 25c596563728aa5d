Run 29: release 2.2 signed off, and the released databases rebuilt
==================================================================

Release 2.2 was built and signed off from a clean checkout of 4b3ac72, under
``/work`` with ``build/`` a link to an empty folder under ``/var/cache``, an
empty ``HOME`` and only ``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and
``PYTHON_EXE`` in the environment, at the default of 8 threads:

.. code-block:: text

   make signoff OUTLINE=compact_1ghz SIGNOFF_ARGS=--record

The build's ``final.odb`` equals the one of run 28's attempt
(``3488d76cd23e6b19...``), from which ``views/compact_1ghz/`` was committed.

Sign-off
--------

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed, 2 s
   N/A   antenna      the kit has no antenna rules
   PASS  equiv        6 of 6 items passed, 431 s
   PASS  electrical   13 of 13 items passed, 451 s
   PASS  slack        36 of 36 items passed, 474 s
   PASS  lvs          7 of 7 items passed, 583 s
   PASS  routing      5 of 5 items passed, 768 s
   PASS  gatesim      24 of 24 items passed, 1086 s
   PASS  drc          3 of 3 items passed, 1110 s
   PASS  mutants      2 of 2 items passed, 1188 s
           note: survivor 93 (control): .../bpu_history.v:193: 'pointer == position[6:0]' stuck at 0, in the logic of u_history.next_history
   PASS  power        4 of 4 items passed, 1344 s
   PASS  ir           2 of 2 items passed, 1486 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       5 of 5 items passed, 296 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sirente_bpu_compact_1ghz: 30 passed; not applicable: frozen, antenna, levels, record

The other sixteen checks passed as well; the excerpt leaves them out. The
goals include ``period_ns`` at most 1.0 (``1 (at most 1)``), and the power
check confirmed that the workload ran ``clk`` at 1 ns. The worst setup path
at SS runs from ``be_redirect_valid`` into ``u_predict_pipe.pc[31]``, at
+33.4 ps, and the worst hold path at FF inside the return stack's scan chain,
at +14.41 ps (+21.30 ps at TT, +33.23 ps at SS). ``shift`` has +874.6 ps of
setup at SS. The static drop:

.. code-block:: text

   drop/VDD   1.4173 % (at most 2), 9.92 mV at u_ittage.u_tag_gate.u_icg (71.388, 42.93)
   drop/VSS   1.6367 % (at most 2), 11.5 mV at u_ftq_u_meta_u_macro_clock_buffer6386 (104.22, 22.14)

Own checks
----------

The same run then ran the own checks and their bad-input cases:

.. code-block:: text

   floorplan check: passed
   pass: clock trunk layers: no violation
     M5: 1023 of 1023 reserved tracks whole from edge to edge, 0 supply shapes on reserved tracks
     M6: 511 of 511 reserved tracks whole from edge to edge, 0 supply shapes on reserved tracks
   manufacturability check: PASS
   SS: earliest 233.4 ps at u_ftq.u_meta.u_macro/rclk
   SS: registers, 15632 clock pins: least 255.7 ps, greatest 295.9 ps, mean 277.8 ps
   SS: SRAMs, 14 clock pins: least 233.4 ps, greatest 263.5 ps, mean 251.0 ps
   pass: SS: insertion delay 295.9 ps, limit 350 ps
   pass: SS: skew 62.4 ps, limit 80 ps
   pass: TT: insertion delay 219.3 ps, limit 350 ps
   pass: TT: skew 47.1 ps, limit 80 ps
   pass: FF: insertion delay 179.6 ps, limit 350 ps
   pass: FF: skew 42.4 ps, limit 80 ps
   pass: SLVT 6352 of 48179 cells, 13.18% (limit 35%)
   with the 36 spare registers counted: gated 14741 of 15708 flops, 93.84%
   pass: gated 14741 of 15672 flops, 94.06% (limit 94%)
   scan shift check: PASS
   xprop check: PASS
   abstract check: PASS
   pass: func at SS: setup slack 36.87 ps, sign-off 33.41 ps, within 20.0 ps
   pass: func at FF: hold slack 15.02 ps, sign-off 14.41 ps, within 20.0 ps
   sdc views check: PASS
   pass: pin loads: 218 inputs of 28 groups within 1.3146 fF

The sign-off command gave its verdict 36 minutes after the start, the layout
included, and ``make signoff`` ended with exit status 0 after 91 minutes, with
the rebuild of the released databases and a CI run beside it. Every bad-input
case failed its check as it must:

.. code-block:: text

   manufacturability cases: 4 passed, 0 failed
   clock_tree cases: 1 passed, 0 failed
   vt cases: 1 passed, 0 failed
   clock_gating cases: 2 passed, 0 failed
   scan_shift cases: 1 passed, 0 failed
   xprop cases: 1 passed, 0 failed
   abstract cases: 2 passed, 0 failed
   sdc_views cases: 2 passed, 0 failed
   pin_loads cases: 1 passed, 0 failed

Before and after
----------------

Release 2.1's figures are those of runs/25, release 1.3's those of runs/22,
and densities come from ``scripts/report_regions.py`` on each routed DEF
(release 1.3's rebuilt below). Pin loads are the SS Liberty views' input
capacitance.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (1 GHz, 52% outline)
     - release 2.1 (850 MHz, compact)
     - release 2.2 (1 GHz, compact)
   * - placed cells, cell area at sign-off
     - 44,687, 9,073.9 um2
     - 45,892, 9,182.0 um2
     - 48,179, 9,343.0 um2
   * - density: west strip, west channel, center
     - 46.5%, 61.6%, 60.5%
     - 56.7%, 69.8%, 67.6%
     - 56.1%, 72.1%, 68.0%
   * - density: east inner column, east channel, all rows
     - 61.9%, 52.5%, 57.2%
     - 73.6%, 59.5%, 64.4%
     - 48.3%, 66.4%, 65.4%
   * - hold cells (``HB``)
     - 1,357
     - 1,549
     - 3,167
   * - SLVT share
     - 8.98% (4,013 of 44,687)
     - 3.63% (1,664 of 45,892)
     - 13.18% (6,352 of 48,179)
   * - setup WNS at SS, TNS
     - +17.2 ps, 0
     - +124.1 ps, 0
     - +33.4 ps, 0
   * - hold WNS at FF, TT, SS
     - +6.86, +12.7, +13.7 ps
     - +11.13, +17.34, +29.16 ps
     - +14.41, +21.30, +33.23 ps
   * - overflow at global route, DRC
     - 0, clean
     - 0, clean
     - 0, clean
   * - wire length (sign-off)
     - 539,380 um
     - 497,429 um
     - 525,042 um
   * - clock insertion at SS, TT, FF
     - 302.9, 225.7, 184.2 ps
     - 285.5, 212.5, 171.8 ps
     - 295.9, 219.3, 179.6 ps
   * - clock skew at SS, TT, FF
     - 66.4, 50.3, 43.5 ps
     - 78.2, 59.5, 49.9 ps
     - 62.4, 47.1, 42.4 ps
   * - largest back-end pin load, of it ``be_redirect_target``
     - 9.517, 9.517 fF
     - 4.243, 4.243 fF
     - 0.803, 0.706 fF
   * - power, sustained workload at TT
     - 65.189 mW
     - 58.21 mW
     - 65.338 mW
   * - static drop, VDD and VSS
     - 1.46%, 1.37%
     - 1.23%, 1.19%
     - 1.42% (9.92 mV), 1.64% (11.5 mV)

The skew's cause and fix are in runs/28: on release 2.1's tree the BTB macro
buffers shared a leaf with the return stack's gates, so moving a buffer up a
level skipped a large part of the upper tree (way-3 macro 45 ps past the
lead's aim); release 2.2 sizes each macro buffer to land within a window
around the lead. Skew at SS went from 78.2 ps (release 2.1) to 62.4 ps.

Against release 1.3, the compact outline costs release 2.2 hold cells and
density rather than setup: setup at SS is 16.2 ps better, with 3,492 more
cells than release 1.3, 1,772 of them spares and most of the rest hold cells
(1,810 more) from the repair to 13 ps. The static drop on VSS rose to 1.64% with its worst
node at the FTQ macro's clock buffer, which the sizing step made a BUFx8,
inside the 2% limit.

Power and static drop at 1 GHz
------------------------------

**Estimate, not signed off.** Sign-off's SRAM power is 57.01 mW, each model's
clocked energy at 1 GHz plus the specification's fixed figures for 850 MHz,
the same as release 1.1's. With the fixed figures scaled by 1,000/850 the 13
SRAMs add 17.6 mW x (1,000/850 - 1) = 3.1 mW, so the workload would draw
about 68.4 mW. On the same basis as release 1.1's estimate (no SRAM current
rises by more than 6.1%), the static drop stays at most 1.50% (10.5 mV) on VDD
and 1.74% (12.2 mV) on VSS. The bound was worked out from this run's figures;
no drop analysis ran with the scaled figures.

The released databases
----------------------

A clean checkout of 4b3ac72 rebuilt every released database with ``make
layout``, ``make eco ECO=stale_redirect``, ``make layout GRADE=1ghz``, ``make
eco ECO=stale_redirect GRADE=1ghz``, ``make layout OUTLINE=compact`` and
``make layout OUTLINE=compact_spares``, one after the other at 8 threads, in
1,472 s, beside the sign-off above. Each came out byte for byte as released,
and each LEF, Liberty view and spare map equalled the committed one:

.. code-block:: text

   9b9105e5abb6a900...  build/flow/final.odb                     (release 1.0)
   5d10dc01313c7dc2...  build/1ghz/flow/final.odb                (release 1.1)
   5295915d9cbda7e3...  build/eco/stale_redirect/final.odb       (release 1.2)
   57363a6c072d1830...  build/eco/stale_redirect/final.def
   76c597460fb1f592...  build/1ghz/eco/stale_redirect/final.odb  (release 1.3)
   2115adb61d016f85...  build/1ghz/eco/stale_redirect/final.def
   9cb23450ff089c44...  build/compact/flow/final.odb             (release 2.0)
   691ba2e61f7eddbf...  build/compact_spares/flow/final.odb      (release 2.1)
   equal: 25 of 25 views (LEF and three Liberty views of each, and release 2.1's spare map)

The settings check (``make check-settings``) finds every later setting off for
the released configurations and on for release 2.2, and fails on a copy with
one turned on for release 2.1.

Release run
-----------

The clean checkout of 4b3ac72 was then moved to 5f57441, which adds these
records, the recorded figures, the README's column and release row, the
integration notes and the layout picture. No stage input of release 2.2
changed, so ``make layout OUTLINE=compact_1ghz`` redid nothing and
``final.odb`` kept its hash (``3488d76cd23e6b19...``). On it, in 33 minutes:

.. code-block:: text

   signoff run signoff/sirente_bpu_compact_1ghz.toml --release --out build/signoff_release22

   PASS  lock         2 of 2 items passed, 1 s
   PASS  rebuilt      5 of 5 items passed, 4 s
   PASS  equiv        6 of 6 items passed, 594 s
   PASS  slack        36 of 36 items passed, 581 s
   PASS  lvs          7 of 7 items passed, 744 s
   PASS  routing      5 of 5 items passed, 914 s
   PASS  drc          3 of 3 items passed, 1350 s
   PASS  gatesim      24 of 24 items passed, 1351 s
   PASS  ir           2 of 2 items passed, 1730 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       5 of 5 items passed, 230 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS sirente_bpu_compact_1ghz: 31 passed; not applicable: frozen, antenna, levels

Release 2.2 is commit 5f57441.

CI
--

CI's compact slot now runs release 2.2 through scan stitching with its
floorplan check, the check's bad cases and its early sign-off, in place of
release 2.1, and CI also runs the settings check and its bad case. A clean
checkout of 6e5c3b5, with ``build/`` inside it, an empty ``HOME`` and only
``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE`` in its environment,
ran ``.ci/run`` with nothing else on the machine:

.. code-block:: text

   pass: the settings check failed on the bad copy
   SIGNOFF PARTIAL sirente_bpu_compact_1ghz (not signed off): 5 passed; not run: ...
   ci: make ci took 854 s
   real    14m13.992s
   exit 0

That is 32 s more than the 822 s of run 27 and within the 1,200 s at which
``.ci/run`` now fails. An earlier run on 6efd911, beside the own checks of the
sign-off above, took 976 s.

Not checked here
----------------

- The metal-only stage was run on release 2.2 only for its shortage case; no
  fix was rehearsed at 1 GHz.
- The Liberty views were compared with releases 2.1 and 1.3 arc by arc
  (integration notes, "Release 2.2"), not with the block's own timing.

Run 18: release 1.1, both speed grades
======================================

Release 1.1 is commit 45c957a. The checkout of runs/17 (4df53f2, with the 1ghz
grade built and signed off) was moved to 45c957a, which adds only the grade's
recorded figures in runs/signoff.csv and the specification's section on the
grade, so no stage input changed and the grade's build stood.

Release 1.0's grade rebuilt
---------------------------

On that checkout ``make signoff`` removed ``build/flow`` and ``build/synth`` and
rebuilt the 850 MHz grade from synthesis to the views at the default of 8
threads. The database came out as released: ``final.odb``, ``final.def`` and
the DEFs of the stitched placement and the routed stage equal those of
runs/14's build byte for byte, and so do the LEF abstract and the three
Liberty views against ``views/``. The GDS differs only in the dates that its
library and 167 structure headers carry (compared record by record). Its
sign-off passed, against the committed views and the recorded figures:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  equiv        6 of 6 items passed, 394 s
   PASS  slack        36 of 36 items passed, 455 s
   PASS  gatesim      24 of 24 items passed, 1144 s
   PASS  drc          3 of 3 items passed, 1192 s
   PASS  mutants      2 of 2 items passed, 1253 s
   PASS  ir           2 of 2 items passed, 1384 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       4 of 4 items passed, 304 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS sirente_bpu: 31 passed; not applicable: frozen, antenna, levels
   figures: ... period_ns=1.176 setup_slack_ns=0.11563 hold_slack_ns=0.006398 ...

Every own check then passed on that database, with the figures of runs/14,
and every bad-input case failed its check as it must:

.. code-block:: text

   floorplan check: passed
   M5: 1097 of 1097 reserved tracks whole from edge to edge, 0 supply shapes on reserved tracks
   M6: 548 of 548 reserved tracks whole from edge to edge, 0 supply shapes on reserved tracks
   manufacturability check: PASS
   pass: SS: insertion delay 307.6 ps, limit 350 ps
   pass: SS: skew 55.8 ps, limit 80 ps
   clock tree check: PASS
   pass: SLVT 146 of 44112 cells, 0.33% (limit 35%)
   pass: gated 14741 of 15672 flops, 94.06% (limit 94%)
   scan shift check: PASS
   xprop check: PASS
   abstract check: PASS
   sdc views check: PASS
   manufacturability cases: 4 passed, 0 failed
   clock_tree cases: 1 passed, 0 failed
   vt cases: 1 passed, 0 failed
   clock_gating cases: 2 passed, 0 failed
   scan_shift cases: 1 passed, 0 failed
   xprop cases: 1 passed, 0 failed
   abstract cases: 2 passed, 0 failed
   sdc_views cases: 2 passed, 0 failed

Release runs
------------

Then, on the same checkout and builds, with signoff/pending empty:

.. code-block:: text

   signoff run signoff/sirente_bpu_1ghz.toml --release --out build/signoff_release_1ghz

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 2 s
   PASS  equiv        6 of 6 items passed, 397 s
   PASS  slack        36 of 36 items passed, 463 s
   PASS  gatesim      24 of 24 items passed, 1071 s
   PASS  drc          3 of 3 items passed, 1177 s
   PASS  power        4 of 4 items passed, 1195 s
   PASS  mutants      2 of 2 items passed, 1235 s
   PASS  ir           2 of 2 items passed, 1365 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       4 of 4 items passed, 376 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS sirente_bpu_1ghz: 31 passed; not applicable: frozen, antenna, levels

   signoff run signoff/sirente_bpu.toml --release --out build/signoff_release

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 3 s
   PASS  equiv        6 of 6 items passed, 482 s
   PASS  slack        36 of 36 items passed, 508 s
   PASS  gatesim      24 of 24 items passed, 1127 s
   PASS  drc          3 of 3 items passed, 1150 s
   PASS  mutants      2 of 2 items passed, 1234 s
   PASS  ir           2 of 2 items passed, 1364 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       4 of 4 items passed, 335 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS sirente_bpu: 31 passed; not applicable: frozen, antenna, levels

The figures of release 1.1 are those of runs/14 for the 850 MHz grade and of
runs/17 for the 1ghz grade; each record check compared its run's figures with
runs/signoff.csv, and all agreed.

Not checked by the release: the items listed in the README under "Release
1.1", among them the 1ghz grade's SRAM power at 1 GHz, which stands as an
estimate.

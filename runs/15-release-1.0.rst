Run 15: release 1.0
===================

After the closure sign-off of runs/14, the release run judged the same clean
checkout of commit cfa2686 and its database with the release bars, with
signoff/pending empty:

.. code-block:: text

   signoff run signoff/sirente_bpu.toml --release --out build/signoff_release

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 2 s
   PASS  equiv        6 of 6 items passed, 548 s
   PASS  slack        36 of 36 items passed, 583 s
   PASS  gatesim      24 of 24 items passed, 1312 s
   PASS  drc          3 of 3 items passed, 1361 s
   PASS  mutants      2 of 2 items passed, 1436 s
   PASS  ir           2 of 2 items passed, 1682 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       4 of 4 items passed, 206 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS sirente_bpu: 31 passed; not applicable: frozen, antenna, levels

The record check compared the run's figures with those that runs/14 had just
written to runs/signoff.csv, and all 18 agreed. The committed LEF abstract and
Liberty views in views/ equalled the ones the build had written (rebuilt, 4 of
4). The figures of the release are those of runs/14: +115.6 ps of setup at SS,
+6.40 ps of hold at FF, 44,112 placed cells, 9,049.3 um2 of cell area, 58.24 mW
of workload power and 1.23% of static drop.

The own checks of runs/14 ran in parallel with this run. One bad-input case of
the abstract check could not build its input there, because it needed a cut
reserved track and the layout has none. The case was rewritten (d54b13e) to
cut a track in the layout instead, and it then failed the check as it must on
the same database.

Not checked by the release: the items listed under "Release 1.0" in the README
(typical-only SRAM timing with its derate, the specification's SRAM power,
DRC on the 66 sampled windows, LVS without devices, ``shift`` outside the
Liberty views, and the LEF in a top-level router).

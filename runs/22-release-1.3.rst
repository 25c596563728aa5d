Run 22: release 1.3, the stale_redirect ECO at 1 GHz signed off
===============================================================

The 1ghz grade was built from a clean checkout of commit 955726a, with its
build folder under ``/var/cache``, at the default of 8 threads and with an
empty ``HOME``:

.. code-block:: text

   make signoff ECO=stale_redirect GRADE=1ghz SIGNOFF_ARGS=--record

The run removes the grade's flow, synthesis and ECO folders, rebuilds the
grade from synthesis to its views, applies the ECO to the grade's
``final.odb`` and signs off the result. The layout took about 8 minutes and
the sign-off command about 31.

The released databases
----------------------

Release 1.1's database came out as released: ``final.odb`` has the SHA-256
that runs 18 and 20 give, and its LEF and Liberty views equal
``views/1ghz/``. The ECO'd database equals the one of run 21 from which
``views/1ghz/stale_redirect/`` was committed, and so do its views:

.. code-block:: text

   5d10dc01313c7dc2...  build/1ghz/flow/final.odb                (release 1.1)
   76c597460fb1f592...  build/1ghz/eco/stale_redirect/final.odb  (release 1.3)
   2115adb61d016f85...  build/1ghz/eco/stale_redirect/final.def

The 850 MHz grade was rebuilt from a clean checkout of 3df256d, where
``make layout`` gave release 1.0's ``final.odb`` (``9b9105e5abb6a900...``) and
views. Moved to 0d75c65, whose ECO script is that of 955726a, the checkout
redid only the ECO's stages, and ``make eco ECO=stale_redirect`` gave
release 1.2's ``final.odb`` (``5295915d9cbda7e3...``) and ``final.def``
(``57363a6c072d1830...``), byte for byte as run 20 built them, with views
equal to ``views/stale_redirect/``. The 850 MHz ECO meets its setup target
after sizing its new cells, so it never reaches the buffering and the swaps.

The 1ghz grade with the ECO
---------------------------

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 3 s
   PASS  bench        16 of 16 items passed, 317 s
   PASS  coverage     3 of 3 items passed, 371 s
   PASS  slack        36 of 36 items passed, 462 s
   PASS  frozen       6 of 6 items passed, 492 s
   PASS  equiv        6 of 6 items passed, 590 s
   PASS  lvs          7 of 7 items passed, 775 s
   PASS  rtl          6 of 6 items passed, 815 s
   PASS  gatesim      24 of 24 items passed, 1220 s
   PASS  mutants      2 of 2 items passed, 1283 s
   PASS  drc          3 of 3 items passed, 1332 s
   PASS  ir           2 of 2 items passed, 1662 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  faults       5 of 5 items passed, 268 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sirente_bpu_1ghz_stale_redirect: 31 passed; not applicable: antenna, levels, record
   figures: cells_added=115 cells_removed=0 cells_resized=27 cells_moved=0 nets_rerouted=215
            setup_slack_ns=0.017164 hold_slack_ns=0.006857 power_mw=65.189

The worst setup path at SS runs from ``u_ftq.commit_pointer[1]`` through the
guard into the ``addr_in`` pins of the bimodal table's macro, at +17.2 ps.
Hold is +6.86 ps at FF, +12.7 ps at TT and +13.7 ps at SS.

The own checks then ran on the ECO'd database:

.. code-block:: text

   floorplan check: passed
   manufacturability check: PASS
   M5: 1097 of 1097 reserved tracks whole from edge to edge, 0 supply shapes on reserved tracks
   M6: 548 of 548 reserved tracks whole from edge to edge, 0 supply shapes on reserved tracks
   pass: SS: insertion delay 302.9 ps, limit 350 ps
   pass: SS: skew 66.4 ps, limit 80 ps
   pass: SLVT 4013 of 44687 cells, 8.98% (limit 35%)
   pass: gated 14741 of 15672 flops, 94.06% (limit 94%)
   scan shift check: PASS
   xprop check: PASS
   abstract check: PASS
   pass: func at SS: setup slack 5.42 ps, sign-off 17.16 ps, within 20.0 ps
   pass: func at FF: hold slack 7.00 ps, sign-off 6.86 ps, within 20.0 ps
   sdc views check: PASS

The clock tree's figures are within 0.1 ps of release 1.1's. The ECO kept
every clock-tree cell and sink, as ``frozen`` shows, though 9 of the 27
swapped cells are registers, whose clock pins load 0.014 fF more at SS. The
new buffers and the swapped cells take the SLVT share from 8.79% to 8.98%. The
padding check covers the 115 new cells, which are placed with the flow's
padding and legalized.

Every bad-input case failed its check as it must (manufacturability 4, clock
tree 1, Vt 1, clock gating 2, scan shift 1, four-state 1, abstract 2, SDC views
2), and ``make signoff`` ended with exit 0.

Release runs
------------

The checkout was then moved to 4f6a1e8, which adds these records, the recorded
figures in runs/signoff.csv, the README and the integration notes. No stage
input changed, so the build stood. On it:

.. code-block:: text

   signoff run signoff/sirente_bpu_1ghz_stale_redirect.toml --release --out build/signoff_release13

   PASS  rebuilt      4 of 4 items passed, 3 s
   PASS  slack        36 of 36 items passed, 505 s
   PASS  frozen       6 of 6 items passed, 542 s
   PASS  drc          3 of 3 items passed, 1403 s
   PASS  mutants      2 of 2 items passed, 1434 s
   PASS  ir           2 of 2 items passed, 1808 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  faults       5 of 5 items passed, 363 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS sirente_bpu_1ghz_stale_redirect: 32 passed; not applicable: antenna, levels

The 850 MHz ECO configuration was run the same way on the checkout of the
850 MHz grade, moved to 4f6a1e8:

.. code-block:: text

   signoff run signoff/sirente_bpu_stale_redirect.toml --release --out build/signoff_release12

   PASS  rebuilt      4 of 4 items passed, 3 s
   PASS  slack        36 of 36 items passed, 527 s
   PASS  frozen       6 of 6 items passed, 603 s
   PASS  drc          3 of 3 items passed, 1351 s
   PASS  mutants      2 of 2 items passed, 1409 s
   PASS  ir           2 of 2 items passed, 1670 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       5 of 5 items passed, 287 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS sirente_bpu_stale_redirect: 32 passed; not applicable: antenna, levels

Release 1.3 is commit 4f6a1e8. Release 1.2 stays 11ad003, whose database and
views the current ECO script rebuilds byte for byte.

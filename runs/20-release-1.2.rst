Run 20: release 1.2, the stale_redirect ECO signed off
======================================================

Both grades were built from clean checkouts of commit c91159e, each with its
build folder under ``/var/cache`` and at the default of 8 threads:

.. code-block:: text

   make signoff ECO=stale_redirect SIGNOFF_ARGS=--record
   make signoff ECO=stale_redirect GRADE=1ghz SIGNOFF_ARGS=--record

Each run removes the grade's flow, synthesis and ECO folders, rebuilds the
grade from synthesis to its views, applies the ECO to the grade's
``final.odb`` and signs off the result.

The released databases
----------------------

Both grades came out as released. The SHA-256 of each ``final.odb`` equals that
of the database that runs/18 signed off, and so do the DEFs of the stitched
placement, the routed stage and the final layout, and the LEF and Liberty
views against ``views/`` and ``views/1ghz/``. A clean checkout of 6775e47, the
state before the ECO, gave the same hashes:

.. code-block:: text

   9b9105e5abb6a900...  build/flow/final.odb       (release 1.0, 850 MHz)
   5d10dc01313c7dc2...  build/1ghz/flow/final.odb  (release 1.1, 1ghz)

The ECO was then deterministic too. Its ``final.def``, ``final.odb`` and views
equal those of the development build from which ``views/stale_redirect/`` was
committed.

The 850 MHz grade
-----------------

The first sign-off run stopped after ``crossings`` when the kernel's
out-of-memory handler ended it, while the 1ghz grade's sign-off ran beside it.
The own checks ran on, and ``check-sdc-views`` failed for want of the sign-off
report. The sign-off was run again alone on the same build, and passed:

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  slack        36 of 36 items passed, 457 s
   PASS  frozen       6 of 6 items passed, 502 s
   PASS  equiv        6 of 6 items passed, 709 s
   PASS  rtl          6 of 6 items passed, 1000 s
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed, 1529 s
   PASS  mutants      2 of 2 items passed, 1569 s
   PASS  ir           2 of 2 items passed, 1919 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       5 of 5 items passed, 464 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sirente_bpu_stale_redirect: 31 passed; not applicable: antenna, levels, record
   figures: cells_added=43 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=63
            setup_slack_ns=0.036929 hold_slack_ns=0.006398 power_mw=58.251

``check-sdc-views`` and its bad cases were then run again on the report, and
every own check had passed on the ECO'd database:

.. code-block:: text

   manufacturability check: PASS
   M5: 1097 of 1097 reserved tracks whole from edge to edge, 0 supply shapes on reserved tracks
   M6: 548 of 548 reserved tracks whole from edge to edge, 0 supply shapes on reserved tracks
   pass: SS: insertion delay 307.6 ps, limit 350 ps
   pass: SS: skew 55.8 ps, limit 80 ps
   pass: SLVT 189 of 44155 cells, 0.43% (limit 35%)
   pass: gated 14741 of 15672 flops, 94.06% (limit 94%)
   scan shift check: PASS
   xprop check: PASS
   abstract check: PASS
   pass: func at FF: hold slack 6.94 ps, sign-off 6.40 ps, within 23.5 ps
   sdc views check: PASS

Every bad-input case failed its check as it must (manufacturability 4, clock
tree 1, Vt 1, clock gating 2, scan shift 1, four-state 1, abstract 2, SDC views
2). The padding check covers the 43 new cells, since they are placed with the
flow's padding and legalized. The clock tree's figures are release 1.0's,
because the ECO touched no clock net's cells or sinks.

The 1ghz grade
--------------

The grade's sign-off found only what signoff/pending lists:

.. code-block:: text

   OPEN  slack        35 of 36 items passed, 964 s
           fail setup/func/SS: -0.045721 ns (at least 0), u_ftq.enqueue_pointer[1]$_SDFFE_PP0P_/QN
           to u_ras.top_address[5]$_SDFFE_PP0P_/D; 88 of 32325 endpoints miss, by 1.565 ns in all
   PASS  frozen       6 of 6 items passed
   PASS  goals        10 of 10 items passed, 0 s
   PASS  faults       5 of 5 items passed, 219 s
   SIGNOFF OPEN sirente_bpu_1ghz_stale_redirect (not signed off): 29 passed; open: slack, rebuilt;
   not applicable: antenna, levels, record
   figures: cells_added=43 cells_removed=0 cells_resized=13 cells_moved=0 nets_rerouted=97
            setup_slack_ns=-0.045721 hold_slack_ns=0.006312 power_mw=65.179

Its own checks passed on the ECO'd database, with insertion delay 302.9 ps and
skew 66.4 ps at SS, and 3,922 of 44,615 cells (8.79%) SLVT. Its views were not
committed, so ``rebuilt`` has nothing to compare, which the pending list gives
as open too.

Release run
-----------

The checkout was then moved to 11ad003, which adds these records, the
recorded figures in runs/signoff.csv, the README and the pending list for the
1ghz grade. No stage input changed, so the build stood. On it:

.. code-block:: text

   signoff run signoff/sirente_bpu_stale_redirect.toml --release --out build/signoff_release_eco

   PASS  rebuilt      4 of 4 items passed
   PASS  frozen       6 of 6 items passed, 548 s
   PASS  slack        36 of 36 items passed, 488 s
   PASS  drc          3 of 3 items passed, 1444 s
   PASS  mutants      2 of 2 items passed, 1491 s
   PASS  ir           2 of 2 items passed, 1669 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       5 of 5 items passed, 367 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS sirente_bpu_stale_redirect: 32 passed; not applicable: antenna, levels

The pending rows name only the 1ghz grade's ECO, so they left this run
untouched. No release run was made of the 1ghz configuration, whose
``slack`` is open. Release 1.2 is commit 11ad003.

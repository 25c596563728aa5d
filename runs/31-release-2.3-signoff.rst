Run 31: release 2.3 signed off, and the released databases rebuilt
==================================================================

Release 2.3 was built and signed off from a clean checkout of 61bdf27, under
``/work`` with ``build/`` a link to an empty folder under ``/var/cache``, an
empty ``HOME`` and only ``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and
``PYTHON_EXE`` in the environment, at the default of 8 threads:

.. code-block:: text

   make signoff OUTLINE=compact_repaired SIGNOFF_ARGS=--record

The build's ``final.odb`` equals the one of run 30's attempt D
(``318a64024ba15d5f...``), from which ``views/compact_repaired/`` was
committed.

Sign-off
--------

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed, 1 s
   PASS  crossings    7 of 7 items passed, 154 s
   PASS  bench        16 of 16 items passed, 192 s
   PASS  coverage     3 of 3 items passed, 216 s
   PASS  equiv        6 of 6 items passed, 246 s
   PASS  slack        36 of 36 items passed, 262 s
   PASS  lvs          7 of 7 items passed, 313 s
   PASS  routing      5 of 5 items passed, 580 s
   PASS  drc          3 of 3 items passed, 662 s
   PASS  gatesim      24 of 24 items passed, 781 s
   PASS  constrained  19 of 19 items passed, 805 s
   PASS  mutants      2 of 2 items passed, 816 s
           note: survivor 93 (control): .../bpu_history.v:193: 'pointer == position[6:0]' stuck at 0, in the logic of u_history.next_history
   PASS  power        4 of 4 items passed, 882 s
   PASS  ir           2 of 2 items passed, 966 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       5 of 5 items passed, 137 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sirente_bpu_compact_repaired: 30 passed; not applicable: frozen, antenna, levels, record

The other checks passed as well; the excerpt leaves them out. The bench ran
the twelve runs with the five new tests in them, and the five design faults
were caught with the repair patches applied over them. The worst setup path
at SS runs from ``rst_n`` into ``u_predict_pipe.pc[5]``, at +36.0 ps (+110.6 ps
at TT, +148.1 ps at FF), and the worst hold path at FF from
``u_predict_pipe.pc[14]`` into the next flop's scan input, at +13.86 ps
(+23.11 ps at TT, +31.27 ps at SS). ``shift`` has +878.2 ps of setup at SS.
The static drop:

.. code-block:: text

   drop/VDD   1.4171 % (at most 2), 9.92 mV at u_ftq.u_meta.u_macro (108.784, 15.024)
   drop/VSS   1.3739 % (at most 2), 9.62 mV at u_ftq.u_meta.u_macro (108.784, 14.256)

Own checks
----------

The own checks ran after the sign-off in the same ``make signoff``. The
excerpt below is from a second clean checkout of 61bdf27 on a replaced
machine, whose ``make signoff OUTLINE=compact_repaired`` rebuilt ``final.odb``
with the same hash (``318a64024ba15d5f...``) and again ended in SIGNOFF PASS,
30 passed. Its ``make signoff`` ended with exit 0 after 97 minutes, every own
check and bad-input case passing, among them the pin loads (218 inputs of 28
groups within 1.3146 fF) and the scan shift.

.. code-block:: text

   pass: core of 477 rows of 3597 sites kept, starting utilization 62.3% of a 25016 um2 core
   pass: scan: 12 chains of 1386 to 1387 flops hold all 16635 scan flops
   M5: 1023 of 1023 reserved tracks whole from edge to edge, 0 supply shapes on reserved tracks
   M6: 511 of 511 reserved tracks whole from edge to edge, 0 supply shapes on reserved tracks
   pass: SS: insertion delay 303.6 ps, limit 350 ps
   pass: SS: skew 58.2 ps, limit 80 ps
   pass: TT: insertion delay 225.6 ps, limit 350 ps
   pass: TT: skew 48.9 ps, limit 80 ps
   pass: FF: insertion delay 183.5 ps, limit 350 ps
   pass: FF: skew 45.4 ps, limit 80 ps
   pass: SLVT 6501 of 52756 cells, 12.32% (limit 35%)
   with the 36 spare registers counted: gated 15630 of 16635 flops, 93.96%
   pass: gated 15630 of 16599 flops, 94.16% (limit 94%)

Hold, endpoint by endpoint
--------------------------

``make compare-hold OUTLINE=compact_repaired`` on the same layout, against
this run's FF parasitics:

.. code-block:: text

   router: 25192 endpoints under 50.0 ps, worst 14.33 ps
   sign-off: 25540 endpoints under 50.0 ps, worst 13.86 ps
   10225 endpoints under 20.0 ps in either reading, the router better by up to 3.04 ps
     u_update.job_tage_tag[2]$_DFF_P_/D   router 21.66  sign-off 18.62  gap 3.04 ps

The gap is 3.04 ps against 8.29 ps on release 2.2, so the router's 13 ps hold
target keeps about 10 ps at sign-off on any endpoint.

Before and after
----------------

Release 2.2's figures are those of runs/29.

======================================  ====================  ====================
figure                                  release 2.2           release 2.3
======================================  ====================  ====================
setup at SS, ``func``                   +33.4 ps              +36.0 ps
hold at FF, TT, SS                      +14.41, +21.30,       +13.86, +23.11,
                                        +33.23 ps             +31.27 ps
cells, synthesized / placed             38,423 / 48,179       41,864 / 52,756
cell area placed                        9,343.0 um2           10,004.9 um2
starting utilization                    60.2%                 62.3%
flops                                   15,672                16,599
clock insertion at SS / skew            295.9 / 62.4 ps       303.6 / 58.2 ps
SLVT share                              13.18%                12.32%
static drop, VDD / VSS                  1.42% / 1.64%         1.42% / 1.37%
power, workload at TT                   65.338 mW             65.626 mW
wire length (sign-off)                  525,042 um            538,831 um
routed hold buffers                     1,922                 1,965
======================================  ====================  ====================

The released databases
----------------------

A clean checkout of 61bdf27 rebuilt every released database with ``make
layout``, ``make eco ECO=stale_redirect``, ``make layout GRADE=1ghz``, ``make
eco ECO=stale_redirect GRADE=1ghz``, ``make layout OUTLINE=compact``, ``make
layout OUTLINE=compact_spares`` and ``make layout OUTLINE=compact_1ghz``, one
after the other at 8 threads, in 1,041 s, beside the sign-off above. Each came
out byte for byte as released, and each LEF, Liberty view and spare map
equalled the committed one:

.. code-block:: text

   9b9105e5abb6a900...  build/flow/final.odb                     (release 1.0)
   5d10dc01313c7dc2...  build/1ghz/flow/final.odb                (release 1.1)
   5295915d9cbda7e3...  build/eco/stale_redirect/final.odb       (release 1.2)
   57363a6c072d1830...  build/eco/stale_redirect/final.def
   76c597460fb1f592...  build/1ghz/eco/stale_redirect/final.odb  (release 1.3)
   2115adb61d016f85...  build/1ghz/eco/stale_redirect/final.def
   9cb23450ff089c44...  build/compact/flow/final.odb             (release 2.0)
   691ba2e61f7eddbf...  build/compact_spares/flow/final.odb      (release 2.1)
   3488d76cd23e6b19...  build/compact_1ghz/flow/final.odb        (release 2.2)
   equal: 30 of 30 views

The settings check finds every later setting off for the released
configurations and on for releases 2.2 and 2.3, and only release 2.3 sizes a
port buffer apart.

Release run
-----------

A clean checkout of ea91e3a, which adds to 61bdf27 these records, the
recorded figures, the README's column and release row, the integration notes,
the layout picture and the specification's bound on transfers per BTB set,
was built on a replaced machine with ``make layout OUTLINE=compact_repaired``
at 8 threads, in the same environment as above, in 30 minutes. No stage input
of release 2.3 changed: ``final.odb`` came out with the same hash
(``318a64024ba15d5f...``) and each LEF, Liberty view and spare map equalled
the committed one. On it, in 909 s:

.. code-block:: text

   signoff run signoff/sirente_bpu_compact_repaired.toml --release --out build/signoff_release23

   PASS  rebuilt      5 of 5 items passed, 1 s
   PASS  lock         2 of 2 items passed, 1 s
   PASS  bench        16 of 16 items passed, 159 s
   PASS  equiv        6 of 6 items passed, 198 s
   PASS  slack        36 of 36 items passed, 232 s
   PASS  lvs          7 of 7 items passed, 268 s
   PASS  routing      5 of 5 items passed, 372 s
   PASS  drc          3 of 3 items passed, 579 s
   PASS  gatesim      24 of 24 items passed, 658 s
   PASS  ir           2 of 2 items passed, 771 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       5 of 5 items passed, 134 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS sirente_bpu_compact_repaired: 31 passed; not applicable: frozen, antenna, levels

The other checks passed as well; the excerpt leaves them out. The record
check found each of the 16 figures equal to the one that the first clean run
wrote to ``runs/signoff.csv`` (setup +36.0 ps, hold +13.86 ps, 65.626 mW). Release 2.3 is commit ea91e3a.

CI
--

A clean clone of ea91e3a, with ``build/`` a link to an empty folder under
``/var/cache``, an empty ``HOME`` and only ``PATH``, ``FLOW_HOME``,
``PDK_ROOT`` and ``PYTHON_EXE`` in its environment, passed ``.ci/run``:
``make ci`` took 453 s, with release 2.3 in the compact slot.

Not checked here
----------------

- The metal-only stage was not run on release 2.3's database.
- The sign-off bench runs at one seed, and the ``FTQ_DEPTH`` 24 runs only in
  the simulator.

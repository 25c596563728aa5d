Run 17: sign-off of the 1ghz grade
==================================

The 1ghz grade was rebuilt from a clean checkout of commit 4df53f2, which
holds the grade's build, the two flow fixes of runs/16 and the grade's
committed views, with ``make signoff GRADE=1ghz SIGNOFF_ARGS=--record`` at the
default of 8 threads. The build's database equalled the one that runs/16's
run B had given, from which the committed views came. The sign-off command
passed, and so did every own check:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 2 s
   PASS  equiv        6 of 6 items passed, 348 s
   PASS  electrical   13 of 13 items passed, 412 s
   PASS  slack        36 of 36 items passed, 426 s
   PASS  drc          3 of 3 items passed, 1019 s
           note: 37641 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 1108 s
           note: survivor 93 (control): rtl/bpu_history.v:193: 'pointer == position[6:0]' stuck at 0, in the logic of u_history.next_history
   PASS  power        4 of 4 items passed, 1167 s
   PASS  ir           2 of 2 items passed, 1339 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       4 of 4 items passed, 169 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sirente_bpu_1ghz: 30 passed; not applicable: frozen, antenna, levels, record

The goals include ``period_ns`` at most 1.0 (``1 (at most 1)``). The power
check confirmed that the workload ran ``clk`` at 1 ns, the period that ``func``
signs off. The own checks on the same database:

.. code-block:: text

   floorplan check: passed
   pass: clock trunk layers: no violation
     M5: 1097 of 1097 reserved tracks whole from edge to edge, 0 supply shapes on reserved tracks
     M6: 548 of 548 reserved tracks whole from edge to edge, 0 supply shapes on reserved tracks
   manufacturability check: PASS
   pass: SS: insertion delay 302.9 ps, limit 350 ps
   pass: SS: skew 66.4 ps, limit 80 ps
   pass: TT: insertion delay 225.6 ps, limit 350 ps
   pass: TT: skew 50.2 ps, limit 80 ps
   pass: FF: insertion delay 184.2 ps, limit 350 ps
   pass: FF: skew 43.5 ps, limit 80 ps
   clock tree check: PASS
   pass: SLVT 3871 of 44572 cells, 8.68% (limit 35%)
   pass: gated 14741 of 15672 flops, 94.06% (limit 94%)
   scan shift check: PASS
   xprop check: PASS
   abstract check: PASS
   pass: func at FF: hold slack 7.00 ps, sign-off 6.69 ps, within 20.0 ps
   sdc views check: PASS

Every bad-input case failed its check as it must, the period case now cutting
the grade's 1,000 ps to 900 ps:

.. code-block:: text

   manufacturability cases: 4 passed, 0 failed
   clock_tree cases: 1 passed, 0 failed
   vt cases: 1 passed, 0 failed
   clock_gating cases: 2 passed, 0 failed
   scan_shift cases: 1 passed, 0 failed
   xprop cases: 1 passed, 0 failed
   abstract cases: 2 passed, 0 failed
   sdc_views cases: 2 passed, 0 failed

``make signoff GRADE=1ghz`` ended with exit status 0. The floorplan check's
bad cases, which CI runs, failed as they must on the grade's stitched placement
as well (``.ci/run`` on a clean checkout of 45c957a: 3 passed, 0 failed).

The sign-off figures, against release 1.0's of runs/14:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0, 1,176 ps (runs/14)
     - 1ghz, 1,000 ps (this run)
   * - setup WNS at SS, ``func``
     - +115.6 ps
     - +44.8 ps
   * - setup WNS at SS, ``shift``
     - +1,049.5 ps
     - +878.8 ps
   * - hold WNS at FF, TT, SS
     - +6.40, +16.4, +23.1 ps
     - +6.69, +12.2, +12.4 ps
   * - placed cells, cell area
     - 44,112, 9,049.3 um2
     - 44,572, 9,064.2 um2
   * - SLVT share
     - 0.33%
     - 8.68%
   * - routed wire
     - 532,090 um
     - 538,579 um
   * - workload power at TT, of it SRAMs
     - 58.24 mW, 51.37 mW
     - 65.17 mW, 57.01 mW
   * - static IR drop, VDD and VSS
     - 1.23%, 1.19%
     - 1.46% (10.2 mV), 1.37% (9.62 mV)
   * - clock insertion and skew at SS
     - 307.6 ps, 55.8 ps
     - 302.9 ps, 66.4 ps
   * - sign-off DRC markers in set-aside rules
     - 38,698
     - 37,641

The worst setup path runs from ``rst_n`` to ``u_history.fold[109]``, at
+44.8 ps: the reset's 640 ps outside budget leaves it 225 ps inside the block,
and it passes a port buffer, five cells of the timing repair and two AND-OR
gates, all SLVT. The worst hold path at FF runs from ``fetch_pd_target[25]`` into
``u_predict_pipe.correction_target[25]``, at +6.69 ps, above the ECO stage's
5 ps aim.

The workload ran at 1 GHz, so the SRAM models' clocked energy counts at that
rate. The specification's fixed SRAM figures, which sign-off adds for each
macro (17.6 mW for the 13), are for 850 MHz and were not scaled.
doc/integration.rst, "Power and static drop at 1 GHz", gives the estimate with
them scaled by 1,000/850: about 68.3 mW of workload power, and a static drop of
at most 1.55% on VDD and 1.46% on VSS. The drop bound was reasoned from this
run's figures; no drop analysis ran with the scaled power.

Not checked here: the items listed in the README under "Release 1.1" for both
grades, and the grade's Liberty views were not compared arc by arc with the
block's own timing, as runs/11 did for release 1.0 (``make check-sdc-views``
compared the SDC views' slack with sign-off's, as above).

Runs
====

Each row is one run of the flow that decided something. Its record, named in
the first column, gives the failing paths or report lines, the diagnosis, the
fix that followed and the figures before and after. Timing is at the SS corner
in ``func`` with 5% derates and the clock uncertainty. Hold before the clock
tree is with ideal clocks. A dash means the stage was not reached.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cells
     - cell area (um2)
   * - `01 <01-first-placement.rst>`_
     - before 716f7f9
     - placement repair
     - -392.5
     - -564.0
     - -9.9
     - \-
     - \-
     - 44,386
     - 8,862.7
   * - `02 <02-lockup-exception.rst>`_
     - 25d8bbf
     - placement repair
     - +163.8
     - 0.0
     - -7.9
     - \-
     - \-
     - 41,220
     - 8,724.6
   * - `03 <03-synchronizer-on-chain.rst>`_
     - 9ccc6d9
     - scan stitching
     - \-
     - \-
     - \-
     - \-
     - \-
     - 41,220
     - 8,724.6
   * - `04 <04-clock-tree-hold.rst>`_
     - b814dd6
     - clock tree
     - +132.3
     - 0.0
     - +3.7
     - \-
     - \-
     - 54,297
     - 9,710.1

   * - `05 <05-trunk-layers.rst>`_
     - b814dd6
     - detailed route
     - +145.7
     - 0.0
     - +0.3
     - 0
     - 0
     - 56,153
     - 9,829.2

   * - `06 <06-routed-hold-margin.rst>`_
     - b814dd6
     - ECO, GDS
     - +148.5
     - 0.0
     - +5.95
     - 0
     - 0
     - 58,013
     - 9,937.0

   * - `07 <07-full-signoff.rst>`_
     - fa2c54b
     - sign-off
     - +126.4
     - 0.0
     - +5.86
     - 0
     - 0
     - 57,850
     - 9,932.6

   * - `08 <08-second-review.rst>`_
     - 7cbfe8d
     - sign-off
     - +130.7
     - 0.0
     - +4.32
     - 0
     - 0
     - 58,230
     - 9,942.8

   * - `09 <09-mutant-tests.rst>`_
     - 7fefe15
     - sign-off
     - +130.7
     - 0.0
     - +4.32
     - 0
     - 0
     - 58,230
     - 9,942.8

   * - `10 <10-reserved-tracks.rst>`_
     - 17022dc
     - sign-off, layout checks
     - +129.4
     - 0.0
     - +6.88
     - 0
     - 0
     - 58,122
     - 9,941.8

   * - `11 <11-hand-off-views.rst>`_
     - b13536a
     - hand-off views
     - +129.4
     - 0.0
     - +6.88
     - 0
     - 0
     - 58,122
     - 9,941.8

   * - `12 <12-mutants-and-faults.rst>`_
     - 77bef9b
     - bench, mutants, faults
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-

   * - `13 <13-scan-order.rst>`_
     - 50c6120
     - ECO, views
     - +105.7
     - 0.0
     - +7.0
     - 0
     - 0
     - 44,037
     - 9,046.0

   * - `14 <14-closure-signoff.rst>`_
     - cfa2686
     - sign-off
     - +115.6
     - 0.0
     - +6.40
     - 0
     - 0
     - 44,112
     - 9,049.3

   * - `15 <15-release-1.0.rst>`_
     - cfa2686
     - release
     - +115.6
     - 0.0
     - +6.40
     - 0
     - 0
     - 44,112
     - 9,049.3

   * - `16 <16-1ghz-closure.rst>`_
     - 9b77a10, 5106153
     - 1ghz: placement, route, ECO
     - +37.1
     - 0.0
     - +7.0
     - 0
     - 0
     - 44,497
     - 9,060.9

   * - `17 <17-1ghz-signoff.rst>`_
     - 4df53f2
     - 1ghz: sign-off
     - +44.8
     - 0.0
     - +6.69
     - 0
     - 0
     - 44,572
     - 9,064.2

   * - `18 <18-release-1.1.rst>`_
     - 45c957a
     - release, both grades
     - +44.8, +115.6
     - 0.0
     - +6.69, +6.40
     - 0
     - 0
     - 44,572, 44,112
     - 9,064.2, 9,049.3

   * - `19 <19-stale-redirect-eco.rst>`_
     - a0e74cf
     - ECO on both released databases
     - +36.9, -45.7
     - 0.0, -1,565
     - +6.40, +6.31
     - 0
     - 0
     - 44,155, 44,615
     - 9,053.8, 9,068.6

   * - `20 <20-release-1.2.rst>`_
     - c91159e
     - release 1.2, 850 MHz with the ECO
     - +36.9
     - 0.0
     - +6.40
     - 0
     - 0
     - 44,155
     - 9,053.8

   * - `21 <21-1ghz-eco-closure.rst>`_
     - b052284 to 0d75c65
     - 1ghz ECO, swaps (D), then buffers and swaps (E)
     - -39.4, +17.2
     - -1,066, 0.0
     - +6.88, +6.86
     - \-
     - \-
     - 44,615, 44,687
     - \-

   * - `22 <22-release-1.3.rst>`_
     - 955726a
     - release 1.3, 1ghz with the ECO
     - +17.2
     - 0.0
     - +6.86
     - 0
     - 0
     - 44,687
     - 9,073.9

   * - `23 <23-compact-floorplan.rst>`_
     - d40915e to 230ca81
     - compact derivative: A and B to global route, B and B2 routed
     - +101.0, +103.0, +100.0
     - 0.0
     - +10.2, +9.4, +9.1
     - 0
     - 0
     - 43,693, 43,844, 43,817
     - 8,998.2, 9,003.2, 8,998.1

   * - `24 <24-release-2.0.rst>`_
     - 9de6148, c53ebf0
     - release 2.0, the compact derivative signed off
     - +106.9
     - 0.0
     - +5.13
     - 0
     - 0
     - 43,892
     - 9,001.4

   * - `25 <25-release-2.1.rst>`_
     - 571ff9f
     - release 2.1, the compact derivative with spare cells signed off
     - +124.1
     - 0.0
     - +11.13
     - 0
     - 0
     - 45,892
     - 9,182.0

   * - `26 <26-rehearsal.rst>`_
     - d84476c to d9637dd
     - rehearsal: metal-only ECO on the base with spares, seven attempts
     - -84.4 to -42.7 on the router; -14.9
     - -60.6
     - +9.94
     - 0
     - 0
     - 46,176
     - 9,197.3

   * - `27 <27-rehearsal-attempt-8.rst>`_
     - 2569abf
     - rehearsal: the eighth attempt, timing moves past a plateau
     - -37.7 on the router; -9.9
     - -22.6
     - +10.24
     - 0
     - 0
     - 46,176
     - 9,197.3

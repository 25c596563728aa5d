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
   * - `28 <28-release-2.2-closure.rst>`_
     - 7329c1f
     - release 2.2 at 1 GHz: the skew's cause, macro clocks sized, port buffers at the pins, routed
     - +36.4 on the router; +33.4
     - 0.0
     - +14.41
     - 0
     - 0
     - 48,179
     - 9,343.0
   * - `29 <29-release-2.2-signoff.rst>`_
     - 4b3ac72
     - release 2.2 signed off from a clean checkout; releases 1.0 to 2.1 rebuilt byte for byte
     - +33.4
     - 0.0
     - +14.41
     - 0
     - 0
     - 48,179
     - 9,343.0
   * - `30 <30-release-2.3-rtl-repairs.rst>`_
     - cff9792 to fc9b919
     - release 2.3: five RTL repairs as patches, laid out on release 2.2's core; four attempts
     - +29.8 on the router; +36.0
     - 0.0
     - +13.86
     - 0
     - 0
     - 52,756
     - 10,004.9
   * - `31 <31-release-2.3-signoff.rst>`_
     - 61bdf27; release run on ea91e3a
     - release 2.3 signed off from a clean checkout, and with the release bars on ea91e3a; releases 1.0 to 2.2 rebuilt byte for byte
     - +36.0
     - 0.0
     - +13.86
     - 0
     - 0
     - 52,756
     - 10,004.9
   * - `32 <32-release-2.4-ittage-index.rst>`_
     - c25dee7; clean checkout and release run on 442592f
     - release 2.4: the ITTAGE index mended, laid out on release 2.3's outline, signed off, and signed off again from a clean checkout with the release bars
     - +23.5 on the router; +32.1
     - 0.0
     - +11.82
     - 0
     - 0
     - 53,079
     - 10,054.8
   * - `33 <33-release-2.5-ittage-rows.rst>`_
     - 17109a9; clean checkout and release run on 8499640
     - release 2.5: the ITTAGE rows and table 2's tag mended, laid out on release 2.4's outline, signed off, and signed off again from a clean checkout with the release bars
     - +25.3 on the router; +31.0
     - 0.0
     - +12.75
     - 0
     - 0
     - 52,683
     - 10,033.7

Figures of releases 1.0, 1.1, 2.0, 2.1, 2.3 and 2.4
----------------------------------------------------

Releases 1.0, 1.1, 2.0, 2.1, 2.3 and 2.4 keep their sign-off figures here,
against the targets in `Sirente-BPU <../README.md>`_, "Targets and results".
Figures come from runs 14 (cfa2686), 17 (4df53f2), 24 (c53ebf0), 25 (571ff9f),
31 (61bdf27) and 32 (442592f), column by column, unless the runs column names
another, and a dash marks a figure or limit that is not recorded or does not
apply. Coverage of releases 1.0 and 1.1 is run 12's, on the RTL and bench they
share. None of these releases was made by an ECO, so the two ECO rows do not
apply.

Sign-off reports its ``antenna`` check as not applicable in every run, because
the ASAP7 PDK has no antenna rules. The flow's own antenna check after global
routing can find nothing for the same reason.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - release 1.0, 850 MHz
     - release 1.1, 1ghz
     - release 2.0, compact, 850 MHz
     - release 2.1, compact with spares
     - release 2.3, 2.2 with the RTL repairs
     - release 2.4, 2.3 with the ITTAGE index mended
     - check
     - runs
   * - core clock period
     - 1,176 ps; grade 1ghz 1,000 ps
     - 1,176 ps
     - 1,000 ps
     - 1,176 ps
     - 1,176 ps
     - 1,000 ps
     - 1,000 ps
     - sign-off
     - 14, 17, 24, 25, 31, 32
   * - setup at SS, 5% OCV, ``func`` / ``shift``
     - slack >= 0
     - +115.6 / +1,049.5 ps
     - +44.8 / +878.8 ps
     - +106.9 / +1,052.1 ps
     - +124.1 / +1,056.3 ps
     - +36.0 / +878.2 ps
     - +32.1 / +884.6 ps
     - sign-off
     - 14, 17, 24, 25, 31, 32
   * - hold at FF, TT, SS
     - slack >= 0
     - +6.40, +16.4, +23.1 ps
     - +6.69, +12.2, +12.4 ps
     - +5.13, +7.27, +7.30 ps
     - +11.13, +17.34, +29.16 ps
     - +13.9, +23.1, +31.3 ps
     - +11.8, +17.6, +21.5 ps
     - sign-off
     - 14, 17, 24, 25, 31, 32
   * - ECO cells added, removed, moved, resized, and nets rerouted
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - sign-off
     - \-, \-, 24, \-, \-, \-
   * - frozen ports, pins, pin order, outline, clock tree and placement
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - sign-off
     - \-, \-, 24, \-, \-, \-
   * - clock insertion delay at SS, TT, FF, SRAM clock pins included
     - <= 350 ps
     - 307.6, 230.9, 187.5 ps
     - 302.9, 225.6, 184.2 ps
     - 287.0, 215.2, 175.0 ps
     - 285.5, 212.5, 171.8 ps
     - 303.6, 225.6, 183.5 ps
     - 295.7, 220.7, 180.4 ps
     - own check
     - 14, 17, 24, 25, 31, 32
   * - clock skew at SS, TT, FF, SRAM clock pins included
     - <= 80 ps
     - 55.8, 45.0, 39.8 ps
     - 66.4, 50.2, 43.5 ps
     - 49.3, 40.1, 37.9 ps
     - 78.2, 59.5, 49.9 ps
     - 58.2, 48.9, 45.4 ps
     - 54.0, 47.6, 46.1 ps
     - own check
     - 14, 17, 24, 25, 31, 32
   * - port budgets (fetch 470 ps, back end 640 ps, register port 4.5 ns)
     - sdc, constrained, slack
     - pass in both modes
     - pass in both modes
     - pass in both modes
     - pass in both modes
     - pass in both modes
     - pass in both modes
     - sign-off
     - 14, 17, 24, 25, 31, 32
   * - SLVT share
     - <= 35% of cells
     - 0.33% (146 of 44,112)
     - 8.68% (3,871 of 44,572)
     - 0.47% (205 of 43,892)
     - 3.63% (1,664 of 45,892)
     - 12.32% (6,501 of 52,756)
     - 13.46% (7,142 of 53,079)
     - own check
     - 14, 17, 24, 25, 31, 32
   * - static IR drop
     - <= 2% per rail
     - 1.23% (8.61 mV)
     - 1.46% (10.2 mV)
     - 1.23% (8.61 mV)
     - 1.23% (8.61 mV)
     - 1.42% (9.92 mV)
     - 1.53% (10.7 mV)
     - sign-off
     - 14, 17, 24, 25, 31, 32
   * - trunk-layer, padding and reserved-track violations, supply shapes on reserved tracks
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - own check
     - 14, 17, 24, 25, 31, 32
   * - whole reserved tracks, M5 / M6
     - every fourth track
     - 1,097 of 1,097 / 548 of 548
     - 1,097 of 1,097 / 548 of 548
     - 1,023 of 1,023 / 511 of 511
     - 1,023 of 1,023 / 511 of 511
     - 1,023 of 1,023 / 511 of 511
     - 1,023 of 1,023 / 511 of 511
     - own check
     - 14, 17, 24, 25, 31, 32
   * - clock gating
     - throughout
     - 94.06% of flops
     - 94.06% of flops
     - 94.06% of flops
     - 94.06% of flops, 93.84% with the 36 spares
     - 94.16% of flops, 93.96% with the 36 spares
     - 94.16% of flops, 93.96% with the 36 spares
     - own check
     - 14, 17, 24, 25, 31, 32
   * - outline
     - 29,270 to 29,870 um2; compact 25,300 to 26,100 um2
     - 29,568 um2 (210.6 x 140.4 um)
     - 29,568 um2
     - 25,718 um2 (196.4 x 130.95 um)
     - 25,718 um2 (196.4 x 130.95 um)
     - 25,718 um2 (196.4 x 130.95 um)
     - 25,718 um2 (196.4 x 130.95 um)
     - sign-off goal
     - 14, 17, 24, 25, 31, 32
   * - cells, synthesized / placed
     - about 50,000 (ceiling 100,000)
     - 38,204 / 44,112
     - 38,177 / 44,572
     - 38,547 / 43,892
     - 38,547 / 45,892
     - 41,864 / 52,756
     - 41,923 / 53,079
     - sign-off
     - 14, 17, 24, 25, 31, 32
   * - scan
     - 12 chains
     - 12 chains of 1,306 flops, all shift
     - 12 chains of 1,306 flops, all shift
     - 12 chains of 1,306 flops, all shift
     - 12 chains of 1,309 flops, all shift
     - 12 chains of 1,386 or 1,387 flops, all shift
     - 12 chains of 1,386 or 1,387 flops, all shift
     - own check
     - 14, 17, 24, 25, 31, 32
   * - DRC, LVS, routing
     - clean
     - clean
     - clean
     - clean
     - clean
     - clean
     - clean
     - sign-off
     - 14, 17, 24, 25, 31, 32
   * - antennas
     - clean
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - sign-off
     - 14, 17, 24, 25, 31, 32
   * - throughput, sustained workload
     - 100 blocks per 100 cycles
     - 100
     - 100
     - 100
     - 100
     - 100
     - 100
     - sign-off bench
     - 14, 17, 24, 25, 31, 32
   * - worst override bubbles
     - <= 3
     - \-
     - \-
     - 2
     - 2
     - 2
     - 2
     - sign-off bench
     - \-, \-, 24, 25, 31, 32
   * - worst redirect latency
     - <= 4 cycles
     - 4
     - 4
     - 4
     - 4
     - 4
     - 4
     - sign-off bench
     - 14, 17, 24, 25, 31, 32
   * - mutants caught, all / control
     - >= 85% / >= 70%
     - 100% (30 of 30) / 95% (19 of 20)
     - pass, survivor 93 (control)
     - 100% (30 of 30) / 95% (19 of 20)
     - 100% (30 of 30) / 95% (19 of 20)
     - 100% (30 of 30) / 95% (19 of 20)
     - 100% (30 of 30) / 95% (19 of 20)
     - sign-off
     - 14, 17, 24, 25, 31, 32
   * - coverage, lines / branches
     - >= 90%
     - 100% / 99.7%
     - 100% / 99.7%
     - 100% / 99.7%
     - 100% / 99.7%
     - 100% / 99.7%
     - 100% / 100%
     - sign-off
     - 12, 12, 24, 25, 31, 32
   * - design faults caught
     - every one
     - 4 of 4
     - 4 of 4
     - 5 of 5
     - 5 of 5
     - 5 of 5
     - 5 of 5
     - sign-off
     - 14, 17, 24, 25, 31, 32
   * - power, sustained workload at TT
     - \-
     - 58.24 mW
     - 65.17 mW
     - 58.35 mW
     - 58.21 mW
     - 65.626 mW
     - 65.556 mW
     - sign-off
     - 14, 17, 24, 25, 31, 32
   * - data input pin load at SS, clocks and ``scan_in`` aside
     - releases 2.2 to 2.4: <= 1.3146 fF, release 1.0's largest ``be_redirect_target`` pin
     - \-
     - \-
     - \-
     - \-
     - 1.07 fF (``scan_en``), none over
     - 1.10 fF (``scan_en``), none over
     - own check
     - \-, \-, \-, \-, 31, 32
   * - update engine takes the table ports
     - when prediction leaves them idle or the buffer of four is full
     - from three entries (listed miss)
     - from three entries (listed miss)
     - from three entries (listed miss)
     - from three entries (listed miss)
     - from three entries (listed miss): ``CNT_STALL`` +2 and two one-cycle gaps in the ``update_stall`` test
     - from three entries (listed miss): ``CNT_STALL`` +2 and two one-cycle gaps in the ``update_stall`` test
     - bench test, not in sign-off
     - \-, \-, \-, \-, 30, 32

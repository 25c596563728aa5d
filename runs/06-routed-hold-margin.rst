Run 06: routed database and the ECO hold margin
===============================================

Global routing reached no overflow after three extra rounds (usage 18.2%), and
detailed routing ended with no violation (5,003 to 0 in five rounds). The
router leaves out 50,114 markers between the supply wires and the reserved-track
obstructions on M5. The sign-off routing and DRC checks, which judge the same
layout, passed with them present.

The first sign-off timing of the routed database failed hold at FF by 0.24 ps
on two scan hops that the flow's own extracted timing read at +1.4 ps:

.. code-block:: text

   hold/func/FF: -0.000242 ns
   u_ftq.g_entry[6].word[231]$_DFF_P_/QN to u_ftq.g_entry[1].word[231]$_DFF_P_/SI
   2 of 32280 endpoints miss

Sign-off reads FF hold about 1.6 ps worse than the flow, so the ECO stage now
repairs every end under 5 ps of hold and aims at 5 ps. It added 1,860 hold
cells, resized 33 and rerouted 4,108 nets (161 to 0 router violations).

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold WNS (ps)
     - overflow
     - router DRC
     - cells
     - area (um2)
   * - 8_cts
     - +115.1
     - +6.5
     - \-
     - \-
     - 54,297
     - 9,710.1
   * - 9_groute
     - +135.0
     - +4.7
     - 0
     - \-
     - 56,153
     - 9,829.2
   * - 10_route, extracted
     - +145.7
     - +0.3
     - 0
     - 0
     - 56,153
     - 9,829.2
   * - 11_eco, final
     - +145.8
     - +8.0
     - 0
     - 0
     - 58,013
     - 9,937.0
   * - sign-off timing of the final database
     - +148.5
     - +5.95
     - \-
     - \-
     - \-
     - \-

After the ECO, sign-off's slack (36 of 36 items), electrical and clocks checks
pass. The project's clock check reads 304.0 ps of insertion delay and 52.2 ps of
skew at SS, 228.7 and 44.5 ps at TT, and 187.5 and 41.6 ps at FF, over 15,609
sinks with the 14 SRAM clock pins.

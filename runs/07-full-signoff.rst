Run 07: full sign-off
=====================

Two whole sign-off runs were made on the routed database. The first, on the
layout of commit b814dd6 with the RTL before 39485ae, ended in SIGNOFF FAIL on
the static drop alone (the mutants row was then still pending and the run
had no recorded figures to compare):

.. code-block:: text

   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 2.325 % (at most 2), 16.3 mV at u_ftq.u_meta.u_macro (116.608, 15.024)
         fail drop/VSS: 2.4967 % (at most 2), 17.5 mV at u_ftq.u_meta.u_macro (116.608, 14.256)

Everywhere else the drop stayed under 8.7 mV (1.24%). The FTQ metadata register
file is 6.08 um wide, so only one M9 pair crossed its power pins, and its whole
current passed through the via stacks under those two straps. The grid now
gives every macro at least two M9 pairs (20 pairs against 13), which doubles
the stacks to each macro's pins.

The second run, on commit fa2c54b after ``make layout`` with 8 threads, ended
in SIGNOFF PASS with 28 checks passed, in 27 minutes on 10 cores:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        3 of 3 items passed
   SIGNOFF PASS sirente_bpu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - second run
   * - static drop
     - 2.50% (17.5 mV)
     - 1.37% (9.58 mV)
   * - setup slack, SS
     - +148.5 ps
     - +126.4 ps
   * - hold slack, FF
     - +5.95 ps
     - +5.86 ps
   * - cells, placed with taps and buffers
     - 58,013
     - 57,850
   * - cell area
     - 9,940.3 um2
     - 9,932.6 um2
   * - power (workload, TT)
     - 58.22 mW
     - 58.32 mW
   * - mutants caught, all / control
     - 24 of 30 / 17 of 20
     - 26 of 30 / 18 of 20
   * - coverage, lines / branches
     - 100% / 99.1%
     - 100% / 99.1%

Of the 58.3 mW, 51.4 mW is the SRAM power that the specification sets for the
drop analysis, so power and drop are estimates at the macros. The timing of
paths that touch the macros rests on their typical-only views with a 10%
derate.

The project's own checks on the same database (``make -k check-floorplan
checks checks-cases``) all pass:

.. code-block:: text

   pass: SS: insertion delay 313.9 ps, limit 350 ps
   pass: SS: skew 64.6 ps, limit 80 ps
   pass: TT: insertion delay 232.2 ps, limit 350 ps
   pass: TT: skew 46.6 ps, limit 80 ps
   pass: FF: insertion delay 186.0 ps, limit 350 ps
   pass: FF: skew 37.8 ps, limit 80 ps
   pass: SLVT 289 of 57850 cells, 0.50% (limit 35%)
   rule                 violations  counted
   clock trunk layers            0  nets
   padding                       0  cell pairs
   reserved tracks               0  shapes
   chain  0:  1306 flops,  256 bits compared, 0 wrong, 0 unknown   (and so on for all 12)

Not run as one command: ``make signoff``, which removes the build and redoes
all of this in one go. Its parts (``make layout``, the whole sign-off and the
own checks) were run one after the other on the same checkout.

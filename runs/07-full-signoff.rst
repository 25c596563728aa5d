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

The passing run leaves four mutants over all modules and two in control logic
alive, within the bars:

.. code-block:: text

   survivor 20 (all): rtl/bpu_update.v:455: bit 0 of a constant inverted in 'outcome ? 3'd4 : 3'd3'
   survivor 28 (all): rtl/bpu_update.v:469: u_update.g_way[0].carry_down[5] stuck at 0
   survivor 30 (all): rtl/bpu_ftq.v:117: bit 1 of a constant inverted in 'increment = {~value[5], 5'd0};'
   survivor 31 (all): rtl/bpu_update.v:379: u_update.g_way[3].candidate[4] inverted
   survivor 93 (control): rtl/bpu_history.v:193: 'pointer == position[6:0]' stuck at 0
   survivor 103 (control): rtl/bpu_update.v:681: u_update.write_request stuck at 1

Mutant 20 sets a new not-taken TAGE entry to a weak instead of a strong
counter, which changes only how fast a changing context flips back. Mutant 28
shows only when a way-0 corrector counter falls from 96 or above, which takes
hundreds of runs in one context. Mutant 30 cannot make the changed limit equal
the commit pointer while that entry is offered and uncommitted, so it is
probably equivalent, but its proof ran out of time. Mutant 31 adds corrector
training toward the actual outcome. Mutant 93 drops the F2 history write that
the F3 write repeats, and mutant 103 lets the corrector write its row outside
the write phase, apparently with the same data. No guarantee of the specification observes
any of them, so they are listed here as the bench's known limits.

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

``make signoff THREADS=8`` was then run as one command in a fresh clone of
commit 841fb34 (later commits change documents only). It removed the build,
rebuilt the layout to the same ``final.def`` (equal SHA-256), and ran the whole
sign-off and the own checks with their bad-input cases:

.. code-block:: text

   PASS  record       18 of 18 items passed
   SIGNOFF PASS sirente_bpu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   floorplan check: passed
   manufacturability check: PASS
   clock tree check: PASS
   vt check: PASS
   scan shift check: PASS
   xprop check: PASS
   manufacturability cases: 3 passed, 0 failed
   clock_tree cases: 1 passed, 0 failed
   vt cases: 1 passed, 0 failed
   scan_shift cases: 1 passed, 0 failed
   xprop cases: 1 passed, 0 failed

The whole command took 48 minutes on 8 threads and exited with status 0.

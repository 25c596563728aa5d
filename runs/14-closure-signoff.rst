Run 14: closure sign-off
========================

The block was rebuilt from a clean checkout of commit cfa2686, which holds the
whole grid, scan, views and verification work of runs 10 to 13, with
``make signoff SIGNOFF_ARGS=--record`` at the default of 8 threads. The
database was byte for byte the one that an earlier build of the same flow
inputs had given, which is where the committed views came from. The sign-off
command passed, and so did every own check. Every bad-input case but one failed
its check as it must:

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 3 s
   PASS  equiv        6 of 6 items passed, 446 s
   PASS  slack        36 of 36 items passed, 466 s
   PASS  drc          3 of 3 items passed, 1116 s
         note: 38698 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 1170 s
         note: survivor 93 (control): rtl/bpu_history.v:193: 'pointer == position[6:0]' stuck at 0
   PASS  ir           2 of 2 items passed, 1280 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       4 of 4 items passed, 165 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sirente_bpu: 30 passed; not applicable: frozen, antenna, levels, record

The own checks on the same database:

.. code-block:: text

   M5: 1097 of 1097 reserved tracks whole from edge to edge, 0 supply shapes on reserved tracks
   M6: 548 of 548 reserved tracks whole from edge to edge, 0 supply shapes on reserved tracks
   manufacturability check: PASS
   pass: SS: insertion delay 307.6 ps, limit 350 ps
   pass: SS: skew 55.8 ps, limit 80 ps
   pass: SLVT 146 of 44112 cells, 0.33% (limit 35%)
   pass: gated 14741 of 15672 flops, 94.06% (limit 94%)
   scan shift check: PASS
   xprop check: PASS
   abstract check: PASS
   sdc views check: PASS
   floorplan check: passed

   manufacturability cases: 3 passed, 0 failed
   clock_tree cases: 1 passed, 0 failed
   vt cases: 1 passed, 0 failed
   clock_gating cases: 2 passed, 0 failed
   scan_shift cases: 1 passed, 0 failed
   xprop cases: 1 passed, 0 failed
   abstract cases: 1 passed, 1 failed
   sdc_views cases: 2 passed, 0 failed

The abstract case that failed could not build its bad input. It dropped the
LEF obstruction over a reserved track that the layout cuts, and this layout
cuts none. It was rewritten to cut a reserved M6 track in the layout instead
(d54b13e), and on this checkout's database both abstract cases then failed the
check as they must (``abstract cases: 2 passed, 0 failed``). A new case for the
rule on supply shapes, which came after cfa2686 (9faea46), was run on this
database as well: ``manufacturability cases: 4 passed, 0 failed``.

The release run that followed on the same checkout is runs/15.

.. list-table::
   :header-rows: 1

   * - figure
     - runs/08 and 09 (7cbfe8d, 7fefe15)
     - this run (cfa2686)
   * - setup WNS at SS, ``func``
     - +130.7 ps
     - +115.6 ps
   * - setup WNS at SS, ``shift``
     - +1,055.0 ps
     - +1,049.5 ps
   * - hold WNS at FF
     - +4.32 ps
     - +6.40 ps
   * - placed cells
     - 58,230
     - 44,112
   * - hold cells
     - about 15,300
     - 1,279
   * - cell area
     - 9,942.8 um2
     - 9,049.3 um2
   * - routed wire
     - 487,117 um
     - 532,090 um
   * - workload power at TT
     - 58.37 mW
     - 58.24 mW
   * - static IR drop, VDD
     - 1.37% (9.58 mV)
     - 1.23% (8.61 mV)
   * - clock insertion and skew at SS
     - 311.8 ps, 58.1 ps
     - 307.6 ps, 55.8 ps
   * - whole reserved tracks, M5 and M6
     - 1,011 of 1,097, 165 of 548
     - 1,097 of 1,097, 548 of 548
   * - router markers set aside
     - 50,114 (run 06), 68,706 (run 10's measure)
     - 0
   * - sign-off DRC markers in set-aside rules
     - 39,642
     - 38,698
   * - mutants caught, all and control
     - 28 of 30, 19 of 20
     - 30 of 30, 19 of 20
   * - design faults caught in sign-off
     - none planted
     - 4 of 4
   * - clock gating
     - not measured
     - 94.1% of flops

Setup at SS lost 15 ps, because hold repair now puts the delay for ``rst_n``
at the root of its tree (runs/13), and the worst path runs from ``rst_n``. Hold
at FF ended 1.4 ps above the ECO stage's 5 ps aim. The power barely moved,
since the SRAMs' stated 51.4 mW is most of it; the cells fell from about 7.0 to
6.9 mW. The routed wire grew by 9%, from the longer scan connections.

Not checked here: the Liberty views were compared with the block's own timing
on the database of 72129d2 only (runs/11), and the LEF abstract was not read by
a top-level router.

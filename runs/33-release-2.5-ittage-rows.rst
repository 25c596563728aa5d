Run 33: release 2.5, the ITTAGE rows and table 2's tag mended and laid out on release 2.4's outline
===================================================================================================

Release 2.4 formed each ITTAGE row as the BTB set index XOR the table's 8-bit
index fold XOR the low 8 bits of its 12-bit tag fold. Both folds put history
bits 0 to 7 on row bits 0 to 7, so those bits cancelled, and the 8 newest
history bits reached no row (in table 2 also bits 24 to 31 and 48 to 55). In
every release, table 2's index and tag folds of 64 bits put bits *i*, *i* + 24
and *i* + 48 on one fold bit, so two histories that differ only in bit *i* and
in bit *i* + 24 or *i* + 48 share table 2's row and tag. The sixth RTL repair
(17109a9, in ``eco/rtl_repairs``) now forms each row from bits 8 to 1 of the
tag fold, and table 2's tag XORs table 1's index fold into bits 11 to 4 of its
fold part, at the lookup and in the update engine alike. Release 2.5 is that
RTL laid out with ``make layout OUTLINE=compact_repaired``, release 2.4's
outline, settings and spares, at 8 threads. Timing is at SS in ``func`` with
the 5% derates.

The three conditions
--------------------

``python3 scripts/ittage_rows.py`` models the history part of the rows and of
table 2's tag for the three forms and checks every case of the three
conditions: each of the 8 newest bits changes both rows; the phases of each
history of period 2 to 8 take rows of their own in each table; bits *i* (of
the last 16) and *i* + 24 or *i* + 48 change table 2's row or tag.

.. code-block:: text

   release 2.3 rows: condition 1: 0 cases, condition 2: 520 cases, condition 3: 32 cases
   release 2.4 rows: condition 1: 16 cases, condition 2: 0 cases, condition 3: 32 cases
   release 2.5 rows: condition 1: 0 cases, condition 2: 0 cases, condition 3: 0 cases
   PASS: release 2.5's rows meet all three conditions

The script models the formulas as the specification states them; it does not
read the RTL, whose lines the tests below exercise.

The tests
---------

``ittage_loop24`` and ``ittage_loop48`` each run one loop: a chain of 22 or 46
windows, each ending at an always-taken branch to the next, then X1 (taken on
every other run), X2 (taken on two runs and not on two) and an indirect jump J
whose target, one of four windows that each jump back, follows this run's X1
and X2 outcomes. The 24-bit loop starts at 0xF617F7960, with X1 at 0xF617F7C2E,
X2 at 0xF617F7C58 and J at 0xF617F7C7A; the 48-bit loop starts at 0x21F1969860,
with X1 at 0x21F1969E24, X2 at 0x21F1969E50 and J at 0x21F1969E7C. The first
chain branch of each loop sits at slot 3, the others at slot 6, and each lands
at slot 2 of the next window, the last at slot 0 of X1's. ``CTRL`` is 0x3F, and
the back end commits each block 2 to 6 cycles after fetch takes it. Each test
has two judged windows:

1. Fetch ready on 98% of cycles: 2,000 runs of J, then 400 judged, no error
   allowed.
2. Fetch ready on 30% of cycles, so that prediction waits on a full queue and
   leaves the update engine idle table ports: for 200 runs J takes the next
   outcome pair's target, then the layout's targets return, and after 200 more
   runs 400 are judged, no error allowed.

The second window is there because the first cannot show table 2's fault in
this bench. Table 1 tells J's four histories apart from their first runs, so
no table 1 miss gives them a table 2 entry (traced: table 2's rows stay
empty). With the targets rotated, table 1's entries go wrong when the layout's
targets return, and each history is given a table 2 entry that provides it
from then on. At 98% ready the update engine, which waits below three
buffered entries for idle ports ("Sirente-BPU specification", section
"Updates"), wrote each history's update two runs late, after the other
history's lookup and before its own next one, so the shared entry still gave
the right target (traced). At 30% the shared entry gave the other history's
target on 181 of 400 runs with release 2.3's rows; the timing of those
updates was not traced.

In the simulator at seed 1 on the patched copy of 17109a9, with release 2.3's
and release 2.4's row and tag lines put back in ``bpu_ittage`` and
``bpu_update``, and with the mended rows but without table 2's tag change,
errors in the two judged windows (a dash: not run):

====================================  =================  =================
rows                                  ``ittage_loop24``  ``ittage_loop48``
====================================  =================  =================
release 2.3                           0, 0 (pass)        0, 181
release 2.4                           400, 400           400, 400
release 2.5 without table 2's tag     \-                 0, 181
release 2.5                           0, 0               0, 0
====================================  =================  =================

.. code-block:: text

   release 2.4 rows, ittage_loop24
   [106563] ittage_loop24: trained jump in the 24-bit loop: 400 prediction errors
   BENCH FAIL cycle 106632: indirect jump whose target follows the newest bits of a 24-bit loop at 0f617f7c7a: 400 prediction errors in 401 runs, expected 0
   release 2.3 rows, ittage_loop48
   [361072] ittage_loop48: trained jump in the 48-bit loop: 0 prediction errors
   [498761] ittage_loop48: jump in the 48-bit loop retrained, fetch ready on 30% of cycles: 181 prediction errors
   BENCH FAIL cycle 498834: retrained indirect jump whose target follows the newest bits of a 48-bit loop at 21f1969e7c: 181 prediction errors in 400 runs, expected 0

So ``ittage_loop24`` fails with release 2.4's rows and ``ittage_loop48`` with
release 2.3's and release 2.4's; ``ittage_loop24`` passes with release 2.3's
rows, whose fault it does not reach. The cases without the mend ran in the
simulator only. Both tests join the accuracy run
(``+test=accuracy,ittage_slots,ittage_period,ittage_loop24,ittage_loop48``),
which keeps ``ittage_period`` and the bench at twelve runs. With the mend all
twelve pass in the simulator, and sign-off's Verilator bench below passed all
of them; its twelve runs took 11.4 s together (the accuracy run 7.2 s alone).
Loops of these shapes with other placements, and a loop of 66 history bits,
were not made into tests.

Layout
------

The RTL change is combinational, so the flops (16,599) and the scan chains are
release 2.4's. The whole flow ran from synthesis with no setting changed:

=====================  ===============  ===============  ==========================
stage                  setup WNS (ps)   hold WNS (ps)    notes
=====================  ===============  ===============  ==========================
placement              +17.5            +0.6
clock tree             +6.0             +5.8             840 hold buffers
global route           +14.3            +8.8             no overflow; 3.9% of the
                                                         die above 100% of what
                                                         detailed routing can fill
                                                         (tightest 119%)
detailed route         +25.9            +8.7             no violation
routed repair          +25.3            +14.6            1,955 hold buffers
=====================  ===============  ===============  ==========================

Release 2.4's global route had 3.6% of the die above 100% (tightest 119%) and
its routed repair added 2,025 hold buffers (runs/32). The LEF abstract is
release 2.4's byte for byte, and so is every spare's place; the spare map
differs in the clock leaves and scan neighbours of the 36 spare registers.

Sign-off
--------

``signoff run signoff/sirente_bpu_compact_repaired.toml --record`` on that
database, in the working checkout with the sources of 17109a9 and the new views in
``views/compact_repaired/``:

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed, 1 s
   PASS  bench        16 of 16 items passed, 192 s
   PASS  coverage     3 of 3 items passed, 199 s
   PASS  equiv        6 of 6 items passed, 206 s
   PASS  slack        36 of 36 items passed, 210 s
   PASS  lvs          7 of 7 items passed, 250 s
   PASS  routing      5 of 5 items passed, 448 s
   PASS  drc          3 of 3 items passed, 663 s
   PASS  constrained  19 of 19 items passed, 702 s
   PASS  mutants      2 of 2 items passed, 825 s
           note: survivor 93 (control): .../bpu_history.v:193: 'pointer == position[6:0]' stuck at 0, in the logic of u_history.next_history
   PASS  power        4 of 4 items passed, 839 s
   PASS  ir           2 of 2 items passed, 916 s
   PASS  gatesim      24 of 24 items passed, 1213 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       5 of 5 items passed, 142 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sirente_bpu_compact_repaired: 30 passed; not applicable: frozen, antenna, levels, record

The other checks passed as well; the excerpt leaves them out. The worst setup
path at SS runs from ``rst_n`` into ``u_history.fold[33]``, at +31.0 ps
(+99.2 ps at TT, +134.8 ps at FF), and the worst hold path at FF from
``be_commit_target[27]`` into ``commit_target[27]``, at +12.75 ps (+19.46 ps
at TT, +25.69 ps at SS). ``shift`` has +879.5 ps of setup at SS. Coverage is
722 of 722 lines and 360 of 360 branches. The static drop:

.. code-block:: text

   drop/VDD   1.4173 % (at most 2), 9.92 mV at u_ftq.u_meta.u_macro (108.784, 15.024)
   drop/VSS   1.657 % (at most 2), 11.6 mV at clkbuf_0__17397_ (50.922, 50.76)

Own checks
----------

``make -k check-floorplan checks checks-cases OUTLINE=compact_repaired`` on
the same database, after the sign-off above, whose report is in the default
folder. Every check and bad-input case passed, and the command ended with exit
0:

.. code-block:: text

   pass: core of 477 rows of 3597 sites kept, starting utilization 62.3% of a 25016 um2 core (15578 um2 synthesized cells and macros)
   pass: scan: 12 chains of 1386 to 1387 flops hold all 16635 scan flops
   M5: 1023 reserved tracks, 1023 whole in the layout, 1023 open in the abstract
   M6: 511 reserved tracks, 511 whole in the layout, 511 open in the abstract
   pass: SS: insertion delay 307.2 ps, limit 350 ps
   pass: SS: skew 47.1 ps, limit 80 ps
   pass: TT: insertion delay 226.2 ps, limit 350 ps
   pass: TT: skew 39.0 ps, limit 80 ps
   pass: FF: insertion delay 182.1 ps, limit 350 ps
   pass: FF: skew 36.0 ps, limit 80 ps
   pass: SLVT 6897 of 52683 cells, 13.09% (limit 35%)
   pass: gated 15630 of 16599 flops, 94.16% (limit 94%)
   pass: pin loads: 218 inputs of 28 groups within 1.3146 fF
   scan shift check: PASS
   pass: func at SS: setup slack 25.26 ps, sign-off 30.97 ps, within 20.0 ps
   pass: func at FF: hold slack 13.83 ps, sign-off 12.75 ps, within 20.0 ps
   sdc views check: PASS
   sdc_views cases: 2 passed, 0 failed
   pin_loads cases: 1 passed, 0 failed

The largest data input load is 1.0818 fF, on ``scan_en``.

The update stall
----------------

``make bench-update_stall BENCH_DESIGN=design_compact_repaired.json`` on the
patched copy of 17109a9 fails as on releases 2.3 and 2.4 (runs/30, runs/32),
and stays a listed miss:

.. code-block:: text

   update_stall: 269 commits, 195 gaps judged, 2 other than 0 or 2 cycles, 2 update-stall cycles
   BENCH FAIL cycle 1717: 2 gaps with three updates buffered, worst 1 empty cycles
   BENCH FAIL cycle 1717: CNT_STALL rose by 2 with three updates buffered

Before and after
----------------

Release 2.4's figures are those of runs/32.

======================================  ====================  ====================
figure                                  release 2.4           release 2.5
======================================  ====================  ====================
setup at SS, ``func`` / ``shift``       +32.1 / +884.6 ps     +31.0 / +879.5 ps
hold at FF, TT, SS                      +11.82, +17.56,       +12.75, +19.46,
                                        +21.45 ps             +25.69 ps
cells, synthesized / placed             41,923 / 53,079       41,725 / 52,683
cell area placed                        10,054.8 um2          10,033.7 um2
clock insertion at SS / skew            295.7 / 54.0 ps       307.2 / 47.1 ps
SLVT share                              13.46%                13.09%
static drop, VDD / VSS                  1.42% / 1.53%         1.42% / 1.66%
power, workload at TT                   65.556 mW             65.759 mW
wire length (sign-off)                  542,661 um            543,981 um
routed hold buffers                     2,025                 1,955
coverage, lines / branches              722 of 722 /          722 of 722 /
                                        360 of 360            360 of 360
======================================  ====================  ====================

Clean checkout
--------------

A clean checkout of 8499640 under ``/work``, with ``build/`` a link to an
empty folder under ``/var/cache``, an empty ``HOME`` and only ``PATH``,
``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE`` in the environment, ran at the
default of 8 threads:

.. code-block:: text

   make signoff OUTLINE=compact_repaired SIGNOFF_ARGS=--record

Its ``final.odb`` has the hash of the working checkout's
(``4b2ae0f76582e9b8...``), and its sign-off ended SIGNOFF PASS, 30 passed,
with the same 16 figures, so ``runs/signoff.csv`` did not change. Every own
check and bad-input case passed, and ``make signoff`` ended with exit 0 after
48 minutes:

.. code-block:: text

   SIGNOFF PASS sirente_bpu_compact_repaired: 30 passed; not applicable: frozen, antenna, levels, record
   sdc views check: PASS
   sdc_views cases: 2 passed, 0 failed
   pin_loads cases: 1 passed, 0 failed

Release run
-----------

On the same build, ``signoff run signoff/sirente_bpu_compact_repaired.toml
--release`` took 1,336 s:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 1181 s
   PASS  faults       5 of 5 items passed, 142 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS sirente_bpu_compact_repaired: 31 passed; not applicable: frozen, antenna, levels

CI
--

``.ci/run`` on a clean clone of 8499640, with the same environment, passed;
``make ci`` took 600 s, with the clean-checkout build above running beside it
on the same machine.

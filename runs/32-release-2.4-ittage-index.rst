Run 32: release 2.4, the ITTAGE index mended and laid out on release 2.3's outline
==================================================================================

An ITTAGE row was the BTB set index XOR the table's 8-bit index fold, so every
phase of a history whose period divides 8, whose 8-bit fold is 0, met in one
row of each table. The sixth RTL repair (c25dee7, in ``eco/rtl_repairs``)
XORs the low 8 bits of the table's 12-bit tag fold into each ITTAGE index, at
the lookup and in the update engine. Release 2.4 is that RTL laid out with
``make layout OUTLINE=compact_repaired``, release 2.3's outline, settings and
spares, at 8 threads. Timing is at SS in ``func`` with the 5% derates.

The test
--------

``ittage_period`` runs a branch taken in four runs and not taken in four, and
an indirect jump at slot 12 of window 0x7FFFFFFEE0 whose target is picked from
four by the two newest history bits at its lookup. The jump sees seven
histories of 16 bits (0x0F0F, 0x1E1E, 0x3C3C, 0x7878, 0xE1E1, 0xC3C3 and
0x8787), and the loop's five windows lie in five BTB sets. Fetch is ready 98%
of cycles and the back end commits each block 2 to 4 cycles after fetch takes
it. After 2,000 runs of the jump the test judges the next 400 and expects no
error. In the simulator at seed 1, on the patched copy of c25dee7 with and
without the changed index lines of ``bpu_ittage`` and ``bpu_update``:

.. code-block:: text

   without the mend
   [30615] ittage_period: trained period-8 jump: 300 prediction errors
   [30615] ittage_period:   300 errors at 7ffffffef8
   BENCH FAIL cycle 30688: indirect jump whose target follows a period-8 history at 7ffffffef8: 300 prediction errors in 404 runs, expected 0
   with the mend
   [10379] ittage_period: trained period-8 jump: 0 prediction errors
   BENCH PASS

The test joins the accuracy run of the patched bench
(``+test=accuracy,ittage_slots,ittage_period``), so the bench keeps twelve
runs. With the mend all twelve pass in the simulator, and sign-off's Verilator
bench below passed all of them. The case without the mend was run in the
simulator only. Two other cases of the same cause (two indirect jumps in one
window after a branch of period 4, and a period-2 history after ``CTRL``
turned ITTAGE off and on) were not made into tests.

Why the phases now reach rows of their own: for a 16-bit history of one
repeated byte *b*, table 1's 8-bit fold is 0 and the low 8 bits of its 12-bit
fold are *b* XOR (*b* >> 4), which differ for every *b*. A script over all 256
bytes found the low 8 bits of table 2's 12-bit fold of 64 bits distinct as
well. Two histories that are not of this kind can still meet in one row.

Layout
------

The RTL change is combinational, so the flops (16,599) and the scan chains are
release 2.3's. The whole flow ran from synthesis with no setting changed:

=====================  ===============  ===============  ==========================
stage                  setup WNS (ps)   hold WNS (ps)    notes
=====================  ===============  ===============  ==========================
placement              +2.7             +0.4
clock tree             +6.9             +6.5             885 hold buffers
global route           +12.7            +5.9             no overflow; 3.6% of the
                                                         die above 100% of what
                                                         detailed routing can fill
                                                         (tightest 119%)
detailed route         +24.1            +1.9             no violation
routed repair          +23.5            +13.7            2,025 hold buffers
=====================  ===============  ===============  ==========================

Release 2.3's global route had 3.9% of the die above 100% (tightest 115%) and
its routed repair added 1,965 hold buffers (runs/30). The LEF abstract is
release 2.3's byte for byte, and so is every spare's place; the spare map
differs in the clock leaves and scan neighbours of the spare registers.

Sign-off
--------

``signoff run signoff/sirente_bpu_compact_repaired.toml --record`` on that
database, in the working checkout at c25dee7 with the new views in
``views/compact_repaired/``:

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed, 1 s
   PASS  bench        16 of 16 items passed, 157 s
   PASS  coverage     3 of 3 items passed, 158 s
   PASS  equiv        6 of 6 items passed, 198 s
   PASS  slack        36 of 36 items passed, 224 s
   PASS  lvs          7 of 7 items passed, 274 s
   PASS  routing      5 of 5 items passed, 384 s
   PASS  drc          3 of 3 items passed, 602 s
   PASS  gatesim      24 of 24 items passed, 683 s
   PASS  mutants      2 of 2 items passed, 713 s
           note: survivor 93 (control): .../bpu_history.v:193: 'pointer == position[6:0]' stuck at 0, in the logic of u_history.next_history
   PASS  constrained  19 of 19 items passed, 715 s
   PASS  power        4 of 4 items passed, 763 s
   PASS  ir           2 of 2 items passed, 841 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       5 of 5 items passed, 136 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sirente_bpu_compact_repaired: 30 passed; not applicable: frozen, antenna, levels, record

The other checks passed as well; the excerpt leaves them out. The worst setup
path at SS runs from ``rst_n`` into ``u_history.fold[27]``, at +32.1 ps
(+101.9 ps at TT, +140.6 ps at FF), and the worst hold path at FF from
``be_redirect_target[5]`` into ``u_predict_pipe.pc[5]``, at +11.82 ps
(+17.56 ps at TT, +21.45 ps at SS). ``shift`` has +884.6 ps of setup at SS.
The static drop:

.. code-block:: text

   drop/VDD   1.4171 % (at most 2), 9.92 mV at u_ftq.u_meta.u_macro (108.784, 15.024)
   drop/VSS   1.5261 % (at most 2), 10.7 mV at clkbuf_leaf_6_clk (3.726, 85.86)

Own checks
----------

``make -k check-floorplan checks checks-cases OUTLINE=compact_repaired`` on
the same database. The constraints views' check and its two bad-input cases
read the sign-off report from the default sign-off folder, which this run had
not written, and failed for that reason ("no sign-off report"). Run again with
``SIGNOFF_REPORT`` naming this run's report, the check passed, the views
within 20 ps of sign-off in both modes at SS and FF; the cases ran again in
the clean-checkout run below. Every other check and bad-input case passed:

.. code-block:: text

   pass: core of 477 rows of 3597 sites kept, starting utilization 62.3% of a 25016 um2 core (15591 um2 synthesized cells and macros)
   pass: scan: 12 chains of 1386 to 1387 flops hold all 16635 scan flops
   M5: 1023 of 1023 reserved tracks whole from edge to edge, 0 supply shapes on reserved tracks
   M6: 511 of 511 reserved tracks whole from edge to edge, 0 supply shapes on reserved tracks
   pass: SS: insertion delay 295.7 ps, limit 350 ps
   pass: SS: skew 54.0 ps, limit 80 ps
   pass: TT: insertion delay 220.7 ps, limit 350 ps
   pass: TT: skew 47.6 ps, limit 80 ps
   pass: FF: insertion delay 180.4 ps, limit 350 ps
   pass: FF: skew 46.1 ps, limit 80 ps
   pass: SLVT 7142 of 53079 cells, 13.46% (limit 35%)
   pass: gated 15630 of 16599 flops, 94.16% (limit 94%)
   pass: pin loads: 218 inputs of 28 groups within 1.3146 fF
   scan shift check: PASS
   pass: func at SS: setup slack 23.97 ps, sign-off 32.08 ps, within 20.0 ps
   pass: func at FF: hold slack 13.72 ps, sign-off 11.82 ps, within 20.0 ps

The largest data input load is 1.0978 fF, on ``scan_en``.

The update stall
----------------

``make bench-update_stall BENCH_DESIGN=design_compact_repaired.json`` on the
patched copy of c25dee7 fails as on release 2.3 (runs/30), and stays a listed
miss:

.. code-block:: text

   update_stall: 269 commits, 195 gaps judged, 2 other than 0 or 2 cycles, 2 update-stall cycles
   BENCH FAIL cycle 1717: 2 gaps with three updates buffered, worst 1 empty cycles
   BENCH FAIL cycle 1717: CNT_STALL rose by 2 with three updates buffered

Before and after
----------------

Release 2.3's figures are those of runs/31.

======================================  ====================  ====================
figure                                  release 2.3           release 2.4
======================================  ====================  ====================
setup at SS, ``func`` / ``shift``       +36.0 / +878.2 ps     +32.1 / +884.6 ps
hold at FF, TT, SS                      +13.86, +23.11,       +11.82, +17.56,
                                        +31.27 ps             +21.45 ps
cells, synthesized / placed             41,864 / 52,756       41,923 / 53,079
cell area placed                        10,004.9 um2          10,054.8 um2
clock insertion at SS / skew            303.6 / 58.2 ps       295.7 / 54.0 ps
SLVT share                              12.32%                13.46%
static drop, VDD / VSS                  1.42% / 1.37%         1.42% / 1.53%
power, workload at TT                   65.626 mW             65.556 mW
wire length (sign-off)                  538,831 um            542,661 um
routed hold buffers                     1,965                 2,025
coverage, lines / branches              \-                    722 of 722 /
                                                              360 of 360
======================================  ====================  ====================

Clean checkout
--------------

A clean checkout of 442592f under ``/work``, with ``build/`` a link to an
empty folder under ``/var/cache``, an empty ``HOME`` and only ``PATH``,
``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE`` in the environment, ran at the
default of 8 threads:

.. code-block:: text

   make signoff OUTLINE=compact_repaired SIGNOFF_ARGS=--record

Its ``final.odb`` has the hash of the working checkout's
(``e25f922694275f68...``), and its sign-off ended SIGNOFF PASS, 30 passed,
with the same 16 figures, so ``runs/signoff.csv`` did not change. The own
checks ran after it in the same ``make signoff``, this time with the
sign-off report in its default folder. Every own check and bad-input case
passed, the constraints views' check and its two cases among them, and ``make
signoff`` ended with exit 0 after 45 minutes:

.. code-block:: text

   sdc views check: PASS
   sdc_views cases: 2 passed, 0 failed
   pin_loads cases: 1 passed, 0 failed

Release run
-----------

On the same build, ``signoff run signoff/sirente_bpu_compact_repaired.toml
--release`` took 957 s:

.. code-block:: text

   PASS  faults       5 of 5 items passed, 158 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS sirente_bpu_compact_repaired: 31 passed; not applicable: frozen, antenna, levels

CI
--

``.ci/run`` on a clean clone of 442592f, with the same environment, passed;
``make ci`` took 617 s, with the clean-checkout build above running beside it
on the same machine.

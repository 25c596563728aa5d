Run 28: release 2.2, the compact derivative at 1 GHz
====================================================

Release 2.2 (``OUTLINE=compact_1ghz``) is release 2.1 at the 1ghz grade:
release 1.2's function synthesized afresh at 1,000 ps, on the compact outline
with the same 1,772 spares. The plan is the specification's section "Compact
derivative at 1 GHz", reviewed before the first placement (design review G1 to
G10). Timing below is at SS in ``func`` with the 5% derates, from ``make
report-paths`` or the stage's own report unless a line says sign-off. Every
build ran at 8 threads.

The skew of release 2.1
-----------------------

Release 2.1 was rebuilt byte for byte (``final.odb`` 691ba2e61f7eddbf...) and
the clock tree stage replayed on its placement up to the step that moves a
macro's clock buffer up a level of the tree. Release 2.0's tree, rebuilt the
same way, was replayed beside it.

.. code-block:: text

   release 2.0: u_btb.u_way3 buffer on clknet_leaf_20_clk, 1 load, 10.1 um, BUFx4 at 214.0 ps, macro at 278.5 ps
   release 2.1: u_btb.u_way3 buffer on clknet_leaf_10_clk, 12 loads, 88.7 um, BUFx12f at 180.8 ps, macro at 261.5 ps
                clknet_leaf_10_clk: 7 return-stack entry gates, clkbuf_3_1__f_clk, the 4 BTB macro buffers
                the net above it: clknet_2_0__f_clk, BUFx16f at 134.7 ps
   u_btb.u_way3.u_macro/clk from 261.5 to 211.2 ps, on clknet_2_0__f_clk   (release 2.1's stage)

On release 2.0's tree each macro buffer that moved had a leaf buffer of its
own, and the move took out a BUFx4 (25 to 35 ps). On release 2.1's tree the
tree builder, which balances a macro buffer as a gate, clustered the four BTB
macro buffers with the return stack's gates that need the same early arrival,
so the level above was a net of the tree's upper half and the move skipped a
BUFx12f and 88.7 um of net. The way-3 macro landed 45 ps before the lead's aim
and became the earliest sink (207.4 ps at sign-off, 78.2 ps of skew).

The fix sizes the macro's own buffer within the clock buffers, in place or a
level up, and keeps the trial nearest the aim inside a window 45 to 15 ps
before the register mean, never moving a buffer whose trials all miss
(``macro_clock_sizes``, off for the released configurations). Replayed at the
estimate, it gives 49.3 ps of skew on release 2.1's tree (six macros to
BUFx8) and 48.7 ps on release 2.0's.

First attempt
-------------

A first trial put a buffer on each input port at the clock tree stage and kept
it from repair. The stage's legalizer then placed those buffers 10 to 27 um
from their pins along the south and north edges of the center, where the
placed logic fills the rows (``be_redirect_valid`` 18.7 um, ``fetch_ready``
27.0 um). The attempt was stopped at global route, and the buffers were moved
to global placement instead, each at the nearest free site to its pin and
fixed before the logic is placed (the design review's G4 then names this).
The scan enable's root buffer, which stitching adds, took the trunk net under
don't-touch at first, which would have kept repair off a net of 16 far loads,
so only the root buffer and the port's net are kept.

The attempt that followed (7329c1f) is the release.

.. code-block:: text

   put 214 port buffers at their pins, the farthest 2.2 um away
   scan enable: a root buffer at the pin drives 16 branches
   macro clocks aim at 262.3 ps, within 247.3 to 277.3 ps
   u_tage.u_table4.u_macro/clk from 292.3 to 262.4 ps, BUFx4_ASAP7_75t_L to BUFx16f_ASAP7_75t_L, its leaf's other sinks moved up to 1.3 ps
   u_tage.u_table2.u_macro/clk from 294.7 to 260.9 ps, BUFx4_ASAP7_75t_L to BUFx4_ASAP7_75t_L on clknet_2_1__f_clk, its leaf's other sinks moved up to 5.0 ps
   u_ftq.u_meta.u_macro/rclk from 281.2 to 246.8 ps, BUFx4_ASAP7_75t_L to BUFx8_ASAP7_75t_L, its leaf's other sinks moved up to 0.3 ps
   macro clocks: latest register 306.8 ps, earliest macro 246.8 ps, skew 60.0 ps
   port buffers: 0 ports off their own buffer within 3.0 um

Nine of the 13 macros were changed: five sized in place, four moved up a level
with the size that landed in the window. The FTQ macro ended 0.5 ps before the
window, since the later macros' trials changed its net after it was chosen.
The BTB macros stayed where the tree put them (252.6 to 272.2 ps).

.. list-table::
   :header-rows: 1

   * - figure
     - placement
     - global route
     - routed, router
   * - setup WNS, TNS
     - +40.4 ps, 0 (ideal clocks)
     - +28.8 ps, 0
     - +36.4 ps, 0
   * - hold WNS
     - +6.9 ps (ideal clocks)
     - +4.1 ps
     - +15.0 ps after repair to 13 ps
   * - cells, cell area
     - 43,571, 8,916.4 um2
     - 45,946, 9,217.3 um2
     - 47,868, 9,329.4 um2
   * - SLVT share
     - 12.8%
     - \-
     - 13.18% (6,352 of 48,179, own check)
   * - overflow, die above 100% of what detailed routing fills
     - \-
     - 0, 6.8% (tightest 123% at (63.8, 127.7) um)
     - DRC 0 on the router
   * - wire length
     - \-
     - 645,567 um
     - \-

The worst path of each class, at placement and at global route:

.. code-block:: text

   class                                        placement  global route
   next-fetch-address loop, into pc             111.4 ps   101.8 ps
   SRAM reads, from the 13 macros               64.0 ps    53.2 ps
   back-end redirect, from be_redirect_*        43.7 ps    17.5 ps   be_redirect_valid -> u_predict_pipe.pc[5]
   back-end commit, from be_commit_*            132.5 ps   102.7 ps
   reset, from rst_n                            40.4 ps    19.4 ps   rst_n -> u_history.fold[32]
   fetch target queue, into u_ftq               52.6 ps    31.2 ps
   fetch outputs, to fetch_*                    234.0 ps   171.2 ps
   predecode corrections, from fetch_pd_*       306.4 ps   238.6 ps
   update engine, into u_update                 50.8 ps    27.4 ps
   clock gate enables                           117.8 ps   32.6 ps
   stale-redirect guard, from the FTQ pointers  99.8 ps    76.1 ps   commit_pointer[0] -> u_tage.u_table2 ce_in
   event counters, into u_control              884.1 ps   925.6 ps  (a scan path; every counter path has more)

The global-route column times the stage's database with placement parasitics
and propagated clocks; the stage's own figure on the routes is +28.8 ps. The
ports bind, as on the 52% outline. The 1 GHz synthesis took the event
counters out of the critical set (-57.8 ps on release 2.1's layout timed at
1,000 ps), and the guard keeps 76 ps, so the walls between the channels and
the center cost it less than G1 feared. The slack run of sign-off on this
layout (``signoff run signoff/sirente_bpu_compact_1ghz.toml --only
slack,electrical``) passed both checks: setup +33.4 ps, hold +14.4 ps.

The tightest spot at global route moved from the east channel (119% at
(155, 23) um in release 2.1) to the top of the west inner column, by the north
pins, and the die above 100% doubled to 6.8%, with 5% more wire. The router
still ended with no violation after five rounds. The wire grows where the
port buffers now sit at the pins and drive the logic from there.

Densities by region
-------------------

``scripts/report_regions.py``, cells with padding over each region's free
rows, after each stage that adds cells:

===================  =========  ===========  ==========  ===========
region               placement  clock tree   routed      release 2.1
===================  =========  ===========  ==========  ===========
west strip           53.3%      54.9%        56.1%       56.7%
west channel         68.0%      70.7%        72.1%       69.8%
center               65.6%      66.9%        68.0%       67.6%
east inner column    47.3%      47.8%        48.3%       73.6%
                     144.4 um2  145.9 um2    147.4 um2   224.7 um2
east channel         64.2%      66.0%        66.4%       59.5%
all rows             62.8%      64.4%        65.4%       64.4%
===================  =========  ===========  ==========  ===========

The cap of 68% on the east inner column at global placement took it to 47.3%,
and the repair left it there. The west channel reached 72.1%, above the plan's
71%, and the east channel 66.4%: the routed hold repair to 13 ps added 1,922
hold buffers, and the hold cells (``HB``) by region are west strip 397, west
channel 591, center 1,720, east inner column 11 and east channel 444 (3,167
in all, against 1,549 in release 2.1). No region reached 80% at any stage.

Hold, endpoint by endpoint
--------------------------

``make compare-hold`` times the routed layout at FF on the router's own
extraction and again on sign-off's parasitics of the same layout, and compares
every endpoint under 20 ps in either reading:

.. code-block:: text

   release 2.1 (sign-off parasitics of a slack run on the rebuilt database)
   11594 endpoints under 20.0 ps in either reading, the router better by up to 7.63 ps
     commit_branch_mask[8]$_DFF_P_/D           router   23.64  sign-off   16.01  gap   7.63 ps
   release 2.2 (this attempt, sign-off's slack run)
   10015 endpoints under 20.0 ps in either reading, the router better by up to 8.29 ps
     u_update.g_entry[2].record[195]$_DFF_P_/D router   25.55  sign-off   17.26  gap   8.29 ps

Release 2.2's worst hold reads +15.02 ps on the router and +14.40 ps at
sign-off. The largest gap grew to 8.29 ps, so an endpoint left at the 13 ps
target with that gap would keep 4.7 ps at sign-off, 0.3 ps under the 5 ps that
the plan keeps for a fix's reroutes. No endpoint of this layout is that close
(the nearest at sign-off reads +14.40 ps), and the target was not changed.

Port pins
---------

``make check-pin-loads OUTLINE=compact_1ghz`` on the routed views:

.. code-block:: text

   pin loads: bound 1.3146 fF, the reference's largest be_redirect_target pin
   pin loads: 166 of 218 pins load more than in the reference, by up to 0.3636 fF
   pass: pin loads: 218 inputs of 28 groups within 1.3146 fF

The largest back-end pin loads 0.803 fF (``be_commit_branch_mask[0]``), the
largest ``be_redirect_target`` pin 0.706 fF and ``scan_en`` 1.083 fF, against
9.517, 9.517 and 2.369 fF in release 1.3 and 4.243, 4.243 and 12.278 fF in
release 2.1. Most pins load a little more than their release 1.0 figure,
because release 1.0's repair left smaller cells than the BUFx2 at some pins.
The check's bad case, one redirect pin at 1.3651 fF, failed it as it must.

The metal-only stage on release 2.2
-----------------------------------

``make eco-metal-case OUTLINE=compact_1ghz ECO=stale_redirect`` took the
budgets of the guard's cut from release 2.2's routed database at 1,000 ps,
mapped the cone onto the spare types and ran the stage with a 3 um reach:

.. code-block:: text

   ERROR: ECO: the cone needs more spares than are free within reach: 18 INVx2_ASAP7_75t_SL with 3 free; 8 AOI22x1_ASAP7_75t_SL with 2 free; 6 NAND2x1_ASAP7_75t_SL with 2 free; 7 OAI21x1_ASAP7_75t_SL with 1 free; 4 NOR2x1_ASAP7_75t_SL with 1 free; 2 AOI21x1_ASAP7_75t_SL with 1 free
   pass: the stage stopped and named the short types

Release 2.2 already holds the guard, so the case shows only that the stage
reads release 2.2's database, finds the cut's registers and spares, and stops
as it must. No fix was rehearsed at 1 GHz.

Not done
--------

- Only one attempt was routed, so the three-attempt rule did not apply.
- The registers' spread at SS is 40.2 ps, and the earliest sink is the FTQ
  macro at 233.4 ps, 22 ps before the earliest register: the sizing step keeps
  each macro in its window at the estimate, and the skew of 62.4 ps at SS in
  the own clock-tree check comes from that spread and the window.
- The east inner column's cap moved about 77 um2 of cells into the center and
  the east channel at placement. Whether a lower cap or none would time better
  was not tried.

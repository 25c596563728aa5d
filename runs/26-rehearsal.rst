Run 26: the metal-only rehearsal of the stale_redirect fix
==========================================================

The rehearsal base is release 1.0's function, the RTL without the
``stale_redirect`` patches, laid out on the compact outline with release 2.1's
spares and settings (``make layout OUTLINE=compact_rehearsal``, in
``build/compact_rehearsal/``). The metal-only ECO stage then applies the fix to
it (``make eco OUTLINE=compact_rehearsal ECO=stale_redirect``), and
``signoff/sirente_bpu_compact_rehearsal.toml`` judges the result with the base
layers frozen. The fix is the guard that releases 1.2 and 1.3 carry, cut as a
module between the FTQ's pointer registers and the predict pipe's restore
registers (``eco/stale_redirect/cone.v`` and ``cut.tcl``): 40 to 44 gates
mapped onto the spare types, no register.

The rehearsal does not close at 850 MHz. Seven attempts, three on the first
spare plan and four on the revised one, each derived from the one before,
left the fix's worst path between 84.4 and 42.7 ps short on the router, and
the best of them 14.9 ps short at sign-off. The miss is listed in
``signoff/pending`` (run 27 adds an eighth attempt, 9.9 ps short), and the spare plan was revised before
release 2.1 (doc/design_review.rst, S10). Everything else that the rehearsal
must show passed in the clean-checkout sign-off: the frozen check with the
base layers, ports, pins, pin order, outline and clock tree kept, no cell
added, removed, moved or resized and 147 nets rerouted against the goal of 148,
hold at FF, TT and SS, the bench's ``stale_redirect`` test on the RTL and on
both netlists, all five faults, and ``shift`` at SS.

The rehearsal base
------------------

``make layout OUTLINE=compact_rehearsal`` synthesizes the frozen RTL and
lays it out with the compact outline's and the spares' settings, so the base
holds the same 1,772 spares as release 2.1, each with the same name, cell,
place and orientation (their spare maps agree in those columns). Its figures at each stage stand beside release 2.1's in runs/25:
setup +102.8 ps at placement, +96.4 ps at global route with no overflow, and
+107.2 ps with hold +11.6 ps on the router after the routed repair, which added
247 hold buffers and needed no round of trunk rerouting. The routed base
holds its cells at 64.5% of the free rows.

The attempts
------------

Each attempt ran the whole stage on its plan's base database and was judged
on the router's extraction at SS, the stage's own reading. Sign-off read the
routed results of attempts 6 and 7 21.6 and 27.8 ps better than the router,
so the stage's own judgement is the pessimistic one.

.. list-table::
   :header-rows: 1

   * - attempt
     - plan
     - what changed, from the attempt before
     - setup on the router
   * - 1
     - first
     - Cone budgets less 20 ps; each gate takes the nearest free spare of its
       type, from the inputs forward.
     - -84.4 ps
   * - 2
     - first
     - The first attempt's cone took 150 ps more routed than synthesis
       estimated, over six crossings between clusters 21 to 24 um apart. The
       margin became 80 ps, and gates move or swap among spares of their type
       while that shortens the cone's wires weighted by slack.
     - -73.6 ps
   * - 3
     - first
     - The worst path still crossed between clusters four times, since shorter
       weighted wires need not give a faster path. The gates of the worst path
       then try the nearest spares of their type on the timer.
     - -73.2 ps
   * - 4
     - revised
     - Three attempts had missed, and every miss was wire between clusters, so
       the plan was revised: 100 logic clusters of 17 cells on a 14.4 by
       10.7 um grid, with two spare buffers each (S10). The stage as in attempt 3.
     - -66.0 ps
   * - 5
     - revised
     - The worst paths now ran through loaded stages of the base that feed the
       cut. Setup repair takes the loads with slack to spare off such a stage
       behind a free spare buffer within 6 um of its driver, two rounds.
     - -47.5 ps
   * - 6
     - revised
     - Each round had gained 8 to 10 ps, so up to six rounds run, and a round
       that loses slack is undone. The third round gained 0.5 ps, and then no
       failing stage had both a free buffer within 6 um and a load with 40 ps
       to spare.
     - -47.0 ps (sign-off -25.4 ps)
   * - 7
     - revised
     - Sign-off's worst path of attempt 6 ran from ``restore_q_index[1]``
       through the cone and a 7-load stage of the base to the corrector's
       SRAM address, and the stages left unbuffered drove 7 to 24 loads. The
       stage takes spare buffers up to 8 um from the driver and moves loads
       with 20 ps to spare (``spare_side_slack``, 7274269).
     - -42.7 ps (sign-off -14.9 ps)

Attempts 1 to 3 ran the stage of d84476c with the changes that 503268f
commits, on the first plan's base, and attempts 4 to 6 the stage as it grew
to 503268f on the revised base; their logs were on a machine that was
replaced. Attempt 6 was run again on 571ff9f and gave the same -47.0 ps on the
router; sign-off's ``slack`` check then read -25.4 ps at SS in ``func``.
Attempt 7 ran three times, in a scratch copy with 7274269's changes, in the
development tree on 7274269 and in the clean checkout of d9637dd, each time
with the same database (``final.odb`` ``f899a5a978c5992a...``).

The last attempt
----------------

From the stage's log on 7274269. The cone maps onto 40 spares; no type is
short within the reach, a box from (75.5, 5.8) to (143.8, 74.4) um:

.. code-block:: text

   ECO: INVx2_ASAP7_75t_SL        16 needed, 102 free within reach
   ECO: OAI21x1_ASAP7_75t_SL       5 needed,  34 free within reach
   ECO: NOR2x1_ASAP7_75t_SL        2 needed,  34 free within reach
   ECO: NAND2x1_ASAP7_75t_SL       2 needed,  64 free within reach
   ECO: AOI22x1_ASAP7_75t_SL      12 needed,  68 free within reach
   ECO: XNOR2x2_ASAP7_75t_SL       1 needed,  34 free within reach
   ECO: MAJx2_ASAP7_75t_SL         2 needed,  30 free within reach
   ECO: setup -160.1 ps with the spares chosen forward
   ECO: setup -114.3 ps after round 3 of moves
   ECO: setup -101.7 ps after the timing moves
   ECO: 73 nets to route
   ECO: setup -66.0 ps, hold 11.6 ps on the routed cone
   ECO: 60 nets to route
   ECO: setup -44.9 ps, hold 11.6 ps after 20 spare buffers in round 1
   ECO: 18 nets to route
   ECO: setup -42.7 ps, hold 11.6 ps after 6 spare buffers in round 2
   ECO: setup -42.7 ps or hold 11.6 ps misses its margin of 0.0 or 5.0 ps after the spare buffers, a miss that the ECO lists as open: the database is written for sign-off
   spares: all 1772 in place

The router's figures above time the layout with the stage's extraction; the
sign-off command reads the same database 27.8 ps better at SS.

What limits the fix
-------------------

The cone's inputs are the FTQ's commit and enqueue pointers and the restore
registers, and its outputs take the restore registers' loads. At SS the base
gives the inputs their latest arrival at 410.5 ps and requires the outputs at
576 to 676 ps, so the guard has 166 to 266 ps, before the stage's 80 ps margin
for the spares' wires (``budgets.sdc`` of the cone). Synthesis maps the cone
onto the spare types in 40 cells and estimates it 51 ps over the budgets with
the margin, so about 29 ps inside them without it; higher effort, the speed
goal and eight tries gave the same estimate. On sign-off's worst path of
attempt 7 the cone runs through eight spares in four clusters (076, 077, 067
and 068), with hops of 14 to 25 um between them, from 0.404 to 0.627 ns; the
base's logic after the cut then takes 0.765 ns to ``u_history.history[85]``.
In attempt 6 the restore register ``restore_q_index[1]`` drove six cone
inputs, 12.2 fF, and took 125 ps from its clock.

Placed with new cells at will, the guard closes on the same base. The
functional ECO stage of releases 1.2 and 1.3 (``flow/functional_eco.tcl`` with
``eco/stale_redirect/netlist.tcl``), run on a copy of the rehearsal base in a
folder of its own with the Makefile's choice of stage overridden there, added
the guard's 43 gates in free sites and read setup -21.1 ps on the router, and
+11.1 ps after its repair added 18 buffers. So about 54 ps of the metal-only
result is the cost of fixed spare places and drives, on a fix whose budget
leaves it little room.

The rehearsal's sign-off
------------------------

A clean checkout of d9637dd, with ``build/`` a link to an empty folder under
``/var/cache``, ran

.. code-block:: text

   make signoff OUTLINE=compact_rehearsal ECO=stale_redirect SIGNOFF_ARGS=--record OWN_CHECKS=

which built the rehearsal base, applied the metal-only ECO, wrote the patched
copy of the sources that the configuration reads, and ran the sign-off command
with ``--record``. The own checks were left out (``OWN_CHECKS=``), since the
rehearsal is not released. The base's ``final.odb`` (``83a1497738be1069...``)
and the ECO's (``f899a5a978c5992a...``) equal the development builds byte for
byte. A first clean run, on 7274269, stopped at the ``rtl`` check, since the
configuration reads the patched sources from ``build/eco/stale_redirect/src``,
which only a release grade's ECO wrote; d9637dd has ``make signoff`` write it
for the rehearsal too.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 1 s
   PASS  placement    4 of 4 items passed, 96 s
   PASS  structure    7 of 7 items passed, 125 s
   PASS  bench        16 of 16 items passed, 398 s
   PASS  coverage     3 of 3 items passed, 499 s
   OPEN  slack        35 of 36 items passed, 619 s
           fail setup/func/SS: -0.014937 ns (at least 0), u_ftq.commit_pointer[2]$_SDFF_PP0_/QN to u_history.history[85]$_SDFFE_PP0P_/D; 12 of 32361 endpoints miss, by 0.06057 ns in all [open: ...]
   PASS  frozen       6 of 6 items passed, 656 s
   PASS  equiv        6 of 6 items passed, 672 s
   PASS  lvs          7 of 7 items passed, 883 s
   PASS  routing      5 of 5 items passed, 936 s
   PASS  rtl          6 of 6 items passed, 1582 s
   PASS  drc          3 of 3 items passed, 1639 s
   PASS  gatesim      24 of 24 items passed, 1641 s
   PASS  mutants      2 of 2 items passed, 1664 s
   PASS  power        4 of 4 items passed, 1795 s
   PASS  ir           2 of 2 items passed, 2019 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  faults       5 of 5 items passed, 376 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN sirente_bpu_compact_rehearsal (not signed off): 29 passed; open: slack; not applicable: antenna, rebuilt, levels, record

(The other checks passed as well.) The frozen check's items, each against the
rehearsal base's DEF: ``base_layers``, ``ports``, ``pins``, ``pin_order``,
``outline`` and ``clock_tree``, 0 changes each; the goals read 0 cells added,
removed, moved and resized and 147 nets rerouted (at most 148). Setup at SS in
``func`` is -14.9 ps on 12 endpoints, -60.6 ps in all, and +224.8 ps at TT;
``shift`` has +1,049.8 ps at SS. Hold is +9.94 ps at FF, +16.0 ps at TT and
+18.0 ps at SS. The workload draws 58.27 mW at TT, and the static drop is
1.23% (8.61 mV) on VDD. The bench's ``stale_redirect`` test passed on the
patched RTL, and ``gatesim`` ran it on the patched synthesis and on the
metal-only layout's netlist from three random starts and from all ones, and
it passed on each.

The bench on the base
---------------------

The same configuration with ``-D stage=flow`` judges the rehearsal base in
place of the ECO'd layout. Its ``gatesim`` check, run alone in the clean
checkout of d9637dd (``signoff run signoff/sirente_bpu_compact_rehearsal.toml
--only gatesim -D stage=flow``), runs the patched bench on the patched
synthesis and on the base's final netlist:

.. code-block:: text

   FAIL  gatesim      23 of 24 items passed, 918 s
           fail final/test=ftq_full_redirect,redirect_keep,stale_redirect: fails from seed1, seed2, seed3, ones: BENCH FAIL cycle 6066: stale request on entry 9: new block 1234000100 at entry 10 epoch 2, expected 1234000100 at entry 0 epoch 2, ...

Every other run of the bench passed on the base's netlist, and every run,
``stale_redirect`` included, on the patched synthesis. On the base the test
shows the corruption that run 19 found on the frozen RTL: the queue cut at
the stale index (entry 10 where the guard gives 0), no block 4 cycles after a
redirect, and 3,000 cycles with no block taken. Each of the four starts ended
with ``BENCH FAIL ftq_full_redirect,redirect_keep,stale_redirect: 104
mismatches``, where run 19 counted 246 on the frozen RTL in the simulator;
what differs between the two after the first corruption was not looked into.
After the ECO the same test passes on the layout's netlist from all four
starts (above).

The shortage case
-----------------

``make eco-metal-case OUTLINE=compact_rehearsal ECO=stale_redirect`` runs the
stage on the same base with a reach of 3 um, inside which no cluster holds
enough spares. It stopped, named every short type and wrote no database, and
the case passed (on 571ff9f):

.. code-block:: text

   ECO: INVx2_ASAP7_75t_SL        16 needed,   3 free within reach
   ECO: OAI21x1_ASAP7_75t_SL       5 needed,   1 free within reach
   ECO: NOR2x1_ASAP7_75t_SL        2 needed,   1 free within reach
   ECO: NAND2x1_ASAP7_75t_SL       2 needed,   2 free within reach
   ECO: AOI22x1_ASAP7_75t_SL      12 needed,   2 free within reach
   ECO: XNOR2x2_ASAP7_75t_SL       1 needed,   1 free within reach
   ECO: MAJx2_ASAP7_75t_SL         2 needed,   1 free within reach
   ERROR: ECO: the cone needs more spares than are free within reach: 16 INVx2_ASAP7_75t_SL with 3 free; 5 OAI21x1_ASAP7_75t_SL with 1 free; 2 NOR2x1_ASAP7_75t_SL with 1 free; 12 AOI22x1_ASAP7_75t_SL with 2 free; 2 MAJx2_ASAP7_75t_SL with 1 free
   pass: the stage stopped and named the short types

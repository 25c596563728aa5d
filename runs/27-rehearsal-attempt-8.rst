Run 27: the rehearsal's eighth attempt
======================================

Run 26 left the metal-only ``stale_redirect`` fix 14.9 ps short of 850 MHz at
SS after seven attempts. This run derives an eighth from the seventh's paths,
changes the metal-only stage accordingly (2569abf), and signs the result off
again from a clean checkout. The fix still misses, by 9.9 ps, and the miss
stays listed in ``signoff/pending`` with the new figure.

The seventh attempt's paths
---------------------------

The seventh attempt was rebuilt on d0767bd on a new machine: the rehearsal base
(``final.odb`` ``83a1497738be1069...``) and the ECO's result (``-42.7 ps`` on
the router) equal run 26's. Its worst path at SS, on the router's extraction:

.. code-block:: text

   406.9 ^ u_ftq.commit_pointer[2]$_SDFF_PP0_/QN   (110.1, 41.0)
   430.5 v spare_076_INVx2_0/Y                     (105.7, 50.0)
   454.2 ^ spare_077_AOI22x1_0/Y                   (119.6, 49.4)
   485.8 v spare_077_OAI21x1_0/Y                   (120.3, 49.1)
   512.3 ^ spare_067_NAND2x1_0/Y                   (105.7, 38.9)
   534.8 v spare_067_AOI22x1_0/Y                   (106.1, 38.9)
   572.0 v spare_067_MAJx2_0/Y                     (106.1, 38.1)
   608.5 ^ spare_067_INVx2_0/Y   5 loads, 13.6 fF  (106.3, 39.4)
   635.7 v spare_068_AOI22x1_1/Y                   (120.1, 38.6)
   683.4 v _39228_/Y (the first load of the cut)   (108.1, 37.8)
   ...
  1418.6 ^ u_history.history[85]$_SDFFE_PP0P_/D    slack -42.7 ps

The cone's registers and the loads at the cut lie within 5 um of cluster 067,
which holds 15 logic spares, and the cone needs 40. So its gates spread over
eight clusters 10.7 to 14.4 um apart, and the worst path zigzags: out to
clusters 076 and 077 and back, and out to 068 for the multiplexer of
``restore_index_n[1]``, whose loads lie 12 um back west. Several outputs
missed together on the routed cone: ``restore_index_n[1]`` -42.7 ps,
``[0]`` -35.0, ``restore_keep_n`` -21.8 and ``[2]`` -9.5 ps, and 20 endpoints
of the base missed, SRAM addresses among them, -791.5 ps in all.

The stage's timing moves had stopped at -101.7 ps on the placement estimate
after four moves. A move that speeds one output leaves the worst slack where
another output holds it, so no single move gained the 0.5 ps that the stage
asked for.

What the eighth attempt changes
-------------------------------

Each change is a setting of the ECO in ``eco/stale_redirect/cut.tcl`` with its
reason, and code in ``flow/metal_eco.tcl``:

- The timing moves try every cone gate whose output lies within 10 ps of the
  worst (``timing_move_window``), not the worst path's gates alone, and take a
  move that keeps the worst slack and cuts the design's total negative slack
  by 2 ps or more (``timing_move_total_gain``). They made nine moves where the
  seventh attempt made four, and ended at -101.4 ps with the total from
  -4,199.1 to -4,159.5 ps on the estimate.
- A slow inverter near the worst slack may hand one group of its loads to a
  free spare inverter on the same input (``spare_clone_inverter``). The
  stage tried copies of three inverters, each on the group of loads nearer
  the farthest load and on the others; none bettered the score, and none was
  kept. The free inverters lie outside the clusters that the cone fills, so a
  copy's input wire cost what its loads saved.
- Judging the moves on the incremental global route in place of the
  placement estimate was tried, and not kept: it read one choice at -97.8 ps
  and, after other trials had moved the routes around it, at -116.5 ps. The
  setting ``timing_move_parasitics`` stays at ``placement``, and the cut
  says why.

The routed cone then read -62.6 ps, against -66.0 in the seventh attempt, and
after 22 spare buffers in the first round of the stage's repair -37.7 ps. A
second round with one more buffer gained nothing and was undone.

.. code-block:: text

   ECO: timing move 9: setup -101.4 ps, total -4159.5 ps, 21 gates tried in 6.0 s
   ECO: setup -101.4 ps after the timing moves
   ECO: a copy of _066_ on spare_066_INVx2_0 with 2 of 5 loads: setup -101.4 ps, total -4159.5 ps, against -101.4 and -4159.5
   ECO: a copy of _066_ on spare_059_INVx2_0 with 3 of 5 loads: setup -107.0 ps, total -5027.1 ps, against -101.4 and -4159.5
   ECO: 73 nets to route
   ECO: setup -62.6 ps, hold 11.6 ps on the routed cone
   ECO: 66 nets to route
   ECO: setup -37.7 ps, hold 11.6 ps after 22 spare buffers in round 1
   ECO: round 2 undone, setup -37.7 ps, hold 11.6 ps
   ECO: setup -37.7 ps or hold 11.6 ps misses its margin of 0.0 or 5.0 ps after the spare buffers, a miss that the ECO lists as open: the database is written for sign-off

The worst path runs through the seventh attempt's clusters, 5 ps faster: out
of cluster 067 to 076 and 077 and back, and out to 068 and back to the loads.
Every spare of cluster 067 of the types on that path but one NAND2 holds a cone
gate that fails by 9.7 to 37.7 ps itself. The total negative slack on the
router fell from -791.5 to -418.2 ps, and 20 endpoints still miss there.

The sign-off
------------

A clean checkout of 2569abf, with ``build/`` a link to an empty folder under
``/var/cache``, ran

.. code-block:: text

   make signoff OUTLINE=compact_rehearsal ECO=stale_redirect SIGNOFF_ARGS=--record OWN_CHECKS=

in 39 minutes. The base's ``final.odb`` is run 26's (``83a1497738be1069...``),
and the ECO's (``3cc967081a4ede9f...``) equals the development build's byte
for byte.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 295 s
   PASS  coverage     3 of 3 items passed, 392 s
   OPEN  slack        35 of 36 items passed, 457 s
           fail setup/func/SS: -0.009852 ns (at least 0), u_ftq.commit_pointer[2]$_SDFF_PP0_/QN to u_history.history[85]$_SDFFE_PP0P_/D; 5 of 32361 endpoints miss, by 0.02264 ns in all [open: ...]
   PASS  frozen       6 of 6 items passed, 479 s
   PASS  lvs          7 of 7 items passed, 648 s
   PASS  equiv        6 of 6 items passed, 704 s
   PASS  rtl          6 of 6 items passed, 762 s
   PASS  routing      5 of 5 items passed, 817 s
   PASS  drc          3 of 3 items passed, 1219 s
   PASS  gatesim      24 of 24 items passed, 1254 s
   PASS  mutants      2 of 2 items passed, 1264 s
   PASS  power        4 of 4 items passed, 1591 s
   PASS  ir           2 of 2 items passed, 1766 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  faults       5 of 5 items passed, 206 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN sirente_bpu_compact_rehearsal (not signed off): 29 passed; open: slack; not applicable: antenna, rebuilt, levels, record

(The other checks passed as well.) Setup at SS in ``func`` is -9.9 ps on 5
endpoints, -22.6 ps in all, against -14.9 ps on 12 endpoints in run 26; the
router read the same layout 27.8 ps worse, as in run 26. ``shift`` has
+1,049.8 ps at SS. Hold is +10.24 ps at FF, +16.7 ps at TT and +18.8 ps at SS;
the router read +11.6 ps, 1.4 ps better than sign-off at FF. The goals read 0
cells added, removed, moved and resized and 134 nets rerouted (at most 148),
and the frozen check kept the base layers, ports, pins, pin order, outline and
clock tree. The workload draws 58.27 mW at TT, and the static drop is 1.2303%
(8.61 mV) on VDD and 1.1927% (8.35 mV) on VSS.

The shortage case (``make eco-metal-case``) ran again on the changed stage and
passed as in run 26: the stage stopped at its count of spares within reach,
named the five short types and wrote no database.

CI
--

``.ci/run`` on a clean checkout of fa226da, with an empty ``HOME`` and
``build/`` a link to an empty folder under ``/var/cache``, passed in 822 s
with nothing else running on the machine. CI does not run the metal-only
stage.

What is left
------------

The fix is 9.9 ps short at sign-off. What limits it is the same as in run 26,
now measured: 40 cone gates against 15 logic spares in the one cluster where
the cone's registers and loads lie, so that the worst path leaves that cluster
and comes back twice. The stage has no step left that its timer sees gaining:
no move or swap of a cone gate gains on the estimate, the copies of the slow
inverters land too far away, and the failing stages of the base that the
repair names have no free spare buffer within 8 um. The miss stays listed in
``signoff/pending``.

Run 23: the compact derivative's floorplan
==========================================

The compact derivative (``OUTLINE=compact``) lays out release 1.2's function,
the RTL with the stale-redirect patches synthesized afresh, on an outline sized
from 60% starting utilization. Synthesis gave 38,560 cells and 7,234.5 um2, so
the floorplan script made a die of 196.398 x 130.950 um (25,719 um2, 60.2%),
against release 1.2's 210.60 x 140.40 um. Timing below is at SS in ``func``
with scan flops, clock gates, 5% derates and the 35 ps setup uncertainty, as
each stage of the flow reports it, unless a line says sign-off. Densities are
those of ``scripts/report_regions.py``, cells and padding over the free rows
of each region.

Attempt A: 22 um channels
-------------------------

The first floorplan kept the released arrangement and channels, with three
changes that the height forced. Three 42 um macros now fill 126 um of a
128.79 um column, so the two gaps of 1.34 and 1.39 um hold no row and no M8
pair. The power-grid stage stopped on that at first (``PDN-0112``, then
``PSM-0069`` with each M9 pair cut off from the others), since no M8 strap
tied the pairs together. Each gap now holds a single 0.1 um M8 strap on a rail
of its own net (ground at y 43.69 um, power at y 87.16 um), which ties every M9
pair of its net. The halo went from 2.16 to 1.08 um, since each column side
now costs 128.8 um2 of rows per um of halo, and the west strip from 16.2 to
15.12 um by the tap rule. The placement target rose from 0.62 to 0.70,
because the core's average density is about 64%.

A reached global route with +101.0 ps of setup, +10.2 ps of hold and no
overflow, with 3.0% of the die above what the router expects detailed routing
to fill (0.5% in release 1.0's layout). The tightest spot lay over the west
inner column, where the wires between the west channel and the center cross
the macros on M5 to M7. Every one of the 2,119 rows had a tap cell, the 629
rows shorter than 14 um among them, since each row gets one at each end.

The plan was then reviewed (doc/design_review.rst, C1 to C5). The review showed
that the center would hold release 1.2's cells at 74.5% and that the
placement target does not empty it. A had put 65.6% in the center and 65.4% in
the west channel at placement.

Attempt B: 20 um channels
-------------------------

The channels took their 20 um routing minimum, which widened the center from
68.24 to 72.24 um (8,826 um2 of rows in place of 8,322). Nothing else changed.

.. list-table:: Placement and global route against release 1.2's base layout
   :header-rows: 1

   * - figure
     - release 1.0 layout (release 1.2's base)
     - A, 22 um channels
     - B, 20 um channels
   * - die
     - 29,568 um2
     - 25,719 um2
     - 25,719 um2
   * - setup WNS at placement, TNS
     - +94.6 ps, 0
     - +107.0 ps, 0
     - +102.3 ps, 0
   * - cells, cell area at placement
     - 41,884, 8,688.3 um2
     - 41,738, 8,712.0 um2
     - 41,387, 8,705.4 um2
   * - density at placement: strip, west channel, center, east channel
     - 42.6%, 59.9%, 57.9%, 52.5%
     - 51.7%, 65.4%, 65.6%, 56.5%
     - 51.9%, 67.7%, 64.7%, 56.0%
   * - density after the clock tree: same regions
     - 45.1%, 61.2%, 59.9%, 54.4%
     - not kept
     - 53.9%, 69.4%, 66.4%, 58.0%
   * - setup WNS, TNS at global route
     - +87.2 ps, 0
     - +101.0 ps, 0
     - +103.0 ps, 0
   * - hold WNS at global route
     - +9.6 ps
     - +10.2 ps
     - +9.4 ps
   * - overflow
     - 0
     - 0
     - 0
   * - die above 100% of what detailed routing fills
     - 0.5%
     - 3.0%
     - 2.6%
   * - wire length at global route
     - 651,896 um
     - 608,515 um
     - 603,016 um
   * - cells, cell area at global route
     - 44,037, 9,046.0 um2
     - 43,693, 8,998.2 um2
     - 43,844, 9,003.2 um2

B's center came out 0.9 points below A's and its west channel 2.3 points above.
The router's estimate improved, and the wire length fell by 5,500 um. The
worst path of each class at placement (``make report-paths OUTLINE=compact``)
kept at least 102 ps:

.. code-block:: text

   next-fetch-address loop, into pc           159.5 ps  u_predict_pipe.pc[10]$_SDFFE_PP0P_/QN -> u_predict_pipe.pc[23]$_SDFFE_PP0P_/D
   SRAM reads, from the 13 macros             128.0 ps  u_sc.u_table.u_macro/rd_out[12] -> u_tage.f3_result[5]$_DFF_P_/D
   back-end redirect, from be_redirect_*      125.4 ps  be_redirect_valid -> u_predict_pipe.pc_groups_ones[3]$_DFFE_PP_/D
   reset, from rst_n                          132.6 ps  rst_n -> u_ras.top_address[1]$_SDFFE_PP0P_/D
   setup WNS 102.3 ps, TNS 0.0 ps, 0 endpoints below zero

B was routed in detail. The router finished with no violation. In the routed
repair, four clock trunk nets left M6 and M7 beyond a pin's landing window,
and one of them, ``_16438_``, did so again after the first round of blocks and
rerouting. The stage then stopped, as it must. The stage now runs up to three
rounds and keeps each round's blocks (e35dcf5), and the second round routed
the net within its window. Releases 1.0 to 1.3 need one round and rebuild
byte for byte (run 24).

The routed B holds 48,685 cells, fill excluded, at 63.3%: 54.0% in the strip,
69.7% in the west channel, 66.6% in the center and 58.0% in the east channel.
Release 1.2 holds 57.1%, with 61.4% in the west channel and 60.1% in the
center.

The own checks then failed on B. ``make check-clock-tree`` found four clock
drivers with no parasitics, and ``make check-manufacturability`` four trunk
nets in violation. Both were the same four leaf buffers
(``clkbuf_leaf_19_clk``, ``_20_``, ``_24_`` and ``_25_``), each of which had
driven one macro's clock buffer alone. The tree stage moves a macro's clock
buffer up a level when it comes later than the lead allows, and here that left
the four leaf buffers driving nothing. The stage now takes out a leaf buffer
that the move leaves without a load (230ca81), which no released layout has.
Routed again from the tree as B2, the layout reached +100.0 ps of setup and
+9.1 ps of hold in the router's extraction, with 43,817 cells at global route.
Its trunk nets needed all three rounds of rerouting, and both checks passed
(SS insertion 287.0 ps and skew 49.3 ps, no trunk, padding or reserved-track
violation).

Maps at global route
--------------------

``make maps`` draws two maps of a layout: the route demand of the router's
guides at global route over the track supply of each gcell on M2 to M7
(``scripts/write_guides.tcl``, ``scripts/draw_maps.py``), and the cell
density after the clock tree in 2.16 um bins. Blue is empty, green half full,
yellow 80% and red full or over. The guides also take the gcells beside each
pin, so their demand runs above the router's own usage, and the maps compare
layouts rather than give overflow. Release 1.0's layout is on the left and
B2's on the right.

.. image:: 23-route-demand.png

.. image:: 23-cell-density.png

=======================================  ===========  ===========
figure                                   release 1.0  compact B2
=======================================  ===========  ===========
gcells over 80% of their tracks, M2-M7   2.8%         4.4%
the same on M3, the busiest layer        31.8%        40.2%
bins over 80% cell density               3.8%         8.6%
=======================================  ===========  ===========

The demand gathers in the east channel, where the TAGE, base and corrector
read data meets the provider select, and in patches of the center. The west
strip and the center's south, beside the FTQ metadata macro, stay light.

The router's extraction against sign-off
----------------------------------------

On B's routed database, before the leaf buffers were taken out, the router's
own extraction and sign-off's ``--only slack,electrical`` run read the same
worst setup path:

==========================================  ==========  ========
figure                                      router      sign-off
==========================================  ==========  ========
setup, ``u_control.g_counter[1].count[0]``  +104.9 ps   +111.8 ps
to ``count[31]``, SS
hold, worst of every corner                 +8.0 ps     +6.0 ps (FF)
==========================================  ==========  ========

The router reads setup 6.9 ps pessimistic and hold 2.0 ps optimistic. The
flow's margins stay as they are for that reason. The routed repair holds
5 ps of hold, which covers the 2.0 ps, and needs no setup margin, since the
router's reading is the worse one. Release 1.3's ECO saw the router read its
paths 14 to 36 ps worse, on paths through new cells in filler sites. Here the
layout was placed and repaired whole.

What was not done
-----------------

No third floorplan was tried, since B met every figure at global route and at
sign-off's slack check. A and B were judged from the router's report of its
tightest areas and the share of the die above 100%. The maps above were drawn
later, for release 1.0 and B2 only. Power was measured at sign-off alone, not
at placement or global route. The release 1.0 column is release 1.2's base
layout, since release 1.2's guard was added to it by ECO after routing.

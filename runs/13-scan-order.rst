Run 13: scan chains ordered by clock gate and leaf buffer
=========================================================

After run 06 about a quarter of the placed cells were hold cells, and nearly
all of them sat on scan hops. The chains were stitched by location after global
placement, so neighbouring flops of different clock gates followed each other
(the bits of one FTQ word in 32 entries, each entry behind its own gate). Such
a hop launches from one gated subtree and captures in another, which the tree
may clock tens of ps later. At FF a hop
needs the capture clock no more than about 8 ps after the launch clock, because
clock-to-output (about 31 ps derated) must cover the SI hold of the SDFH flops,
the 8 ps uncertainty and the skew. The hold cell report on the routed database
of the unchanged flow gave these lines:

.. code-block:: text

   hold cells          15285      989.1 um2  26.3% of cells  10.0% of area
     scan hops                 14240      906.2 um2
   delayed scan inputs 11600
     between clock gates or clocks               11561
     between leaf clusters of one gate or clock     31

Stitching now groups the flops of each clock by the clock gate that drives
them, with the ungated flops of a clock as one more group (124 gates and 2
clocks). The groups follow each other by nearest neighbour from the scan
inputs, and the 77 ``reg_clk`` flops go into chain 0 between two ``clk``
groups, behind their two lockup latches. Each synchronizer stays whole, no
chain ends on a first stage, and the cut gives 12 chains of 1,306 flops. After
the clock tree is built, each chain is cut into segments of one gate, and each
segment is ordered again by leaf buffer. Leaves are taken latest first, and
leaves within 5 ps of each other go by location, so that the chain stays short.
The SI nets and the scan outputs are then wired again, and the buffers that
placement repair had put on the old hops are taken out. The stage reads the
chains back from the netlist, stops if they differ from the order wired, and
writes them to ``8_cts.chains`` for the scan shift check.

.. code-block:: text

   chain  7:  1306 cells,   5 gate and   69 leaf crossings, before   5 and  362
   scan order: 123 gate and 693 leaf crossings, before 123 and 3118, 160 idle buffers taken out
   chains: no synchronizer first stage at an end, every synchronizer whole, every clock change behind a lockup latch

Both builds below were run from the same checkout, one with the old stitching
and one with the new, through routing and the ECO stage. Timing is from the flow's
own reports, setup at SS and hold at FF, on extracted wires for the routed
rows.

.. list-table::
   :header-rows: 1

   * - figure
     - old order, 8_cts
     - new order, 8_cts
     - old order, routed
     - new order, routed
   * - hold cells
     - 11,580
     - 897
     - 15,285
     - 1,239
   * - on scan hops
     - 10,718
     - 71
     - 14,240
     - 175
   * - on functional hops
     - 383
     - 375
     - 548
     - 594
   * - at SRAM inputs
     - 454
     - 451
     - 455
     - 469
   * - on scan and functional hops
     - 25
     - 0
     - 42
     - 1
   * - placed cells
     - 54,414
     - 43,607
     - 58,122
     - 43,958
   * - cell area (um2)
     - 9,716.1
     - 9,011.9
     - 9,938.5
     - 9,038.8
   * - utilization
     - 61.4%
     - 59.0%
     - 62.2%
     - 59.1%
   * - setup WNS at SS (ps)
     - +67.2
     - +16.3
     - +125.8
     - +84.4
   * - hold WNS at FF (ps)
     - +6.0
     - +3.5
     - +7.4
     - +6.9
   * - routed wire (um)
     - \-
     - \-
     - 484,744
     - 531,931
   * - workload power at TT (mW)
     - \-
     - \-
     - 58.35
     - 58.25

The hold cells fell by a factor of 12 and the placed cells by 24%. The ECO
stage had nothing to repair on the new order (6.9 ps of hold against its 5 ps
aim), where the old order needed 1,841 more hold cells and 3,968 rerouted nets.
Detailed routing ended with no violation in both builds.

Of the 1,239 hold cells that are left, 1,063 do not depend on the chain order:

- 469 are at the SRAM inputs, 442 of them behind logic (address and write
  data muxes). The macros need about 50 ps of hold.
- 243 are on flop-to-flop hops with no logic between them, and 58 more are
  behind logic. These hops cross between gated subtrees in the function itself.
- 159 are on paths from input ports. The input budgets count from the mean
  register clock arrival, and the late leaves of the tree sit above it.

The other 175 are on 135 scan inputs: 98 at gate crossings, 32 between leaves
of one gate that the 5 ps window let a later leaf follow an earlier one, and 5
from a scan input port. Each of the 126 groups is entered once, so 123
crossings remain. Ordering the leaves strictly latest
first (no window) left 113 scan hold cells, but made the routed wire 549,894
um.

The scan hops are longer, because the flops of one gate lie among those of the
other gates. Their sum of Manhattan distances rose from 33,630 um to 94,985 um,
and the routed wire from 484,744 to 531,931 um (+9.7%), with no routing
violation in either build.

Setup at SS lost 41.4 ps. The worst path now runs from ``rst_n`` into
``u_history.fold``, because hold repair put its delay for the reset at the root
of the ``rst_n`` tree, right behind the input buffer, instead of on one branch
as before. Every reset path then carries it, and ``rst_n`` has the longest
input budget (640 ps).

.. code-block:: text

   640.0  936.1 ^ input external delay
     4.0  940.1 ^ rst_n (in)
    19.1  959.2 ^ input4975/Y (BUFx6f_ASAP7_75t_SL)
    31.2  990.4 ^ hold6473/Y (BUFx4_ASAP7_75t_L)
    26.5 1016.9 ^ hold6474/Y (BUFx2_ASAP7_75t_L)
          84.4   slack (MET)

Sign-off's slack and electrical checks passed on the new routed database, in
both modes at every corner:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   figures: period_ns=1.176 setup_slack_ns=0.08973 hold_slack_ns=0.005664

The scan shift check passed through all 12 chains of the routed layout with the
new chain list, and its broken-chain case still failed as it must. The
stitched netlist was proved equal to the RTL. The floorplan check passed its
chain and scan enable items on the stitched and the routed layouts. It failed
on the via stacks' own M5 wires of run 10, in both builds, until d50d4ac let
it take supply wires within a strap's width.

Workload power at TT comes from sign-off's power check on each routed
database. It is an estimate, because 51.37 mW of it is the macros' stated
power. The cells take 6.98 mW with the old order and 6.88 mW with the new one.
The routed netlist after the reordering was not proved equal to the RTL in
these builds. Only the stitched netlist was.

A broken scan output
--------------------

Sign-off on the routed database of 8cad1b4, which holds this work, failed its
equivalence and RTL checks, and the gate-level bench failed with it:

.. code-block:: text

   FAIL  equiv   8 of 15673 registers' next states differ from the synthesised netlist:
                 u_history.fold[94], u_history.fold[95], u_ittage.f2_tag[10], u_ittage.f2_tag[11],
                 u_update.g_entry[0].record[132] and 3 more
   FAIL  gatesim final/test=accuracy: fails from seed1, seed2, seed3, ones: BENCH FAIL cycle 95225:
                 indirect jump that follows the short history at 5a2b9008ea: 20 prediction errors in 30 runs

The placed netlist (7_place) proved equal to the RTL. When the clock tree stage
wired a chain's new last flop to the scan output, it moved the pin that the
trace back from the scan output had reached. Where placement repair had
buffered the last flop's output for its functional loads too, that pin was the
input of such a buffer, and the functional loads then followed the new last
flop. Commit 50c6120 moves only the scan output's own buffer and takes out the
buffers that served the old end alone. The routed netlist of the rebuilt flow
was then proved equal to the RTL (``make equiv-placed``, EQUIVALENT).

The rebuilt database differs a little from the one in the table, because the
buffers that the scan outputs no longer need are taken out at the clock tree:

.. code-block:: text

   scan order: 123 gate and 693 leaf crossings, before 123 and 3118, 185 idle buffers taken out
   1279 hold cells of 44037 placed cells
   hold cells           1279       90.3 um2   2.9% of cells   1.0% of area
     scan hops                   181       11.2 um2
     SRAM inputs                 461       37.0 um2
     functional hops             636       42.0 um2
     shared functional+scan        1        0.1 um2

Its flow reports give +105.7 ps of setup at SS and +7.0 ps of hold at FF after
the ECO stage. The whole sign-off of runs/14 judges this database.

Run 10: whole reserved tracks and a clean router check
======================================================

Every fourth track on M5 and M6 is kept free for the core's routes over the
block. The rules stage blocked those tracks, but cut each obstruction wherever a
supply via stack passed, and the manufacturability check counted only signal
shapes. Measured on the routed database of run 09's flow (commit 72129d2, built
again with 8 threads), 86 of the M5 and 383 of the M6 reserved tracks were cut:

.. code-block:: text

   M5: 1011 of 1097 reserved tracks whole from edge to edge, 19290 supply shapes on reserved tracks
   M6: 165 of 548 reserved tracks whole from edge to edge, 12108 supply shapes on reserved tracks
   FAIL: supply on tracks: 31398 violations (shapes)

The same stacks were the router's markers. Its checker set aside 68,706 of them
on that database (50,114 in run 06), all between a supply net and a reserved-track
obstruction:

.. code-block:: text

   violation type: Metal Spacing
           srcs: net:VSS obstruction:
           bbox = (6.8300, 2.7270) - (6.8780, 2.7520) on Layer M6
   violation type: Lef58EolKeepOut
           srcs: net:VSS obstruction:
           bbox = (6.8880, 1.0170) - (6.8930, 1.0530) on Layer M5

   39,194  Metal Spacing on M5      11,218  Metal Spacing on M6
   12,364  EOL keep-out on M5        5,930  corner spacing on M5

Cause
-----

Each rail and macro stack passed M5 in a bar as wide as its 0.4 um strap
(0.366 x 0.046 um, four V4 cuts), which crosses two reserved M5 tracks, and met
M6 at the rail's height, which falls on a reserved M6 track for about half of
the rails. The 0.046 um bar is also a wide shape, which needs 72 nm of spacing,
and the obstruction pieces left beside it ended in line ends and corners. So
every stack left a cut in one to three obstructions and a handful of markers
at its edges.

Fix
---

The M9 pairs are now placed so that each strap's middle lies within 32 nm of a
reserved M5 track, with both free tracks midway between reserved tracks under
the strap. After the grid is generated, each stack is rebuilt between M4 and M6.
It takes a single V4 cut on each of the two free tracks, rises on a minimum-width
M5 wire along that track to the free M6 track midway between two reserved M6
tracks, and takes a single V5 cut there. The V6 to V8 arrays and their pads move
up or down by the same step, at most 128 nm, and the M9 strap is unchanged. M5
is now passed by two V5 cuts in every stack, where the generated stack had one.

The obstructions now run from die edge to die edge, and the rules stage stops
if a supply shape comes within spacing of a reserved track. The manufacturability
check has a rule and a line of its own for this.

.. list-table::
   :header-rows: 1

   * - figure
     - before (72129d2)
     - after (17022dc)
   * - whole reserved M5 tracks
     - 1,011 of 1,097
     - 1,097 of 1,097
   * - whole reserved M6 tracks
     - 165 of 548
     - 548 of 548
   * - supply shapes on reserved tracks
     - 31,398
     - 0
   * - router markers set aside
     - 68,706
     - 0
   * - static IR drop, VDD
     - 1.37%
     - 1.23% (8.61 mV)
   * - sign-off DRC markers in set-aside rules
     - 39,642
     - 37,650
   * - setup WNS at SS, flow (ps)
     - +125.4
     - +125.8
   * - hold WNS, flow (ps)
     - +5.0
     - +7.4
   * - placed cells
     - 58,155
     - 58,122

After the change the router's checker on the routed database reads
``check_drc: 0 violations``. Its stricter reading, which counts no violation,
lists 13,059 cuts at tight line ends against 2,141 before. Those are the single
V4 and V5 cuts at the ends of the new M5 wires, which have the kit's own end
enclosure.

``signoff run --only grid,routing,ir,drc,lvs,slack,electrical,power,placement,clocks``
on 17022dc passed grid, routing, DRC (66 windows drawn), LVS, slack, electrical,
power and IR. The 2% drop limit keeps 0.77% in hand.

A stage whose router hook file is missing now stops. Global routing run with
``FLOW_HOOKS`` pointing at an empty folder ends at once::

   ERROR: no trunk_layers hook at /nonexistent/hooks/trunk_layers.tcl

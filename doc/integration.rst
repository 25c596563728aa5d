Sirente-BPU integration notes
=============================

Sirente-BPU is handed to chip integration as one hard block, placed once in
every core between instruction fetch to the north and the back end to the south.
It is one flat level with no hardened partition inside. Its behaviour at the
ports is given in "Sirente-BPU interface", and how it is built in "Sirente-BPU
specification". These notes give what you need to place it, connect it and time
it in the core.

Clocks and resets
-----------------

=============  ====================  ==========================================
port           clock                 requirement
=============  ====================  ==========================================
``clk``        850 MHz (1.176 ns)    core clock, 10 ns in scan shift; 1 GHz in
                                     the 1ghz grade (see "Speed grade 1ghz")
``reg_clk``    100 MHz (10 ns)       asynchronous to ``clk``, 10 ns in shift
``rst_n``      synchronous to        active low, budget of 640 ps outside
               ``clk``
``reg_rst_n``  synchronous to        active low, budget of 4.5 ns outside
               ``reg_clk``
=============  ====================  ==========================================

Both resets are synchronous, and each acts on its own domain only. You must
deliver each one already synchronized to its clock. At power-up, both
resets must be low from the start, and each must stay low for at least two
cycles of its own clock while both clocks run. They may rise in any order, and
their two-cycle holds need not overlap.
The handshake flops between the two domains have no reset of their own and
become known only through the other domain's reset.

The register port relies on ``clk`` running at its functional rate whenever the
port is used, because the ``clk`` side answers a request within five ``clk``
cycles and the front end counts on that after ``reg_rst_n``. Don't stop ``clk``
while a register access is open. ``reg_clk`` may stop at any time, and an open
access completes once it runs again.

The block's ``clk`` insertion delay is at most 350 ps with at most 80 ps of
skew, macro clock pins included. Balance the fetch and rename neighbours to the
mean arrival at the registers below. The arrivals are late arrivals of the
rising edge with the 5% late derate, counted from the ``clk`` pin, on the
routed layout of runs/14 (``make check-clock-tree``). ``reg_clk`` has no
insertion target.

==========  ===========  ======  ==========  =========  =============
corner      sinks        pins    least (ps)  mean (ps)  greatest (ps)
==========  ===========  ======  ==========  =========  =============
SS          registers    15,596  257.7       283.2      307.6
SS          SRAMs        14      251.8       258.8      265.7
TT          registers    15,596  190.7       209.6      230.9
TT          SRAMs        14      186.0       191.5      198.4
FF          registers    15,596  152.6       168.3      187.5
FF          SRAMs        14      147.8       153.5      160.5
==========  ===========  ======  ==========  =========  =============

The FTQ metadata register file has two clock pins, so the 13 macros give 14
SRAM clock pins. The SRAMs are clocked early on purpose, by about 25 ps at SS, because their inputs need about 50 ps
of hold.

Port timing
-----------

Every budget is the delay outside the block, counted from the mean arrival of
the clock at the block's registers. The block's constraints assume that every
signal input is driven by a BUFx2 LVT cell and every output drives 5 fF. If your
driver is weaker or your load larger, the block's margin shrinks by the
difference, and you must tell the block owner.

=========================  ==============  =========  ==============  ==========
ports                      clock           direction  outside budget  edge
=========================  ==============  =========  ==============  ==========
``fetch_*``                ``clk``         in, out    470 ps          north
``be_*``                   ``clk``         in         640 ps          south
``rst_n``                  ``clk``         in         640 ps          west
``reg_*``, ``reg_rst_n``   ``reg_clk``     in, out    4.5 ns          west
``scan_*``                 ``clk``         in, out    470 ps          west
=========================  ==============  =========  ==============  ==========

The functional ports keep the same budgets in ``shift`` as in ``func``. Every
output is driven from a register, and every input meets a register near its pin,
so no path runs through the block from port to port.

Pins
----

The fetch pins are spread over the north edge above the center of the block,
and the back-end pins over the south edge below it. The register port, both
clocks, both resets and the scan ports are spread over the west edge. Signal
pins are on M4 and M5. Route to the block on M1 to M7. M8 and M9 carry the
block's power grid.

Every fourth track on M5 and M6 is left free inside the block for your routes
over it, from track index 3 of the kit's track grid (M5 tracks from 0.012 um
every 0.048 um, M6 tracks from 0.016 um every 0.064 um, counted from the
block's origin). All 1,097 reserved M5 tracks and all 548 reserved M6 tracks
run whole from edge to edge: no wire, via, supply shape or pin of the block
comes within the layer's spacing of a minimum-width wire on them. The own
manufacturability check counts them on the routed layout, and the LEF abstract
leaves a channel open along each (runs/10, runs/11).

Power
-----

The block's supply pins are its M9 straps, 18 pairs of one VDD and one VSS
strap, each 0.4 um wide and 1.2 um apart, over the full height of the core.
Their positions follow the macro columns and the row segments, at most 32.4 um
apart, and the LEF abstract gives each strap as a pin shape. Continue your grid
on them, along their whole length, because the block's static drop of at most
2% per rail is counted from those pins. The block's own drop is 1.23% at the
specification's SRAM power (runs/14). Your own grid's drop adds to it, so
budget your share of the core's drop separately.

Scan
----

============  =========  ===================================================
port          direction  description
============  =========  ===================================================
``scan_en``   in         shift enable, and the test enable of every clock
                         gate. Hold it at 0 in functional mode.
``scan_in``   in         12 chain inputs
``scan_out``  out        12 chain outputs
============  =========  ===================================================

Every flop of the block is on one of the 12 chains, each 1,306 flops long,
which gives 1,306 shift cycles to load or unload. In ``shift`` both clocks run
at 10 ns. Chain 0 holds the 77 ``reg_clk`` flops as its flops 65 to 141,
counted from ``scan_in[0]``. A lockup latch on the launching clock stands
before flop 65 and another after flop 141, so the chain crosses between the
clocks only there. The other chains hold ``clk`` flops alone. The flow writes
each chain's cells in order to ``build/flow/8_cts.chains``.

Register port crossing
----------------------

The register port is a four-phase request and acknowledge on ``reg_clk``. The
block synchronizes it to ``clk`` inside, with two-flop synchronizers each way,
so you connect it directly to a ``reg_clk`` master and add no synchronizer of
your own. The master holds ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable
from raising ``reg_req`` until ``reg_ack`` is 1, lowers ``reg_req`` after that,
and starts the next request only in the cycle after ``reg_ack`` is seen at 0.

What the neighbours must guarantee
----------------------------------

Instruction fetch:

- Send a predecode correction only for a block that was transferred to you, with
  the FTQ index and epoch that came with it.
- Hold ``fetch_pd_valid`` for one cycle for each correction.

The back end:

- Commit only blocks that were transferred to fetch, oldest first, and at most
  one in a cycle. ``be_commit_valid`` is never refused, so don't raise it for a
  block that has not been offered.
- Name in a redirect only an entry that was transferred and is not yet
  committed, except the boot redirect, whose index is ignored. With
  ``be_redirect_keep`` at 1 you will commit the named entry later. Set it to 0
  when you will not, such as on a trap in the block's first instruction, so
  that the entry is removed and its index reused. With releases 1.0 and 1.1,
  never name with either ``be_redirect_keep`` an entry that you have already
  committed. Releases 1.2 and 1.3 empty the FTQ on such a redirect (see
  "Release 1.2: redirects on entries the FTQ does not hold").
- Report every slot as the slot of the transfer's last halfword. A 4-byte
  transfer that starts at the end of a window belongs to the next window's
  block, at slot 0.
- Send the boot redirect after ``rst_n`` rises, in the first cycle with
  ``rst_n`` at 1 or later. Prediction does not start without it.
- Give the commit fields of the block that is committed, with
  ``be_commit_mispredict`` set for a block that was redirected.

The register master:

- Keep to the four-phase handshake above, with ``reg_clk`` at 100 MHz or
  slower.

Known risks
-----------

The specification names four risks. Each has a margin on the routed layout of
runs/14, and the same run gave every figure below.

.. list-table::
   :header-rows: 1

   * - risk
     - what is measured
     - margin
   * - next-fetch-address loop
     - worst setup slack from a register back into ``pc`` at SS, a one-cycle
       loop (``make report-margins``)
     - +189.8 ps of the 1,176 ps period; the worst path into ``pc`` comes
       from ``rst_n``, at +113.3 ps
   * - override latency
     - worst override bubbles on the bench
     - 2 bubbles, limit 3, because the override is taken in F3
   * - redirect latency
     - worst cycles from a redirect to the fetch output on the bench, and
       setup slack from ``be_redirect_*`` at SS
     - 4 cycles, limit 4, and +115.5 ps of setup slack
   * - clock insertion
     - latest ``clk`` arrival at SS, SRAM clock pins included
     - 42.4 ps (307.6 ps against 350 ps)

The redirect latency meets its limit exactly. A redirect in cycle *r* loads
``pc`` at the end of *r*, its block leaves F3 in *r* + 3 and is offered in
*r* + 4, so the margin is in the redirect's timing path into ``pc`` and not in
cycles. A later decision, such as an F4 stage, would break the limit.

Hand-off views
--------------

The views rest on a typical-only SRAM model, so every timing and power figure in
them is an estimate at the macros.

``make views`` builds every view from the routed database into
``build/flow/views/``. The LEF abstract and the three Liberty views of release
1.0 are also committed under ``views/``, and each begins with a comment line
that names the make target that wrote it. Every whole sign-off checks that the
committed files equal the ones just built. At the default of 8 threads the
build writes them byte for byte the same.

=======================  ==========================================  ==========================
view                     content                                     file
=======================  ==========================================  ==========================
synthesized netlist      mapped, flat, macros as black boxes         ``build/synth/sirente_bpu.v``
routed netlist           scan stitched, with taps and fillers        ``sirente_bpu.v``
GDS                      merged layout, macros as black boxes        ``sirente_bpu.gds``
LEF                      abstract with pins and obstructions         ``sirente_bpu.lef``
Liberty                  ``func`` at SS, TT and FF                   ``sirente_bpu_SS.lib`` and so on
SPEF                     extracted parasitics, one file per corner   ``sirente_bpu_SS.spef`` and so on
SDC                      ``func`` and ``shift`` constraints          ``sirente_bpu_func.sdc``,
                                                                     ``sirente_bpu_shift.sdc``
=======================  ==========================================  ==========================

LEF abstract
~~~~~~~~~~~~

The signal pins are given as drawn, on M4 at the west edge and on M5 at the
north and south edges. The M9 straps are the ``VDD`` (``USE POWER``) and
``VSS`` (``USE GROUND``) pins. M1 to M4, M7, M8, M9 and the implant layers are
obstructed over the whole block.

On M5 and M6 the obstruction leaves open a channel along every reserved track
that runs whole from edge to edge, which means that no wire, via, supply shape
or pin of the block comes within the layer's spacing of a minimum-width wire on
that track. Each channel is that wire plus the spacing on each side, so it is
0.072 um wide on M5 and 0.096 um wide on M6. Route over the block only in these
channels, at minimum width. On this block every reserved track is open. A
reserved track that the block cut would stay obstructed over its whole length.
``make check-abstract`` counts the open
tracks in the abstract and the whole tracks in the routed layout, and fails
unless they are the same tracks.

Liberty views
~~~~~~~~~~~~~

Each Liberty view models the ``func`` mode at one corner. It is written in a
session with only that corner loaded, with the block's extracted parasitics,
and from the mode's constraints without the driving-cell lines, so that the
clock port's driver is not counted into every arc.

Apply your usual 5% early and late derate to the block's instance, as to any
other cell. The clock-to-output arcs hold no derate. The setup and hold arcs of
the inputs already hold the block's own derates (5%, and 10% on the macros),
and a cell derate does not change a timing check, so don't add a derate on
checks for the block.

With that derate, and a BUFx2 driver and 5 fF load at each port, the arcs were
compared with flat timing of the block on its own netlist and
parasitics, at SS, TT and FF. The table gives how far the slack that the views
give can lie above (optimistic) or below (pessimistic) the block's own.

=================================  ==========  ========  =================
ports                              arcs        kind      range (ps)
=================================  ==========  ========  =================
``fetch_*`` outputs                clk to out  exact     -0.9 to +0.3
``reg_ack``, ``reg_rdata``         clk to out  exact     -0.8 to +0.5
``scan_out``                       clk to out  exact     -0.7 to +0.3
``reg_*`` inputs, ``reg_rst_n``    setup/hold  exact     -0.6 to +0.4
``rst_n``                          setup/hold  exact     -1.1 to 0
``fetch_ready``, ``fetch_pd_*``    setup/hold  bound     -7.8 to +0.4
``be_*``                           setup/hold  bound     -16.7 to +0.3
``scan_in``                        setup       bound     -2.8 to +0.3
``scan_in``                        hold        estimate  -0.4 to +3.4
``scan_en``                        none        \-        \-
=================================  ==========  ========  =================

An exact arc agrees within about 1 ps. A bound never reads more than 0.4 ps
better than the block. The ``scan_in`` hold arcs can read up to 3.4 ps better
than the block, because the view gives each input one lumped pin capacitance,
and the long nets from the ``scan_in`` pins to their first flops load the driver
differently from that. Keep 5 ps of hold margin at the ``scan_in`` pins.

The model writer leaves out exceptions given with ``-through`` or ``-to``. The
block's only such exceptions are the bounds and hold exclusions of the
register-port crossings, which lie between registers inside the block, so no
port arc depends on them.

The views hold no ``shift`` timing. ``scan_en`` is held at 0 in ``func``, so it
has no arc, and the shift paths through the scan inputs of the flops are not in
the model. Time ``shift`` at the top flat, with the block's netlist, SPEF and
``sirente_bpu_shift.sdc``. Note that in ``shift`` every clock gate has its test
enable held at 1, and OpenSTA then passes no clock edge through it, so a plain
OpenSTA or OpenROAD session leaves about 22,000 gated endpoints untimed in that
mode. Sign-off times them.

Constraints views
~~~~~~~~~~~~~~~~~

The two SDC views are the block's constraints written flat for its routed
netlist, with the clock-tree arrival of each port's reference register already
resolved. They read in OpenSTA or OpenROAD with the netlist and SPEF alone and
need no other file. ``make check-sdc-views`` times each view at SS and FF in a
fresh session and fails unless its worst slack lies within 2% of the period
(23.5 ps) of the sign-off figures.

Each port budget is written against a reference register, the one whose clock
arrives nearest the registers' mean. In releases 1.0 to 1.3 the shift view's
``clk`` budgets refer to an FTQ entry register, which sits behind its entry's
clock gate, and the 1ghz grade's ``reg_clk`` budgets to a read-data register
behind its gate. With the test enables held at 1, a plain OpenSTA session finds
no clock at those registers in ``shift`` and drops every budget that refers to
them, so it times no path from or to those ports in that mode (seen on the
views of releases 1.2 and 1.3). Sign-off picks its own references and times
them. Release 2.0's shift view refers them to ungated registers instead (see
"Release 2.0").

Known limitations
-----------------

The block is released with the limits below. Each one is given with its cause,
and with what you must do where it reaches your side of the boundary.

Estimates and checks left out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Every timing path that touches a macro is an estimate. The SRAMs have
  typical-only views, so they are timed with those views at every corner, with
  10% of cell derate on them.
- Power and static IR drop are estimates at the macros, because sign-off takes
  each SRAM's power as the specification's figure on top of the SRAM model's
  clocked energy.
- In the 1ghz grade and release 2.2 the SRAM power and static drop are an
  estimate by hand.
  The specification's SRAM figures are for 850 MHz and sign-off adds them
  unscaled, so "Power and static drop at 1 GHz" bounds the effect of scaling
  them. No drop analysis was run with the scaled figures.
- Sign-off's DRC judges 66 of the die's 330 windows, which it draws, and sets
  aside the markers in 16 rules, because stock ASAP7 blocks break those rules
  too.
- LVS extracts no device. The SRAMs are black boxes in the GDS and in LVS, and
  ASAP7 has no LVS deck, so LVS traces metal and vias to the cells' pins.
- The Liberty views model ``func`` only, so you must time ``shift`` flat (see
  "Liberty views").
- The ``shift`` SDC views of releases 1.0 to 1.3 refer port budgets to
  registers behind clock gates, which a plain OpenSTA session drops in that
  mode (see "Constraints views"). Time ``shift`` there with each such
  ``-reference_pin`` replaced by an ungated register of the same arrival, as
  release 2.0's view does. The released views stay as they were released.
- The LEF abstract was not read into a top-level router. Its channels over the
  block are checked only against the routed layout, by
  ``make check-abstract``.
- The ``scan_in`` hold arcs of the Liberty views can read up to 3.4 ps better
  than the block, because the view gives each input one lumped pin
  capacitance. Keep 5 ps of hold margin at the ``scan_in`` pins.
- In the 1ghz grade the ``be_redirect_target`` inputs load up to 9.5 fF,
  because the timing repair moved their port buffers away from the pins (see
  "What differs at the boundary"). This is left for a later release.

Releases 1.0 to 2.4
~~~~~~~~~~~~~~~~~~~

Releases 1.0 to 2.4 keep their layouts, and with them these ITTAGE faults,
which release 2.5 mends:

- In all of them, table 2's index and tag folds of 64 bits put history bits
  *i*, *i* + 24 and *i* + 48 on one fold bit, so two histories that differ only
  in a bit of the last 16 and in the bit 24 or 48 older share table 2's entry.
  Once table 2 provides for both, an indirect jump whose target follows the
  newer bit is mispredicted on many runs (181 of 400 in the bench's
  ``ittage_loop48`` case with release 2.3's rows).
- In releases 1.0 to 2.3 an ITTAGE row is the BTB set index XOR the table's
  8-bit index fold alone, so every phase of a history whose period divides 8
  meets in one row of each table, and an indirect jump whose target follows
  such a history is mispredicted on most runs (300 of 400 in the bench's
  ``ittage_period`` case).
- In release 2.4 an ITTAGE row also takes the low 8 bits of its table's tag
  fold, which cancel the 8 newest history bits, so histories that differ only
  in those bits meet in one row of each table, and an indirect jump whose
  target follows them is mispredicted on nearly every run (400 of 400 in the
  bench's ``ittage_loop24`` and ``ittage_loop48`` cases).

Releases 1.0 to 2.2 also keep the frozen RTL, so they lack the repairs of
release 2.3 and keep these faults:

- The register port can serve a request made of power-on values when ``rst_n``
  rises before ``reg_clk`` has sampled ``reg_rst_n`` at 0, so in about 4% of
  such power-ups a register holds a value never written. Hold ``rst_n`` low
  until ``reg_clk`` has sampled ``reg_rst_n`` at 0 twice.
- Two indirect transfers in one window share one ITTAGE entry, so one of them
  is mispredicted on every run. With ``CTRL`` bit 3 at 0 both come from the BTB.
- A BTB entry for a transfer that the block does not have (changed code or a
  false tag hit) is never removed, so the block is mispredicted at every run.
- After ``CTRL`` bit 0 is turned off and on, the micro-BTB can hold two entries
  for one start address, whose fields are ORed. Only ``rst_n`` clears them.
- A redirect or correction restores only the top of the return stack, so a
  return below an entry that a removed block overwrote is mispredicted.

Redirects on entries the FTQ does not hold
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The findings named here (E2 to E5) are those of "Sirente-BPU design review",
section "Review of the stale_redirect ECO".

- Releases 1.0 and 1.1 have no guard. There a redirect
  that names an already committed entry corrupts the queue pointers, so you
  must not send one (see "What the neighbours must guarantee").
- The guard can't tell a reused index from the block that had it, so a trap
  redirect one cycle after the commit of its block is guarded only while the
  FTQ was not full (finding E2). Telling the two apart needs the wrap bit on
  ``be_redirect_ftq_index``, which is a port change, or an index kept unused
  for a cycle after its commit, which changes the full queue's throughput.
- A redirect on an entry that an earlier redirect removed empties the FTQ,
  older held entries included (finding E3). A 5-bit index can't tell an entry
  older than the held ones from one younger than them. "Sirente-BPU
  interface", section "Entries the FTQ does not hold", states this limit and
  that of finding E2.
- After a redirect on an entry the FTQ does not hold, the history and the
  return stack come from the named index's storage (findings E4 and E5).
  Restoring them from the head's storage or an empty history needs the 32
  entry-select lines gated, which puts the guard on the restore's read paths
  (run 19). The bench does not check them, and for an index never written
  since ``rst_n`` they are X in a four-state simulation.
- The bench's stale redirects in random traffic always follow another
  redirect, because only then does the bench know every held entry. Only two
  stale corrections are tested (run 19).

Verification
~~~~~~~~~~~~

- Verilator 5.046 miscompiles some tests of a class handle against null. Four
  places of the locked bench are affected (``quiet``, the loop of
  ``fill_queue``, ``watched_block`` and the wait of ``commit_offered``), so
  those checks are weaker in Verilator than in the simulator. The ECO's new
  test avoids the pattern.
- A failure of ``+test=redirect_keep`` at ``+seed=6`` ("no block taken and no
  commit for 3000 cycles") was seen once while the ECO's test was written, and
  was not reproduced. That run passes at seed 6 in both simulators, with the
  frozen and with the patched bench. Sign-off runs seed 1.
- Mutant 93 survives and is probably equivalent. This rests on an equivalence
  argument and a side-by-side simulation (run 12), not on a formal proof.
- The reference model checks blocks, continuity, register values and
  counters, and accuracy after training. It is not cycle-exact.
- The ``FTQ_DEPTH`` 24 bench (``make bench-depth24``) runs only in the
  simulator.

Design
~~~~~~

- The corrector's accuracy guarantee holds only when each run of a branch is
  predicted after the update of the run before. A loop shorter than
  ``FTQ_DEPTH`` + 3 blocks is predicted ahead of its own updates
  ("Sirente-BPU specification", section "Prediction accuracy").
- An update below three buffered entries waits for idle table ports. While the
  pipe runs with no idle cycle, it can wait until later commits fill the buffer
  to three ("Sirente-BPU specification", section "Updates").
- Prediction stalls for the update engine from three buffered entries on, not
  only when the buffer is full as the requirements ask, so three updates queued
  while the pipe runs at full rate cost two stall cycles. Stalling only on a
  full buffer keeps updates unwritten while a loop runs at full rate and breaks
  the accuracy guarantees, which the bench's accuracy run shows. The bench's
  ``update_stall`` test measures this and fails.
- The 253 flops that load only on a valid cycle are not gated. They were left
  so at RTL freeze ("Sirente-BPU specification", section "Scan and clock
  gating").
- The scan chains' wiring is longer, because the flops of one gate lie among
  those of others (routed wire +10%, run 13).

Compact derivative
~~~~~~~~~~~~~~~~~~

- The routed repair of release 2.0's layout needed all three of its rounds to
  bring its clock trunk nets back within their landing windows (run 23). The
  cause was short clock nets with the tree's double spacing, packed over the
  FTQ macro. The variants with spares take the rule off such nets; release 2.1
  needed one round and the rehearsal base none (runs/25). Release 2.0 keeps
  its layout as released.
- Release 2.1's clock skew at SS is 78.2 ps against the limit of 80 ps (49.3
  ps in release 2.0). Its earliest sink is the clock pin of the BTB way-3
  macro at 207.4 ps, whose buffer the clock tree stage moved up a level of the
  tree for an early macro clock. On release 2.1's tree the BTB macro buffers
  share a leaf with the return stack's clock gates, so one level up skipped a
  BUFx12f and 88.7 um of net (runs/28). Release 2.2's tree stage sizes the
  macro buffers instead; release 2.1 keeps its layout as released.
- No check judges antennas: the kit has no antenna rules, so sign-off reports
  its ``antenna`` check as not applicable and the flow's check after global
  routing finds nothing. On a kit with such rules a metal-only fix's long
  reroutes would need jumpers to an upper layer, since the spares hold no
  diode.
- The metal-only rehearsal of the ``stale_redirect`` guard misses 850 MHz by
  9.9 ps at SS after eight attempts (runs/26 and runs/27, listed in
  signoff/pending). A fix of that depth between those registers needs new
  cells or a lower clock. The spare plan was rehearsed at 850 MHz only: on
  release 2.2 the metal-only stage was shown to run (its shortage case), and
  no fix was rehearsed at 1 GHz.
- On release 2.2's routed layout the router reads one endpoint's hold at FF
  8.29 ps better than sign-off, so an endpoint left at the routed repair's
  13 ps would keep 4.7 ps at sign-off, not the 5 ps kept for a fix's reroutes
  (runs/28). Re-time hold at sign-off after any fix.
- A spare register has no reset and no enable, and in the base only its shift
  path is tested. A fix builds either from spare logic.
- The west channel holds its cells at 69.7% and the center at 66.6%, against
  61.4% and 60.1% in release 1.2, and the east channel carries the most route
  demand (run 23). An ECO on the derivative has less free room than one on
  release 1.x.

Speed grade 1ghz
----------------

The grade ``1ghz`` is the same block at a 1,000 ps core clock ("Sirente-BPU
specification", section "Speed grade 1ghz"). Everything above holds for it
except what this section gives. Its figures come from the clean-checkout sign-off of runs/17 and the own
checks on the same database. Its views are committed under ``views/1ghz/`` and
``make layout GRADE=1ghz`` builds all of them into ``build/1ghz/flow/views/``.

What differs at the boundary
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- ``clk`` runs at 1 GHz (1.000 ns). The register-port crossings inside the
  block are bounded to one ``clk`` period, so to 1,000 ps. ``reg_clk``, the
  scan shift clocks and every port budget are as above.
- The LEF abstract is the same as release 1.0's, line for line: the same
  pins, the same obstructions and every reserved M5 and M6 track open.
- The Liberty views differ in every arc, since the layout is another. Input pin
  capacitance at SS is below 1 fF on most ports, as in release 1.0, but the
  timing repair moved the port buffers of the redirect inputs away from their
  pins: 15 of the 39 ``be_redirect_target`` pins load up to 9.5 fF (under
  1.4 fF in release 1.0), ``be_redirect_valid`` 3.4 fF, ``rst_n`` 2.8 fF and
  ``scan_en`` 2.4 fF. The block's constraints time these ports with the BUFx2
  driver that they assume, so this load is inside the block's sign-off. A
  weaker driver than BUFx2 costs more at this grade.
- 8.68% of the cells are SLVT (3,871 of 44,572), against 0.33% in release 1.0,
  so leakage is higher (1.81 mW against 1.76 mW at TT in the workload run).

Clock insertion
~~~~~~~~~~~~~~~

Late arrivals of the rising edge with the 5% late derate, counted from the
``clk`` pin, on the routed layout of runs/17 (``make check-clock-tree
GRADE=1ghz``). The skew, SRAM clock pins included, is 66.4 ps at SS, 50.2 ps
at TT and 43.5 ps at FF.

==========  ===========  ======  ==========  =========  =============
corner      sinks        pins    least (ps)  mean (ps)  greatest (ps)
==========  ===========  ======  ==========  =========  =============
SS          registers    15,596  258.1       281.9      302.9
SS          SRAMs        14      236.5       253.6      265.4
TT          registers    15,596  189.6       209.3      225.6
TT          SRAMs        14      175.4       185.6      194.9
FF          registers    15,596  149.4       168.4      184.2
FF          SRAMs        14      140.8       147.1      154.9
==========  ===========  ======  ==========  =========  =============

Known risks at 1,000 ps
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - risk
     - what is measured
     - margin at 1,000 ps
     - release 1.0, 1,176 ps
   * - next-fetch-address loop
     - worst setup slack from a register back into ``pc`` at SS
       (``make report-margins GRADE=1ghz``)
     - +140.9 ps; the worst path into ``pc`` comes from ``rst_n``, at +36.9 ps
     - +189.8 ps, and +113.3 ps from ``rst_n``
   * - override latency
     - worst override bubbles on the bench
     - 2 bubbles, limit 3
     - 2 bubbles
   * - redirect latency
     - worst cycles from a redirect to the fetch output on the bench, and
       setup slack from ``be_redirect_*`` at SS
     - 4 cycles, limit 4, and +39.5 ps
     - 4 cycles and +115.5 ps
   * - clock insertion
     - latest ``clk`` arrival at SS, SRAM clock pins included
     - 47.1 ps (302.9 ps against 350 ps)
     - 42.4 ps

The worst setup path of the grade runs from ``rst_n`` into the global
history's folds, at +44.8 ps in sign-off (+30.0 ps in ``make report-margins``,
which times the views in a plain session). The ports ``rst_n`` and
``be_redirect_*`` have 225 ps inside the block at this grade and bind first, so
don't take more than their 640 ps outside.

Power and static drop at 1 GHz
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off run gives 65.17 mW for the sustained workload at TT, 57.01 mW of
it in the SRAMs, and a static drop of 1.46% (10.2 mV) on VDD and 1.37%
(9.62 mV) on VSS. Sign-off takes each SRAM's power as its Liberty model's
clocked energy at the run's 1 GHz plus the specification's fixed figure (1.5 mW
for each 256x64, 1.0 mW for each 256x32, 0.6 mW for the register file), and
that figure is for 850 MHz.

**Estimate, not signed off.** With the specification's figures scaled by
1,000/850, the ten 256x64, two 256x32 and one register file add 17.6 mW x
(1,000/850 - 1) = 3.1 mW, so the workload would draw about 68.3 mW. The static
drop is linear in the cells' currents, and with the supplies held at their pins
every current adds a non-negative drop at every node, so raising some currents
by at most a factor *k* raises the drop by at most *k*. The scaled figure raises
an SRAM's current in the drop analysis by at most 6.1% (a 256x64's 4.34 mW by
0.26 mW), so the drop stays at most 1.55% (10.8 mV) on VDD and 1.46% (10.2 mV)
on VSS, under the 2% limit. The bound was worked out by hand from the sign-off
figures of runs/17, and no drop analysis was run with the scaled figures.

Release 1.2: redirects on entries the FTQ does not hold
-------------------------------------------------------

Release 1.2 is release 1.0's 850 MHz layout with the ``stale_redirect`` ECO
applied. A redirect or correction that names an index the FTQ does not hold
now empties the FTQ and restarts the path, where releases 1.0 and 1.1 left its
pointers corrupt ("Sirente-BPU interface", section "Entries the FTQ does not
hold"). No port, pin, pin order, outline, clock-tree cell or placed cell of
release 1.0 changed. The ECO added 43 gates in free sites and rerouted 63 nets.
Its views are committed under ``views/stale_redirect/``, and
``make eco ECO=stale_redirect`` builds all of them into
``build/eco/stale_redirect/views/``.

=====================  ====================================================
grade                  release with the ECO
=====================  ====================================================
850 MHz                release 1.2 (``views/stale_redirect/``)
1ghz                   release 1.3 (``views/1ghz/stale_redirect/``)
=====================  ====================================================

At the boundary of the 850 MHz grade:

- The LEF abstract is release 1.0's, byte for byte.
- In the Liberty views only the arcs change that the new gates or the nets
  around them reach. ``make compare-views ECO=stale_redirect`` prints the
  difference, table by table. The ``clk`` minimum period grows by 95.5 ps at
  SS and 32.1 ps at TT, since the worst internal path now runs through the
  guard. The setup and hold arcs of the ``be_redirect_*`` ports,
  ``be_commit_valid``, ``fetch_pd_kind`` and ``fetch_pd_ftq_index`` move by at
  most 0.69 ps (``be_redirect_ftq_index`` at SS), and the output arcs of
  ``fetch_ftq_index`` by at most 0.13 ps, through the new loads and the
  rerouted wires next to them. A few arcs of ``fetch_ready``,
  ``fetch_pd_target``, ``scan_in``, ``scan_out``, ``clk`` and ``rst_n`` differ
  by 0.02 ps or less, which is the rounding of the views. The area grows by
  4.5 um2. Every other arc is unchanged.
- The block's worst setup slack at SS falls from +115.6 ps to +36.9 ps, on a
  path from ``u_ftq.enqueue_pointer`` through the guard into the history.

Release 1.3: the ECO at 1 GHz
-----------------------------

Release 1.3 is release 1.1's 1ghz layout with the same ``stale_redirect`` ECO,
so a redirect on an entry the FTQ does not hold behaves at 1 GHz as in
release 1.2. At 1,000 ps the guard's paths had too little slack for its gates
alone, so the ECO script also buffers the loads with slack to spare off the
failing paths and swaps cells on them to SLVT in place (run 21). No port, pin,
pin order, outline, clock-tree cell or placed cell of release 1.1 changed, and
no released cell changed its size. The ECO added 115 cells (the guard's 43
gates and 72 buffers) in free sites, swapped 27 released cells to SLVT and
rerouted 215 nets. Its views are committed under ``views/1ghz/stale_redirect/``,
and ``make eco ECO=stale_redirect GRADE=1ghz`` builds all of them into
``build/1ghz/eco/stale_redirect/views/``.

``make compare-views ECO=stale_redirect GRADE=1ghz`` prints the difference
from release 1.1's views, table by table:

- The LEF abstract is release 1.1's, byte for byte.
- The ``clk`` minimum period grows by 43.9 ps at SS and 10.3 ps at TT, since
  the worst internal path now runs through the guard.
- The hold arcs of ``be_redirect_ftq_index`` grow by up to 4.46 ps at SS,
  2.04 ps at TT and 1.59 ps at FF, those of ``be_redirect_valid`` by up to
  1.21 ps (FF), and the setup and hold arcs of ``be_redirect_kind`` by up to
  1.80 ps (SS). Keep these margins at the back end's redirect outputs.
- The output arcs of ``fetch_ftq_index`` move by up to 0.48 ps and those of
  ``fetch_taken_slot`` by up to 0.36 ps. The arcs of ``fetch_pd_target``,
  ``be_commit_valid``, ``scan_in``, ``scan_out`` and the other
  ``be_redirect_*`` ports move by 0.36 ps or less, through the buffers and
  rerouted wires near their paths.
- One TT table of ``fetch_taken_slot`` was written with another set of
  indices, so the comparison counts it as changed as a whole.
- The area grows by 9.65 um2.


Release 2.0: the compact derivative
-----------------------------------

Release 2.0 is ``sirente_bpu_compact``, release 1.2's function on the smaller
slot of the next core ("Sirente-BPU specification", section "Compact
derivative"). The RTL is release 1.2's, with the ``stale_redirect`` guard
synthesized and placed with the rest, and the block runs at 850 MHz. Its ports,
clocks, resets, port budgets, scan ports and register port are release 1.2's,
and everything above holds for it except what this section gives. Its views are
committed under ``views/compact/``, and ``make layout OUTLINE=compact`` builds
all of them into ``build/compact/flow/views/``. Its figures come from the
clean-checkout sign-off of runs/24 and the own checks on the same database.

Outline and pins
~~~~~~~~~~~~~~~~

The block is 196.398 x 130.950 um (25,719 um2), against 210.600 x 140.400 um.
Each port stays on its side and in its order along the edge. Only the spread
changes with the shorter edges:

=======  ===================  =====  ==========================  ==========================
edge     ports                count  release 2.0 (um)            release 1.x (um)
=======  ===================  =====  ==========================  ==========================
north    ``fetch_*``          148    x from 69.640 to 141.878    x from 72.720 to 154.080
south    ``be_*``             119    x from 69.640 to 141.878    x from 72.720 to 154.080
west     ``reg_*``, clocks,   102    y from 1.080 to 129.870     y from 1.080 to 139.320
         resets, ``scan_*``
=======  ===================  =====  ==========================  ==========================

The LEF abstract obstructs the same layers as before: M1 to M4, M7, M8, M9 and
the implant layers over the whole block, and M5 and M6 except for a channel
along each reserved track. All 1,023 reserved M5 tracks and all 511 reserved
M6 tracks run whole from edge to edge and are open in the abstract, from
track index 3 of the kit's track grid as before. The supply pins are 18 M9
pairs, each 0.4 um wide with 1.2 um between the two straps, at other x
positions than release 1.x's. Inside the block a single M8 strap in each of
the two gaps between macro rows ties them (ground at y 43.69 um, power at
y 87.16 um). Continue your grid on the M9 straps along their whole length.

Timing views
~~~~~~~~~~~~

The Liberty views differ in every arc, because the layout is another. The
tables are indexed differently too, so ``scripts/compare_port_views.py``
compares each port group's worst arc at 20 ps of transition and 5 fF of load.
Against release 1.2's views:

- The ``clk`` minimum period falls from 1,153.5 to 1,071.1 ps at SS and from
  845.7 to 818.1 ps at TT, and stays at 700 ps at FF.
- The clock tree's latest arrival falls by 6 to 17 ps at every corner (at SS
  from 304.7 to 293.0 ps).
- Hold at the inputs: ``fetch_pd_valid`` needs 46.5 ps more at SS and 24.9 ps
  more at TT, and ``be_redirect_valid`` 14.1 ps more at FF, the largest rise
  at the fast corner. ``be_redirect_taken`` needs 36.6 ps less at SS. Keep
  these margins at the drivers of the fetch predecode and back-end redirect
  ports.
- Setup at the inputs: ``fetch_pd_ftq_index`` leaves up to 69.2 ps more to
  the outside at SS, and ``be_redirect_taken`` up to 31.3 ps less.
- Clock to output: ``fetch_ftq_index`` comes 102.7 ps earlier at SS, and
  ``fetch_taken`` and ``fetch_epoch`` up to 30.6 ps later.
- The cells' area in the view falls from 16,703.9 to 16,656.5 um2.

Every port still meets its budget inside the block, which sign-off checks with
the budgets above.

Constraints views
~~~~~~~~~~~~~~~~~

The ``func`` view is written as in release 1.x. In the ``shift`` view each
reference register behind a clock gate is replaced by the ungated register of
the same clock whose arrival lies nearest to it at SS, TT and FF
(``flow/shift_view_reference.py``, with the setting
``shift_view_ungated_reference``): ``u_ubtb.valid[30]`` for ``clk``, 0.8 ps
from the FTQ register at SS and FF, and
``u_reg_port.u_acknowledge_sync.second_stage`` for ``reg_clk``, within 0.4 ps.
A plain OpenSTA session then keeps the port budgets in ``shift`` and times
the port paths to and from ungated registers, and reads the worst shift hold
at 12.95 ps at SS and 4.25 ps at FF, against sign-off's 7.30 and 5.13 ps.
Paths into gated registers stay untimed in such a session, as above: 11 of
the 12 ``scan_in`` ports feed a gated first flop.

Clock insertion and power
~~~~~~~~~~~~~~~~~~~~~~~~~

Late arrivals of the rising edge with the 5% late derate, counted from the
``clk`` pin, on the routed layout of runs/24 (``make check-clock-tree
OUTLINE=compact``). The skew, SRAM clock pins included, is 49.3 ps at SS,
40.1 ps at TT and 37.9 ps at FF.

==========  ===========  ======  ==========  =========  =============
corner      sinks        pins    least (ps)  mean (ps)  greatest (ps)
==========  ===========  ======  ==========  =========  =============
SS          registers    15,596  253.6       272.4      287.0
SS          SRAMs        14      237.6       250.2      262.9
TT          registers    15,596  186.2       202.2      215.2
TT          SRAMs        14      175.1       183.1      193.0
FF          registers    15,596  148.1       162.8      175.0
FF          SRAMs        14      137.2       145.2      153.8
==========  ===========  ======  ==========  =========  =============

The registers' mean arrival at SS is 272.4 ps, against 283.2 ps in release
1.x, so balance the neighbours to the new figures. The sustained workload
draws 58.35 mW at TT, against 58.25 mW in release 1.2. The block's static drop
is 1.23% (8.61 mV) on VDD and 1.19% (8.35 mV) on VSS, worst at the FTQ
metadata macro, the same as release 1.x's within 0.1 mV. It rests on the
specification's SRAM power, so it is an estimate at the macros.


Release 2.1: the compact derivative with spare cells
----------------------------------------------------

Release 2.1 is ``sirente_bpu_compact_spares``, release 2.0 with spare cells in
its base layers, so that a fix after tape-out changes metal and vias only
("Sirente-BPU specification", section "Spare cells"). Its function, ports,
clocks, resets, port budgets, scan ports and register port are release 2.0's,
and everything in the release 2.0 section holds for it except what this
section gives. Its views are committed under ``views/compact_spares/``, and
``make layout OUTLINE=compact_spares`` builds all of them, with the spare-cell
map, into ``build/compact_spares/flow/views/``. Its figures come from the
clean-checkout sign-off of runs/25 and the own checks on the same database.

Spares
~~~~~~

The block holds 1,772 spare cells, every one named ``spare_NNN_TYPE_I``:

- 100 logic clusters of 17 cells on a grid of 12 rows, 10.7 um apart, and 8
  columns, one in each region of rows between macro columns and five in the
  center 14.4 um apart, with 4 more beside the corrector's macro. Each holds three INVx2, two BUFx2,
  two NAND2x1, a NOR2x1, an AOI21x1, an OAI21x1, two AOI22x1, an XNOR2x2 and a
  MAJx2, all SLVT, an LVT hold cell (HB1xp67) and two TIELOx1 cells that tie
  every input low. No spare output is connected.
- 36 spare registers (SDFHx1), each clocked by ``clk`` straight from the tree,
  with its D input on a TIELOx1 of its own and its scan enable on ``scan_en``.
  Three sit on each scan chain, so the 12 chains are 1,309 flops long, against
  1,306 in release 2.0. A chain's length is the number of shift cycles to load
  it, so a test pattern set for release 2.0 does not load release 2.1.

``views/compact_spares/spare_map.csv`` lists each spare's instance, cell,
origin in um, orientation, the input pins on ties with their tie nets, and its
other connected pins. ``scripts/write_spare_map.py`` writes it from the routed
DEF (``make spare-map``), and the sign-off's rebuilt check compares it with a
clean rebuild. A fix that uses spares changes the map: the same script on the
ECO's DEF (``python3 scripts/write_spare_map.py
build/OUTLINE/eco/FIX/final.def --out FILE``) lists the used spares with no
tied pin and their new connections.

Metal-only ECO
~~~~~~~~~~~~~~

``make eco OUTLINE=NAME ECO=FIX`` on an outline with spares runs the
metal-only stage (``flow/metal_eco.tcl``) on the routed base, where ``eco/FIX/``
holds the RTL patch, the cone as a module between named registers
(``cone.v``) and the cut with the stage's settings (``cut.tcl``). The stage:

1. takes the budgets of the cone's registers from the base at SS, less a
   margin for the spares' wires;
2. synthesizes the cone onto the spare logic types alone;
3. checks that each type has enough free spares within the box of the
   cone's fixed pins grown by 30 um, and stops with an error that names each
   short type if not (``make eco-metal-case`` shows it);
4. chooses spares by the connections' places and then by timing, moving or
   swapping the gates near the worst slack while the worst slack gains, or
   holds and the total negative slack falls, and trying a free spare
   inverter that takes one group of the loads of a slow inverter;
5. frees the chosen spares' inputs from their ties, connects them, and moves
   the loads at the cut onto the cone;
6. routes again only the changed nets and those the router must move;
7. takes side loads off failing stages behind free spare buffers near the
   stage's driver (within 8 um for ``stale_redirect``), undoing a round that
   loses slack;
8. writes the database, and fails if any cell was added, removed, moved or
   resized, fill included, or if setup is below 0 or hold below 5 ps, unless
   the ECO lists the miss as open.

It keeps every base layer, the ports, pins, pin order, outline and clock tree,
which the sign-off's frozen check compares with the base. The hold repair of
the base leaves 9 ps on the router, 5 ps of it for a fix's reroutes (runs/25).

Rehearsal
~~~~~~~~~

The stage was rehearsed on a base of release 1.0's function with the same
spares (``OUTLINE=compact_rehearsal``), applying the ``stale_redirect`` guard
(runs/26 and runs/27). The stage mapped the guard onto 40 logic spares and
repaired with 22 spare buffers, kept every cell in place and rerouted 134 nets,
and sign-off's frozen check passed with the base layers kept. The result
misses 850 MHz by 9.9 ps at SS at sign-off after eight attempts, listed in
signoff/pending. The fix's inputs and outputs sit on the FTQ's pointers and the
restore registers, whose budgets leave the guard 166 to 266 ps at SS, and the
spares' fixed places and drives take more than that: the one cluster where the
guard's registers and loads lie holds 15 of the 40 spares it needs. Placed with new cells at will, the same guard met
850 MHz on the same base after repair with 18 new buffers. A fix of that depth
on a path of that budget needs new cells or a lower clock; a shallower fix, or
one on a path with more slack, fits the spares.

What differs at the boundary
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures below come from ``scripts/compare_port_views.py`` on the
committed views of releases 2.0 and 2.1, each port group's worst arc at 20 ps
of transition and 5 fF of load:

- The LEF abstract is release 2.0's, byte for byte: the same pins,
  obstructions, supply straps and open reserved tracks.
- The ``clk`` minimum period falls from 1,076.0 to 1,057.8 ps at SS, 806.5 to
  797.1 ps at TT and 694.1 to 683.6 ps at FF.
- Clock to output: ``fetch_valid`` comes up to 130.6 ps later at SS (548.7 ps),
  87.7 ps at TT and 62.0 ps at FF; ``scan_out`` up to 60.6 ps later at SS and
  ``fetch_ftq_index`` 47.0 ps. ``fetch_taken_slot`` comes 49.1 ps earlier.
- Hold at the inputs: ``reg_rst_n`` needs up to 37.2 ps more at SS and 18.1 ps
  more at FF, ``reg_write`` 24.5 ps more at SS and 12.6 ps at FF. Keep these
  margins at the register-port drivers. Most ``clk`` inputs need less hold
  and more setup: ``fetch_pd_valid`` needs 99.5 ps more setup at SS.
- ``reg_clk``'s latest tree arrival grows by 26.1 ps at SS and 13.8 ps at FF.
- The cells' area in the view grows from 16,651.5 to 16,832.1 um2.

Every port still meets its budget inside the block, which sign-off checks with
the budgets above. The sustained workload draws 58.21 mW at TT, against
58.35 mW in release 2.0, and the static drop is 1.23% (8.61 mV) on VDD and
1.19% (8.35 mV) on VSS, worst at the FTQ metadata macro as before.

Clock insertion
~~~~~~~~~~~~~~~

Late arrivals of the rising edge with the 5% late derate, counted from the
``clk`` pin, on the routed layout of runs/25 (``make check-clock-tree
OUTLINE=compact_spares``), with the 36 spare registers among the registers.
The skew, SRAM clock pins included, is 78.2 ps at SS, 59.5 ps at TT and
49.9 ps at FF, against 49.3, 40.1 and 37.9 ps in release 2.0. The earliest sink
at every corner is the BTB way-3 macro's clock pin (see "Known limitations").

==========  ===========  ======  ==========  =========  =============
corner      sinks        pins    least (ps)  mean (ps)  greatest (ps)
==========  ===========  ======  ==========  =========  =============
SS          registers    15,632  244.0       265.1      285.5
SS          SRAMs        14      207.4       235.9      249.6
TT          registers    15,632  178.1       196.9      212.5
TT          SRAMs        14      153.0       173.1      185.0
FF          registers    15,632  141.3       158.6      171.8
FF          SRAMs        14      121.9       137.3      148.2
==========  ===========  ======  ==========  =========  =============

The registers' mean arrival at SS is 265.1 ps, against 272.4 ps in release
2.0, so balance the neighbours to the new figures.

Release 2.2: the compact derivative at 1 GHz
--------------------------------------------

Release 2.2 is ``sirente_bpu_compact_1ghz``, release 2.1 at the 1ghz grade:
the same function, ports, outline, pins, spares, scan chains and register
port, with ``clk`` at 1,000 ps ("Sirente-BPU specification", section "Compact
derivative at 1 GHz"). Everything in the release 2.1 section holds for it
except what this section gives, and the port budgets are those of "Speed grade
1ghz" (470 ps, 640 ps and 4.5 ns outside the block). Its views are committed
under ``views/compact_1ghz/``, and ``make layout OUTLINE=compact_1ghz``
builds all of them, with the spare map, into ``build/compact_1ghz/flow/views/``.
Its figures come from the clean-checkout sign-off of runs/29 and the own
checks on the same database.

What differs at the boundary
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures below come from ``scripts/compare_port_views.py`` on the committed
views, each port group's worst arc at 20 ps of transition and 5 fF of load,
against release 2.1 (the same outline at 850 MHz) and release 1.3 (the 1ghz
grade with the same function on the 52% outline):

- The LEF abstract is release 2.1's, byte for byte.
- The ``clk`` minimum period at SS is 922.0 ps, against 1,057.8 ps in release
  2.1 and 998.8 ps in release 1.3 (742.4 and 656.7 ps at TT and FF).
- Clock to output at SS: ``fetch_next`` comes up to 70.8 ps later than in
  release 2.1 (524.4 ps) and 59.7 ps later than in release 1.3,
  ``fetch_taken_slot`` 44.0 ps later than in release 2.1, and ``scan_out``
  55.9 ps later than in release 1.3 (559.2 ps). ``fetch_valid`` comes 108.3 ps
  earlier than in release 2.1 (436.3 ps) and ``fetch_ftq_index`` 61.8 ps
  earlier. ``reg_ack`` and ``reg_rdata`` come 7 to 41 ps earlier.
- Input pin loads: every input port but the clocks and ``scan_in`` drives one
  buffer placed at its pin and kept from repair. No data input loads more
  than 1.3146 fF at SS, release 1.0's largest ``be_redirect_target`` pin: the
  largest back-end pin loads 0.803 fF, the largest ``be_redirect_target`` pin
  0.706 fF and ``scan_en`` 1.083 fF, against 9.517, 9.517 and 2.369 fF in
  release 1.3 and 4.243, 4.243 and 12.278 fF in release 2.1
  (``make check-pin-loads``).
- Hold at the inputs grows for many ``clk`` inputs, since the routed repair
  holds 13 ps on the router: ``be_redirect_keep`` needs up to 51.6 ps more
  hold at SS than in release 2.1 and ``be_commit_slot`` 41.7 ps more. Keep
  these margins at the back end's drivers.
- The cells' area in the view grows to 16,993.1 um2, from 16,832.1 um2 in
  release 2.1.

Clock insertion
~~~~~~~~~~~~~~~

Late arrivals of the rising edge with the 5% late derate, counted from the
``clk`` pin, on the routed layout (``make check-clock-tree
OUTLINE=compact_1ghz``), with the 36 spare registers among the registers. The
skew, SRAM clock pins included, is 62.4 ps at SS, 47.1 ps at TT and 42.4 ps at
FF, against 78.2, 59.5 and 49.9 ps in release 2.1 and 66.4, 50.3 and 43.5 ps
in release 1.3. The earliest sink at every corner is the FTQ metadata macro's
read clock.

==========  ===========  ======  ==========  =========  =============
corner      sinks        pins    least (ps)  mean (ps)  greatest (ps)
==========  ===========  ======  ==========  =========  =============
SS          registers    15,632  255.7       277.8      295.9
SS          SRAMs        14      233.4       251.0      263.5
TT          registers    15,632  187.4       205.9      219.3
TT          SRAMs        14      172.2       186.3      193.9
FF          registers    15,632  147.9       165.2      179.6
FF          SRAMs        14      137.2       149.4      156.3
==========  ===========  ======  ==========  =========  =============

The registers' mean arrival at SS is 277.8 ps, 12.7 ps later than in release
2.1 and 4.1 ps earlier than in release 1.1, so balance the neighbours to the
new figures.

Spares
~~~~~~

The spares are release 2.1's, by type, count, grid and tie, and
``views/compact_1ghz/spare_map.csv`` lists them in the same form. Every spare
sits where it sits in release 2.1, with the same orientation; only the nets of
the spare registers' clock, scan enable and scan chain pins differ, so take
those from this map. The
metal-only stage runs on release 2.2's database (``make eco-metal-case
OUTLINE=compact_1ghz ECO=stale_redirect`` stops and names each short type, as
it must), but the spare plan was rehearsed at 850 MHz only, where the
``stale_redirect`` guard missed by 9.9 ps (runs/27). A fix at 1 GHz has less
time than that, so plan a fix on release 2.2 with new cells unless its paths
have the slack to spare.

Power and static drop
~~~~~~~~~~~~~~~~~~~~~

The sign-off run gives 65.34 mW for the sustained workload at TT, 57.01 mW of
it in the SRAMs, and a static drop of 1.42% (9.92 mV) on VDD and 1.64%
(11.5 mV) on VSS, the latter worst at the FTQ metadata macro's clock buffer.
Sign-off takes each SRAM's power as its model's clocked energy at the run's
1 GHz plus the specification's fixed figure, which is for 850 MHz.

**Estimate, not signed off.** With only the fixed figures scaled by
1,000/850, the 13 SRAMs add 3.1 mW, so the workload would draw about
68.4 mW. As for release 1.1 ("Power and static drop at 1 GHz"), no SRAM's
current in the drop analysis rises by more than 6.1%, so the static drop stays
at most 1.50% (10.5 mV) on VDD and 1.74% (12.2 mV) on VSS, under the 2% limit.
The bound was worked out from the sign-off figures of runs/29, and no drop
analysis ran with the scaled figures.

Release 2.3: the RTL repairs
----------------------------

Release 2.3 is ``sirente_bpu_compact_repaired``, release 2.2 with the five RTL
repairs ("Sirente-BPU specification", section "RTL freeze"): the register port
waits for ``reg_rst_n``, each ITTAGE entry serves one slot, a mispredicted
block's update clears the BTB entries it passed without their transfer, the
micro-BTB never holds two entries for one start address, and a redirect or
correction restores the whole return stack. Its ports, port budgets, outline,
pins, abstract, spares and scan chains are release 2.2's, and everything in
the release 2.2 section holds for it except what this section gives. Its views
are those under ``views/compact_repaired/`` at its commit, which ``make layout
OUTLINE=compact_repaired`` builds there, with the spare map, into
``build/compact_repaired/flow/views/``; at later commits that folder holds
a later release's. Its figures come from the clean-checkout sign-off of runs/31
and the own checks on the same database.

What differs at the boundary
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From ``scripts/compare_port_views.py`` on the committed views, each port
group's worst arc at 20 ps of transition and 5 fF of load, against release 2.2:

- The LEF abstract is release 2.2's, byte for byte, and so is every spare's
  place.
- ``reg_rst_n`` has setup and hold arcs to ``clk``, because it now also
  reaches a two-flop synchronizer on ``clk``. The constraints bound that path
  to one ``reg_clk`` period from the ``reg_clk`` edge that launches it, so
  time ``reg_rst_n`` against ``reg_clk`` only and treat it as asynchronous to
  ``clk``.
- The ``clk`` minimum period at SS is 940.3 ps, against 922.0 ps.
- Clock to output at SS: ``fetch_taken_slot`` comes up to 83.8 ps later
  (542.9 ps), ``fetch_ftq_index``, ``fetch_start`` and ``fetch_taken`` 57 to
  72 ps later, and ``fetch_next`` 31.4 ps earlier. ``reg_rdata`` comes 22 ps
  earlier.
- Hold at the inputs grows by up to 37.5 ps on ``be_commit_mispredict``
  (170.4 ps at SS) and by 15 to 22 ps on ``be_redirect_taken``,
  ``be_redirect_valid`` and ``fetch_pd_*``. Keep these margins at the
  drivers.
- ``rst_n``'s buffer at its pin is a BUFx8, so ``rst_n`` loads the pin more
  than in release 2.2, still within 1.3146 fF (``make check-pin-loads``).
- The cells' area in the view grows to 17,655.0 um2, from 16,993.1 um2.

Power-up
~~~~~~~~

Both resets may rise in any order, as "Clocks and resets" gives. The ``clk``
side takes no register request until it has seen ``reg_rst_n`` at 1 through
its synchronizer, and for two cycles after it sees ``reg_rst_n`` at 0 it still
takes one that the front end had already taken.

Release 2.4: the ITTAGE index
-----------------------------

Release 2.4 is ``sirente_bpu_compact_repaired`` with a sixth RTL repair: each
ITTAGE row also takes the low 8 bits of its table's tag fold ("Sirente-BPU
specification", section "Global history"), so the phases of a history whose
period divides 8 reach rows of their own. It is laid out anew with release
2.3's outline, settings and spares. Its ports, port budgets, outline, pins,
abstract, spares' places and scan chains are release 2.3's, and everything in
the release 2.3 section holds for it except what this section gives. Its views
are those under ``views/compact_repaired/`` at its commit, which ``make layout
OUTLINE=compact_repaired`` builds there, with the spare map; at later commits
that folder holds a later release's. Its figures come from runs/32.

What differs at the boundary
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From ``scripts/compare_port_views.py`` on the committed views, each port
group's worst arc at 20 ps of transition and 5 fF of load, against release 2.3:

- The LEF abstract is release 2.3's, byte for byte, and so is every spare's
  place. The spare map gives the spare registers' new clock leaves and scan
  neighbours.
- The ``clk`` minimum period at SS is 950.6 ps, against 940.3 ps.
- Clock to output at SS comes 50 to 80 ps earlier on every ``fetch_*`` output
  (``fetch_start`` at 495.9 ps, the latest). ``reg_rdata`` comes up to 63.5 ps
  later (318.8 ps) and ``reg_ack`` 25 ps later.
- Setup at the inputs grows at SS by up to 42.2 ps on ``reg_rst_n`` (to
  -151.9 ps), 37.3 ps on ``be_commit_valid`` (to -44.3 ps), 30.7 ps on
  ``be_redirect_taken``, 25.5 ps on ``be_redirect_kind``, 10 to 21 ps on
  ``fetch_pd_*``, 16.1 ps on ``rst_n`` (to 17.2 ps) and 15.3 ps on
  ``be_redirect_valid`` (to 20.1 ps, the largest of any input).
- Hold at the inputs grows at SS by up to 32.2 ps on ``be_commit_taken``
  (189.0 ps), by 12 to 30 ps on the other ``be_commit_*`` groups but
  ``be_commit_valid`` (``be_commit_branch_mask`` the largest, at 199.0 ps) and
  by 16.9 ps on ``be_redirect_ftq_index``; at FF by up to 13.4 ps, on
  ``be_redirect_ftq_index`` (122.8 ps). Keep these margins at the drivers.
- The cells' area in the view grows to 17,704.9 um2, from 17,655.0 um2.

Release 2.5: the ITTAGE rows and table 2's tag
----------------------------------------------

Release 2.5 is ``sirente_bpu_compact_repaired`` with the sixth RTL repair in
the form "Sirente-BPU specification", section "Global history", gives: each
ITTAGE row takes bits 8 to 1 of its table's tag fold, so the 8 newest history
bits reach both rows and the phases of a history of period 2 to 8 take rows of
their own, and table 2's tag also takes table 1's index fold, so histories
that differ only in a bit of the last 16 and in the bit 24 or 48 older get
different table 2 entries. It is laid out anew with release 2.4's outline,
settings and spares. Its ports, port budgets, outline, pins, abstract, spares'
places and scan chains are release 2.4's, and everything in the release 2.3
and 2.4 sections holds for it except what this section gives. Its views
replace release 2.4's under ``views/compact_repaired/`` (release 2.4's stay at
its commit, 442592f), and ``make layout OUTLINE=compact_repaired`` builds
them, with the spare map. Its figures come from runs/33.

What differs at the boundary
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From ``scripts/compare_port_views.py`` on the committed views, each port
group's worst arc at 20 ps of transition and 5 fF of load, against release 2.4:

- The LEF abstract is release 2.4's, byte for byte, and so is every spare's
  place. The spare map gives the spare registers' new clock leaves and scan
  neighbours.
- The ``clk`` minimum period at SS is 944.8 ps, against 950.6 ps.
- Clock to output at SS comes later on every ``fetch_*`` output but
  ``fetch_ftq_index``: by up to 145.2 ps on ``fetch_next`` (575.0 ps, the
  latest), 59.8 ps on ``fetch_start`` (553.1 ps), 65.4 ps on ``fetch_taken``,
  54.4 ps on ``fetch_epoch`` and 49.3 ps on ``fetch_valid``; ``scan_out`` 38.7
  ps later (580.7 ps), ``reg_ack`` 31.8 ps and ``reg_rdata`` 27.9 ps later.
  The clock insertion in the view grows by up to 24.7 ps. Sign-off meets every
  output budget in both modes (runs/33).
- Setup at the inputs grows at SS by up to 52.7 ps on ``be_commit_target`` (to
  -53.8 ps), 48.3 ps on ``be_redirect_ftq_index`` (to 2.2 ps), 16 to 25 ps on
  ``be_commit_slot``, ``be_commit_mispredict`` and ``be_commit_branch_mask``,
  and 15.5 ps on ``be_redirect_slot``.
- Hold at the inputs grows at SS by up to 38.6 ps on ``reg_rst_n`` (261.3 ps),
  38.4 ps on ``be_commit_valid`` (179.4 ps), 30 to 35 ps on ``fetch_pd_kind``,
  ``fetch_pd_slot``, ``fetch_ready``, ``rst_n`` and ``be_redirect_valid``
  (207.3 ps), and 24.4 ps on ``be_redirect_target`` (210.3 ps); at FF by up
  to 14.9 ps, on ``reg_rst_n`` (158.4 ps). Keep these margins at the drivers.
- The cells' area in the view is 17,683.8 um2, against 17,704.9 um2.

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
``clk``        850 MHz (1.176 ns)    core clock, 10 ns in scan shift
``reg_clk``    100 MHz (10 ns)       asynchronous to ``clk``, 10 ns in shift
``rst_n``      synchronous to        active low, budget of 640 ps outside
               ``clk``
``reg_rst_n``  synchronous to        active low, budget of 4.5 ns outside
               ``reg_clk``
=============  ====================  ==========================================

Both resets are synchronous, and each acts on its own domain only. You must
deliver each one already synchronized to its clock. At power-up, hold both
resets low for at least two cycles of their own clocks while both clocks run.
The handshake flops between the two domains have no reset of their own and
become known only through the other domain's reset.

The register port relies on ``clk`` running at its functional rate whenever the
port is used, because the ``clk`` side answers a request within five ``clk``
cycles and the front end counts on that after ``reg_rst_n``. Don't stop ``clk``
while a register access is open.

The block's ``clk`` insertion delay is at most 350 ps with at most 80 ps of
skew, macro clock pins included. Balance the fetch and rename neighbours to
that insertion. ``reg_clk`` has no insertion target.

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
pins are on M4 and M5. Route to the block on M1 to M7. Every fourth track on M5
and M6 is left free inside the block for your routes over it, and M8 and M9
carry the block's power grid.

Power
-----

The block's supply pins are its M9 straps. One VDD and one VSS strap, each
0.8 um wide, repeat every 21.6 um across the block. Continue your grid on them,
along their whole length, because the block's static drop of at most 2% per
rail is counted from those pins. Your own grid's drop adds to it, so budget your share of the
core's drop separately.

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

Every flop of the block is on one of the 12 chains, which have nearly equal
lengths. In ``shift`` both clocks run at 10 ns. The ``reg_clk`` flops form a chain
of their own or join one through a lockup latch. The chain lengths are given
with the netlist.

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
  that the entry is removed and its index reused. Never name with
  ``be_redirect_keep`` at 0 an entry that you have already committed.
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

Hand-off views
--------------

The views rest on a typical-only SRAM model, so every timing and power figure in
them is an estimate at the macros. The Liberty views are made from an SDC
without the driving-cell lines that name the slow library.

``make layout`` builds every view from the checkout into ``build/flow/views/``.

=======================  ==========================================  ==========================
view                     content                                     file
=======================  ==========================================  ==========================
synthesized netlist      mapped, flat, macros as black boxes         ``build/synth/sirente_bpu.v``
routed netlist           scan stitched, with taps and fillers        ``sirente_bpu.v``
GDS                      merged layout, macros as black boxes        ``sirente_bpu.gds``
LEF                      abstract with pins and obstructions         ``sirente_bpu.lef``
Liberty                  one view each at SS, TT and FF              ``sirente_bpu_SS.lib`` and so on
SPEF                     extracted parasitics, one file per corner   ``sirente_bpu_SS.spef`` and so on
SDC                      ``func`` and ``shift`` constraints          ``sirente_bpu_func.sdc``,
                                                                     ``sirente_bpu_shift.sdc``
=======================  ==========================================  ==========================

Each Liberty view is written in a session with only its own corner loaded, so
that the fast view does not take the slow clock-to-output. The timing model
leaves out exceptions that use ``-through`` or ``-to``, so its register-port
arcs can be tighter than the block's own constraints.

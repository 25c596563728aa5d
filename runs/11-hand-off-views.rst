Run 11: hand-off views true to the block
========================================

The view scripts were rewritten on the routed database of run 09's flow
(72129d2), whose slack-only sign-off run gives exactly the figures of run 09,
and then run on the database with the new power grid of run 10 (17022dc).
The views were written twice at 4 threads, and every file came out byte for
byte the same (LEF, the three Liberty views, both SDC views, netlist and SPEF).

LEF abstract
------------

The old abstract closed M1 to M9 each with one rectangle over the die, so the
reserved tracks on M5 and M6 were hidden from the core's router. The abstract
is now written from the database. On M5 and M6 it leaves a channel open along
every reserved track that no wire, via, supply shape or pin of the block comes
within the layer's spacing of, from edge to edge. The flow's own blockages on
the reserved tracks are not metal and are left out. The M9 straps are the
``VDD`` and ``VSS`` pins, and the signal pins are as drawn.

The abstract check reads the routed DEF and the LEF text, and counts both on its
own. On 72129d2's database it read 1,011 of 1,097 M5 and 165 of 548 M6 tracks
whole and as many open, the others being cut by the supply via stacks. With the
grid of run 10 every reserved track is whole and open:

.. code-block:: text

   M5: 1097 reserved tracks, 1097 whole in the layout, 1097 open in the abstract
   M6: 548 reserved tracks, 548 whole in the layout, 548 open in the abstract
   signal pins: 369 in the layout, 369 in the abstract
   supply pin VDD: 18 shapes on M9, use POWER
   supply pin VSS: 18 shapes on M9, use GROUND
   abstract check: PASS

Two bad inputs fail the check:

.. code-block:: text

   FAIL: M5: 0 reserved tracks open in the abstract, 1011 whole in the layout
   FAIL: M6: 1 tracks open in the abstract are cut in the layout, the first 23

The first is the old form of the abstract, with M5 closed over the die. The
second drops one M6 obstruction that covers a cut track.

Liberty views
-------------

Each port's worst setup and hold slack was timed twice, at SS, TT and FF, each
in a session of its own: flat on the block's netlist, SPEF and ``func``
constraints, and with the Liberty view inside a wrapper that has the same
clocks, uncertainty, 5% derate, BUFx2 drivers and 5 fF loads. Both count the
port delays from the clock port's edge, so the two slacks of a port must agree.

The old views disagreed by up to 252 ps, always in the direction of the clock
insertion. The timing model was written right after the extraction, and the
extraction reaches the timer only through a SPEF that is read back, so the
model was timed without any wire. The router's log says so in an information
line of the timing-view step, beside its warning that exceptions with
``-through`` or ``-to`` are left out.

The view script now reads the written SPEF back before it writes the model. The
table gives the range of view slack minus block slack (positive is optimistic)
at SS, before and after, and the range after at FF, on 72129d2's database.

=====================  ==================  ==================  ==================
ports and check        SS before (ps)      SS after (ps)       FF after (ps)
=====================  ==================  ==================  ==================
fetch out, setup       +110.6 to +252.4    -0.8 to -0.3        -0.7 to -0.3
fetch out, hold        -221.1 to -98.8     -0.3 to +0.2        -0.1 to +0.2
reg out, setup         +47.7 to +98.0      -0.7 to -0.6        -0.8 to -0.6
reg out, hold          -79.4 to -44.9      +0.3 to +0.4        +0.3 to +0.4
scan out, setup        +146.0 to +211.9    -0.5 to -0.3        -0.7 to -0.4
scan out, hold         -191.3 to -131.2    -0.2 to +0.1        0.0 to +0.2
fetch in, setup        -109.6 to +73.9     -3.6 to +0.2        -2.0 to +0.4
fetch in, hold         -26.6 to +119.7     -7.8 to 0.0         -4.1 to -0.2
be in, setup           -87.4 to +59.9      -10.4 to +0.2       -5.8 to +0.3
be in, hold            -7.2 to +96.6       -16.7 to +0.1       -10.6 to -0.1
reg in, setup          -19.2 to +11.7      +0.3 to +0.4        +0.4 to +0.4
reg in, hold           +5.7 to +22.1       -0.4 to -0.4        -0.5 to -0.5
rst_n, setup           -37.7               0.0                 -1.1
rst_n, hold            +76.4               -0.1                -0.6
scan in, setup         -56.9 to +97.3      -2.2 to +0.1        -2.8 to +0.3
scan in, hold          -28.4 to +70.4      -0.2 to +2.9        -0.4 to +3.2
=====================  ==================  ==================  ==================

TT after the fix lies between the two (``scan_in`` hold up to +3.4 ps). The
clock-to-output arcs carry no derate, and a top's usual 5% cell derate brings
them to within 0.9 ps. Without it they read 7 to 28 ps better than the block.
The setup and hold arcs already hold the block's derates.

The exceptions that the writer leaves out are the four ``set_max_delay`` and
four ``set_false_path -hold`` lines of the register-port crossings. All of them
lie between registers inside the block, and the register port's arcs agree
within 0.8 ps, so no change to the way the model is written was needed for
them. The ``-from`` exceptions of the lockup latches are kept.

Two differences remain. Inputs whose first flop sits far from the pin read up
to 16.7 ps worse in the view, which is safe. The ``scan_in`` hold arcs read up
to 3.4 ps better, because the view gives the driver one lumped pin capacitance
in place of the long net, which changes the driver's delay and slew. The
integration notes ask for 5 ps of hold margin there. ``scan_en`` has no arc,
since it is held at 0 in ``func``, and the views hold no ``shift`` timing.

Constraints views
-----------------

Each written SDC was read in a fresh OpenSTA session with the netlist and SPEF
of the views and nothing else, while a system-call trace listed every file the
session opened. No file under the sign-off installation was opened, and no
warning came from the SDC. Against a slack-only sign-off run on 72129d2's
database (``--only slack``, 36 of 36 items passed):

.. code-block:: text

   pass: func at SS: setup slack 124.72 ps, sign-off 130.71 ps, within 23.5 ps
   pass: func at SS: hold slack 16.79 ps, sign-off 14.32 ps, within 23.5 ps
   pass: func at FF: setup slack 273.62 ps, sign-off 278.21 ps, within 23.5 ps
   pass: func at FF: hold slack 4.99 ps, sign-off 4.32 ps, within 23.5 ps
   pass: shift at SS: setup slack 1054.16 ps, sign-off 1055.04 ps, within 23.5 ps
   pass: shift at SS: hold slack 32.02 ps, sign-off 14.32 ps, within 23.5 ps
   pass: shift at FF: setup slack 1113.69 ps, sign-off 1114.02 ps, within 23.5 ps
   pass: shift at FF: hold slack 9.53 ps, sign-off 4.32 ps, within 23.5 ps
   sdc views check: PASS

The ``shift`` hold figures are not a real match. With ``scan_en`` held at 1
every clock gate has its test enable at 1, OpenSTA passes no clock edge through
such a gate, and the session leaves 22,154 endpoints untimed, among them the
scan hop that gives sign-off's worst hold. The check prints that count as a
note. In ``func`` no endpoint is untimed, and the remaining gap of up to 6 ps
comes from the two extractions and the reference register that each session
picks for the port budgets.

On the database of run 10 (17022dc) the check passed again against that run's
sign-off figures, with the largest gap in ``func`` 3.6 ps (setup at SS, 125.87
against 129.43 ps).

The check failed, as it must, on a ``func`` view with the period cut by 100 ps
and on one that sources the sign-off helper:

.. code-block:: text

   FAIL: func at SS: setup slack 24.72 ps, sign-off 130.71 ps, within 23.5 ps
   FAIL: func at SS: the session opened a file under /opt/signoff: 16799 openat(AT_FDCWD, "/opt/signoff/sdc.tcl", O_RDONLY) = 5

Not checked
-----------

- The Liberty comparison uses the extraction of the views on both sides, not
  sign-off's, and only the ``func`` mode.
- ``shift`` is not modelled by the Liberty views and is only partly timed by a
  plain OpenSTA session.
- The views' ``minimum_period`` and pulse-width arcs were not compared.
- The LEF was not read into a top-level router.

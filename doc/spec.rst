Sirente-BPU specification
=========================

Sirente-BPU is the branch-prediction unit of one core of the server CPU. Each
cycle of the 850 MHz core clock it predicts one 32-byte fetch block and writes
it to a fetch target queue (FTQ) that runs ahead of instruction fetch. It is one
flat level (``sirente_bpu``) on ASAP7 with about 50,000 cells and 13 SRAM
macros. The ports, the registers and every outcome seen at them are given in
"Sirente-BPU interface". This document gives how the block is built, placed and
clocked, and derives its main sizes and margins.

The predictor follows the decoupled front end described in "XiangShan: An
Open-Source Project for High-Performance RISC-V Processors Meeting
Industrial-Grade Standards", slide "Kunminghu μArch Overview" (micro-BTB, BTB,
TAGE-SC, ITTAGE and return stack in front of an FTQ). Every table is scaled
down to the sizes below.

Function
--------

A fetch block lies inside one aligned 32-byte window. It ends at the first
control transfer predicted taken, or at the end of the window. The units below
predict it.

==================  ==========================================================  ==========================
module              function                                                    storage
==================  ==========================================================  ==========================
bpu_ubtb            32-entry fully associative micro-BTB, pseudo-LRU            flops
bpu_predict_pipe    next-address select, stage valids, stalls, override         flops
bpu_btb             main BTB, 4 ways of 256 sets, one branch per way            4 x 256x64
bpu_tage            four tagged tables and the bimodal base                     4 x 256x64, 1 x 256x32
bpu_sc              statistical corrector on the TAGE result                    1 x 256x32
bpu_ittage          two tagged indirect-target tables                           2 x 256x64
bpu_ras             32-entry return stack, speculative queue, FTQ checkpoints   flops
bpu_history         128-bit global history and its folded copies                flops
bpu_ftq             FTQ, addresses in flops, metadata in the macro              flops, 1 x 32x46 1R1W
bpu_update          commit decode, update buffer, row updates, initialization   flops
bpu_reg_port        ``reg_clk`` front end of the register port                  flops
bpu_control         enables, initialization command, event counters             flops
==================  ==========================================================  ==========================

The SRAMs, the register file, the clock gate and the synchronizer are used only
through the wrappers ``bpu_sram_256x64``, ``bpu_sram_256x32``,
``bpu_regfile_32x46``, ``bpu_clock_gate`` and ``bpu_sync``.

Prediction pipeline
-------------------

The pipeline has four stages. One signal advances F1, F2 and F3 together. It is
low when the F3 block can't enter the FTQ, or when the update engine takes the
table ports and the F1 block is not protected.

=====  ============================================================================
stage  work
=====  ============================================================================
F0     Select the next start address, in this order of priority: the back-end
       redirect target straight from the port, the registered predecode
       correction, the F3 override, the micro-BTB prediction from F1, hold.
       Register it as ``pc``.
F1     Look ``pc`` up in the micro-BTB, which gives F0 the next address in the
       same cycle. Hash ``pc`` and the folded histories into the SRAM addresses
       and start the reads. Update the history speculatively with the
       micro-BTB's direction.
F2     Take the SRAM read data. Compare the tags of the BTB ways, the TAGE
       tables and the ITTAGE tables, and read the bimodal counters. Precompute
       the corrector result for each candidate counter value and compare each
       candidate target with the F1 prediction. Register the hit vectors, the
       selected fields and the compare results.
F3     Make the final prediction from one-hot selects of provider, alternate,
       corrector result, ITTAGE target, return-stack top and BTB target. Where it
       differs from the F1 prediction, override. Write the block to the FTQ.
=====  ============================================================================

A block is offered to fetch in the cycle after its F3. An override squashes the
two younger blocks in F1 and F2 and costs two bubbles. It also trains the
micro-BTB, writing the entry whose tag matches the block's start or else the
pseudo-LRU victim. The match is made against every valid entry at write time,
whatever the micro-BTB's enable, so no start address ever has two entries. The
final prediction must
be made in F3. An F4 stage is not an option, even at the three bubbles that the
override limit would allow. A redirect's block leaves F3 in *r* + 3, so with a
decision in F4 it would be offered in *r* + 5, one cycle past the redirect
limit. Offered after F3 instead, fetch could take it in *r* + 4 while F4 still
decides, and no port can correct a block that fetch has taken. Where F3 runs
short of time, more of the selection moves into F2. The routed block meets F3 at
SS with the margin given in the README, and every bench run prints its worst
override bubbles and redirect cycles.

A back-end redirect in cycle *r* loads ``pc`` at the end of *r*. Only the
redirect's valid and target use the port unregistered. The rest of it is
registered at the south edge, and the history pointer, the folded copies and the
return stack are restored in *r* + 1 from the FTQ entry it names. Each entry
holds the state from before its block. A kept entry (``be_redirect_keep`` at 1)
then gets its resolved transfer applied, and a given-up entry does not, so the
new block starts from the state before the given-up one. The FTQ's write pointer
moves to one past a kept entry and to a given-up entry itself. From release 1.2
(the ``stale_redirect`` ECO) the restore first checks that the named index lies
between the commit pointer and the write pointer, the two wrap bits telling
whether that window runs past the last index. Where it does not, the cut is
made at the commit pointer with the keep bit forced to 0, so the FTQ is emptied,
the history restore sees keep at 0 too, and the return stack takes the
committed blocks' state ("Sirente-BPU
interface", section "Entries the FTQ does not hold", gives the outcome). The
check adds about seven gate levels to the restore's index paths, which the
1ghz grade's slack does not cover. The restored
history reaches the F1 hash through a bypass. The redirect's block is in F3 in
*r* + 3 and is offered in *r* + 4. The first F1 after a redirect, a correction
or an override always gets the table ports.

When prediction stalls with a block in F2, each table module captures its F2
compare results in the first stall cycle. The macro outputs change with the
next read, which may be the update engine's.

Global history
--------------

The history is a 128-bit circular buffer with a 7-bit pointer. One bit enters
for each block that holds a conditional branch (1 when the block ends at a taken
conditional branch). Up to ``FTQ_DEPTH`` + 3 blocks are in flight, and each
needs its history restorable, so the longest history must not exceed
128 - (``FTQ_DEPTH`` + 3) bits. That is 93 bits at the planned depth of 32 and
101 bits at 24. The longest history used is 64 bits.

Each folded copy is updated with the bit that enters its window and the bit
that leaves it. The copies together form a 124-bit vector.

========  =============  ==============  ===============
bits      table          history length  fold
========  =============  ==============  ===============
7:0       TAGE 1         8               index, 8 bits
18:8      TAGE 1         8               tag, 11 bits
26:19     TAGE 2         16              index
37:27     TAGE 2         16              tag
45:38     TAGE 3         32              index
56:46     TAGE 3         32              tag
64:57     TAGE 4         64              index
75:65     TAGE 4         64              tag
83:76     ITTAGE 1       16              index, 8 bits
95:84     ITTAGE 1       16              tag, 12 bits
103:96    ITTAGE 2       64              index
115:104   ITTAGE 2       64              tag
123:116   corrector      8               index, 8 bits
========  =============  ==============  ===============

A fold of length *L* into *W* bits is the XOR of the *L* newest history bits cut
into *W*-bit chunks, with the newest bit at bit 0 of the fold.

The row of a TAGE, ITTAGE or corrector table is the BTB set index (start
address bits 12 to 5 XOR bits 20 to 13) XOR the table's index fold, formed
alike at the lookup and in the update engine. An ITTAGE row also takes bits 8
to 1 of its table's 12-bit tag fold. A history whose period divides 8 has an
8-bit fold of 0 in every phase, and the tag fold sends each phase of a history
of period 2 to 8 to a row of its own. Shifted down by one bit, the tag fold
puts no history bit on the row bit where the index fold puts it, so each of the
8 newest bits changes the row of both tables. An ITTAGE tag is start address
bits 22 to 17 XOR bits 32 to 27, over bits 16 to 5 XOR the table's tag fold.
Table 2's folds of 64 bits put bits *i*, *i* + 24 and *i* + 48 on one fold bit,
so its tag also takes table 1's index fold (the 16 newest bits in 8) on bits 11
to 4 of those 12: two histories that differ only in a bit of the last 16 and in
the bit 24 or 48 older get different table 2 tags. ``scripts/ittage_rows.py``
checks these three properties over every case.

Direction prediction
--------------------

A conditional branch in BTB way *w* takes its direction from entry *w* of each
tagged row. The provider is the hit in the table with the longest history and
the alternate is the hit in the next shorter table. Where no table hits, the
slot's bimodal counter is the provider, and it is also the alternate of a
provider that has no shorter hit. A tagged entry predicts taken from counter 4
and a bimodal counter from 2. With the corrector on, the way's corrector
counter for the history can then reverse the direction that TAGE gives.

A provider whose counter is 3 or 4 and whose useful bit is 0 is new. It has
not yet shown that it beats its alternate, so the alternate's direction is used
in its place while the use-alternate count is at 8 or more. The count is one
4-bit saturating counter for all branches, and no register shows it. ``rst_n``
sets it to 7, so a new provider is trusted after a reset, and a write to
``INIT`` leaves it as it is. Each update in which a new provider and its
alternate disagree moves the count up by one when the alternate was right and
down by one when it was wrong.

An update trains the provider's counter toward the outcome, and the bimodal
counter only where it was the provider. Where provider and alternate disagree,
the provider's useful bit is set to whether the provider was right. After a
misprediction the branch gets an entry in the shortest longer table whose
entry is free (invalid, or with its useful bit at 0). The new entry has its
useful bit at 0 and starts at counter 4 for a taken outcome and at 3 for a
not-taken one, so it is new either way. Where no longer entry is free, the
useful bits of the longer entries are cleared instead.

The count decides what you see at the ports when a branch that is always
taken in one history is not taken once, with TAGE on and the corrector off.
The not-taken run is mispredicted. It moves the saturated provider one step,
so that provider still predicts taken, and leaves a not-taken entry in the
next longer table that is free. When that history comes back in the new
entry's table, the run is judged as follows.

=====================  ================================================  ======
use-alternate count    run when the history comes back                   errors
=====================  ================================================  ======
below 8                the new entry provides and predicts not taken     2
8 or more              the alternate, the old provider, predicts taken   1
=====================  ================================================  ======

The errors column counts the not-taken run too. Either way the taken outcome
moves the new entry to 4, so every later run is predicted taken. Where no
other update has moved the count, the first such case after ``rst_n`` costs two
errors and moves the count to 8, so each later one costs one. This holds when
each update is written before the next run in its history is predicted.

Memories
--------

The 256-row macros are single-port with no write mask, so every update is a
read-modify-write of a whole row. The macros have a typical view only, so
timing derates them by 10%, and every figure that rests on them is an
estimate. None has a GDS, and the decks treat them as black boxes.

=============  ==================  =====  ================================  ============================
table          macro               count  instance                          row
=============  ==================  =====  ================================  ============================
BTB            fakeram_256x64      4      ``u_btb/u_way0`` to ``u_way3``    one branch per way
TAGE tagged    fakeram_256x64      4      ``u_tage/u_table1`` to ``4``      four 16-bit entries
bimodal base   fakeram7_256x32     1      ``u_tage/u_base``                 sixteen 2-bit counters
corrector      fakeram7_256x32     1      ``u_sc/u_table``                  four 8-bit signed counters
ITTAGE         fakeram_256x64      2      ``u_ittage/u_table1``, ``2``      one target
FTQ metadata   fakeregfile_32x46   1      ``u_ftq/u_meta``                  update metadata
=============  ==================  =====  ================================  ============================

Row formats
^^^^^^^^^^^

The RTL modules define the row fields, and the tables below follow them as they
stand. If a module changes a field, its header is the reference.

BTB way row (``bpu_btb``):

=======  ======  ==========================================
bits     field   content
=======  ======  ==========================================
63       valid   entry holds a branch
62:45    tag     18-bit tag of the block address
44:41    slot    slot of the branch in the window
40:38    kind    transfer kind, interface encoding
37:0     target  target address bits 38 to 1
=======  ======  ==========================================

TAGE tagged row (``bpu_tage``). Entry *w* (bits 16\ *w* + 15 to 16\ *w*) belongs
to BTB way *w*.

=========  ========  =====================================
bits       field     content
=========  ========  =====================================
15         valid     entry in use
14         useful    useful bit
13:11      counter   3-bit direction counter, taken from 4
10:0       tag       11-bit tag
=========  ========  =====================================

The bimodal row holds one 2-bit counter for each slot, slot *s* in bits
2\ *s* + 1 to 2\ *s*. The corrector row holds one 8-bit signed counter for each
BTB way, way *w* in bits 8\ *w* + 7 to 8\ *w*.

ITTAGE row (``bpu_ittage``):

=======  ==========  ===============================
bits     field       content
=======  ==========  ===============================
63       valid       entry in use
62       useful      useful bit
61:60    confidence  2-bit confidence
59:42    tag         18-bit tag
41:38    slot        slot of the indirect transfer
37:0     target      target address bits 38 to 1
=======  ==========  ===============================

An ITTAGE entry belongs to the one indirect transfer whose slot it holds. In F2
an entry hits only at or after the block's start slot, and on a hit in both
tables the lower slot provides, the longer table on a tie. F3 gives the target
only to the BTB way at that slot, and every other indirect way takes its BTB
target. The update counts an entry of another slot as a miss.

FTQ metadata (``bpu_update``) holds what the update of a committed block needs
to know, namely whether a correct outcome would still change a row:

=======  ============  ===================================================
bits     field         content
=======  ============  ===================================================
3:0      way changes   the conditional branch in BTB way *w* moves a
                       direction row even when it resolves as predicted
19:4     way slots     slot of the branch in each way, four bits a way
20       target moves  a correct indirect target still moves its ITTAGE row
24:21    target slot   slot of the ITTAGE provider, which bit 20 is for
45:25    unused        0
=======  ============  ===================================================

Updates
-------

A commit can't be refused. It frees the oldest FTQ entry and queues an update
only where the committed outcome changes a row, so a correctly predicted block
with saturated counters queues nothing.

The update buffer holds four entries, and each entry holds the whole update of
one commit. All tables are indexed by the block's address and history, so one
commit changes at most one row in each of the 12 table macros: one BTB way, the
bimodal row, the corrector row, the row of each TAGE table (every branch of the
block is in it, so provider training and allocation of several branches share
it), and the rows of both ITTAGE tables (provider and allocation). The engine
reads all of the head entry's rows in one cycle in which prediction leaves the
ports idle, merges every change in the next cycle, and writes the rows back
together in the next idle cycle. A commit therefore needs exactly one place,
and its update is kept or dropped whole, never in part.

The BTB write of a mispredicted block also clears every way of its set with
the block's tag whose slot lies from the block's start up to, but not
including, the slot where the block ended. The end is the committed slot for a
block that ended taken, and otherwise one past the last slot that fetch was
offered. A conditional branch at a slot that the commit's branch mask names
stays. Only the valid bit of a cleared way is written, and the new row wins
where the two meet.

From three buffered entries on, the engine takes the ports and prediction
stalls, except in a protected F1 cycle. That leaves one place for a commit
that arrives while the engine drains. Draining takes three cycles an entry
(read, merge, write), so commits that need updates faster than one in three
cycles can still find the buffer full. Such a commit drops its update and
counts it in ``CNT_DROP``, as the specification allows. Below three entries an
update waits for idle ports, and while the pipe has no idle cycle it waits
until later commits fill the buffer to three. Two updates to one row merge in
the buffer, so the second sees the first.

Initialization
--------------

When ``rst_n`` rises, and on a write of 1 to ``INIT``, the engine empties the
update buffer and clears every row of the 12 table macros in 256 cycles.
``bpu_control`` gives the command as the one-cycle pulse ``init_start``, and
``bpu_update`` starts itself when ``rst_n`` rises. Prediction keeps running with
every table lookup forced to miss and the override off, so blocks follow the
micro-BTB or fall through and redirects keep their four-cycle latency. Updates
are dropped and counted until the last row is written. The FTQ metadata macro is
written before it is read and is not cleared.

Prediction accuracy
-------------------

The tables learn only from committed blocks, so the predictor's accuracy is
stated for a loop that has run long enough for its updates to be written. An
update is written when the engine finds the ports idle or the buffer reaches
three rows. The guarantees below hold as long as no update is dropped and the
loop's transfers share no table row or corrector counter with other code, and no
more than four of them lie in windows of one BTB set (set index: start address
bits 12 to 5 XOR bits 20 to 13). A transfer with a fixed behaviour is a direct
jump or call, a return (with the return stack on, or of a function called from
one site), an indirect jump with one target, or a conditional branch that is
always taken or, after some runs, never taken.

=======================  ======================================================
enables                  guarantee after training
=======================  ======================================================
any                      Every transfer with a fixed behaviour is predicted
                         without error. A return is predicted from the return
                         stack up to a call depth of 16, also after a call that
                         a correction or a redirect found.
TAGE and corrector off   The direction of a conditional branch is its slot's
                         2-bit bimodal counter. It counts up when the branch is
                         taken and down when it is not, saturates at 0 and 3,
                         and predicts taken from 2. A branch that the BTB takes
                         in starts at 2. A branch taken five times and then not
                         taken once is mispredicted exactly once in six runs.
TAGE on                  A conditional branch whose direction is a fixed
                         function of the last 8 history bits is predicted
                         without error, with the corrector on or off.
TAGE off, corrector on   The same branch is predicted without error when each
                         of its history patterns has corrector counters of its
                         own.
ITTAGE on                An indirect jump whose target is a fixed function of
                         the last 16 history bits is predicted without error.
updates on               A jump, call or return mispredicted once is predicted
                         correctly at every run that is predicted after its
                         update was written.
updates off              No row changes, so a transfer that the tables have not
                         seen is mispredicted at every run.
=======================  ======================================================

The corrector guarantee also needs each run of the branch to be predicted
after the update of its run before has been written. The corrector trains only
where its result, formed from the bimodal counter that the update reads, is
wrong or differs from that counter. A run predicted from an older bimodal value
can therefore be mispredicted on every pass while its update finds nothing to
train. Prediction runs up to ``FTQ_DEPTH`` + 3 blocks ahead of the commits,
and an update waits for a cycle without a lookup, which after a redirect comes
only once the FTQ is full again. A loop of fewer blocks than that is therefore
predicted ahead of its own updates.

A loop that is predicted without error has saturated counters, so it queues no
update and causes no update stall. After ``rst_n`` the micro-BTB holds no entry,
so a block that it predicts taken during the initialization ends at a transfer
that it has learned since.

Return stack
------------

The return stack is a committed stack of 32 addresses and a speculative queue
of 32 entries. The committed stack is written only at commit: a committed taken
call pushes its return address, and a committed taken return pops. Each
prediction-time push takes the next queue entry, which holds the return address
and a link to the entry below. A pop follows the link, and below the oldest
live entry the committed stack gives the top at the speculative depth. Each FTQ
entry keeps a 25-bit checkpoint of the pointers (top, below-top, write pointer,
two live flags and the depth), and a restore loads it and re-reads the top in
the next cycle, so every entry below the top comes back as well. The oldest
live queue entry is the write pointer of the oldest FTQ entry's checkpoint, so
committed pushes free their entries in order. A redirect on an entry the FTQ
does not hold leaves the committed blocks' stack. The pointers carry a wrap bit,
and a flagged pointer never lies more than 32 pushes from the oldest live
entry, so the range compare is exact.

Register port and control
-------------------------

``bpu_reg_port`` runs on ``reg_clk`` and ``bpu_control`` on ``clk``. The external
handshake is four-phase, and so is the one between the two modules, with one
level crossing each way.

1. The front end takes a request when ``reg_req`` is 1, it has no request of its
   own open and the synchronized acknowledge is 0. It loads the request fields
   into registers and raises ``request_level``.
2. ``bpu_control`` synchronizes the level, captures the fields one cycle later
   through a clock gate, and serves the access in the next cycle. It captures
   only while the synchronized ``reg_rst_n`` is 1 or was 1 within the last two
   cycles, because until ``reg_clk`` has sampled ``reg_rst_n`` at 0 the level
   and the fields hold power-on values. It then raises
   ``acknowledge_level`` with the read data held in registers.
3. The front end sees the synchronized acknowledge, captures the read data,
   raises ``reg_ack`` and lowers ``request_level``.
4. ``bpu_control`` lowers the acknowledge when the synchronized request falls.
   The front end lowers ``reg_ack`` when ``reg_req`` is 0 and the synchronized
   acknowledge is 0, so the next request can start at once.

At the functional clock rates an access takes seven to eight ``reg_clk``
cycles, from ``reg_req`` rising to ``reg_ack`` seen at 0. Each level change
costs two ``reg_clk`` cycles of synchronizer and one of logic, and the ``clk``
side answers within five ``clk`` cycles (5.9 ns).

``bpu_control`` registers the seven event pulses once on entry, because they
come from the center of the block, so a counter moves one cycle after its event.
A counter write in the same cycle as a registered event of that counter loads
the written value and the event is lost. Each counter sits behind its own clock
gate, which opens only for reset, a write or an event. ``STATUS`` bits 12 to 8
hold ``FTQ_DEPTH`` - 1 from the parameter.

Resets
------

Each reset is synchronous and acts on its own domain. ASAP7 scan flops have no
asynchronous reset. Control registers are reset, and data registers that need no
reset (table payloads, addresses, held request fields and read data) have none.

``rst_n`` goes straight from its pin to the reset input of every ``clk`` flop,
with no register stage in between, so every flop leaves reset on the same edge.
A redirect in the first cycle with ``rst_n`` at 1 therefore finds F1, the
redirect registers and the FTQ out of reset and is accepted as the boot
redirect. The reset reaches about 900 flops (the synthesized netlist has 899
with a synchronous reset) and the enables of the clock gates that open for it,
within the port's 640 ps budget. The README gives its routed margin at SS.

The outcome of every reset case is given in "Sirente-BPU interface", section
"Resets". The RTL reaches it as follows.

- The ``clk`` side serves a request only while ``rst_n`` is 1. A captured request
  that ``rst_n`` meets is dropped and captured again after the reset, so it is
  served on the reset values.
- The acknowledge level and the held read data have no reset. The acknowledge
  falls only when the synchronized request falls, so a request served just
  before ``rst_n`` completes with the read data captured before the reset.
- ``reg_rst_n`` clears ``request_level``, ``reg_ack``, ``reg_rdata`` and the
  front end's state. A request level that was raised has been 1 for at least one
  ``reg_clk`` period, and the ``clk`` side follows a change of the level within
  five ``clk`` cycles, so it always serves that request once.
- After ``reg_rst_n`` the front end takes no request for three ``reg_clk``
  cycles and then waits for the synchronized acknowledge to be 0. Without this
  wait a request raised right after the reset could take the acknowledge of the
  abandoned request as its own.

Note that the last two points rest on ``clk`` running at its functional rate
while the register port is used.

Clock-domain crossings
----------------------

Every crossing ends in ``bpu_reg_port`` or ``bpu_control``. Each synchronizer
is a ``bpu_sync`` in the receiving module.

======================================  ========================  ============  =============================
from                                    to                        scheme        enable
======================================  ========================  ============  =============================
``u_reg_port.request_level``            ``u_control``             synchronizer  ``u_request_sync``, two flops
                                                                                on ``clk``
``u_control.acknowledge_level``         ``u_reg_port``            synchronizer  ``u_acknowledge_sync``, two
                                                                                flops on ``reg_clk``
``reg_rst_n`` (port)                    ``u_control``             synchronizer  ``u_port_reset_sync``, two
                                                                                flops on ``clk``
``u_reg_port.request_write``,           ``u_control.held_*``      qualified     gate ``u_held_gate``, opened
``request_address``, ``request_wdata``                                          from the synchronized request
``u_control.read_data``                 ``u_reg_port.reg_rdata``  qualified     gate ``u_rdata_gate``, opened
                                                                                from the synchronized
                                                                                acknowledge
======================================  ========================  ============  =============================

The request fields are stable at least two ``clk`` cycles before they are
captured, and the read data at least one ``reg_clk`` cycle. The constraints bound
each crossing to one ``clk`` period and skip hold on it, except ``reg_rst_n``,
which is bounded to one ``reg_clk`` period from its launching edge, its
outside budget included.

Scan and clock gating
---------------------

Every flop is a scan flop on one of 12 chains of equal length. The flops are
swapped for scan flops after the floorplan and stitched after the first global
placement, grouped by the clock gate that drives them, with the ungated flops of
each clock as one more group. Once the clock tree is built, each chain's run of
flops behind one gate is ordered again by leaf buffer, so that a scan connection
crosses between gated subtrees only where the chain passes from one gate to the
next. A connection between two leaves of one gate has enough hold at FF without
delay cells, which one between gates does not (runs/13). The 77 ``reg_clk``
flops sit in chain 0 between two lockup latches, so that no scan port meets a
clock crossing, and each synchronizer's first stage is followed on its chain by
its own second stage. In ``shift`` both clocks run at 10 ns. The 15,672 flops
make 12 chains of 1,306.

Register groups with a common enable sit behind ``bpu_clock_gate``, an ICG whose
test enable is ``scan_en``. The gated groups are the micro-BTB entries, the FTQ
entries, the return-stack entries, the event counters, the held register-port
fields and read data, and pipeline stage registers where a stage holds for many
cycles.

The own clock-gating check (``make check-clock-gating``) walks both clocks on
the routed layout, from the port through the tree buffers and the gates to
every flop. It fails if a clock reaches any other pin, if an ungated flop is
not in its list of ungated registers, or if fewer than 94% of the flops are
gated. The specification gives no figure for gating, so the bound sits just
under the share of the frozen RTL, and any register that loses its gate fails
the check. 14,741 of the 15,672 flops (94.1%) sit behind 124 gates. The lockup
latches and the 13 macro clock pins are reported apart.

=============  ================================================================
ungated flops  reason
=============  ================================================================
224            one flop per entry or position, each written on its own cycle
215            sampled every cycle and used only after its valid bit (predecode
               correction, redirect fields, return-stack write stage)
131            folded history and its pointer, which step on every predicted
               block
93             queue pointers and their decoded selects
84             fetch output register
48             control state of eight bits or fewer
42             fetch address, on the one-cycle next-address loop
38             top of the return stack
31             micro-BTB replacement tree
21             valid and pulse bits
4              synchronizer stages
=============  ================================================================

The 253 flops of the correction, redirect and return-stack registers and the
top of the return stack load only on a valid cycle and could be gated by their
valid bits. They were left ungated at RTL freeze.

The repairs of releases 2.3 and 2.4 bring the flops to 16,599, of which
15,630 (94.16%) are gated. Their ungated additions are the return stack's
pointers, live flags and queue write stage and the register port's reset
synchronizer and trail, which the check lists for that outline with their
reasons.

Floorplan
---------

Outline
^^^^^^^

The outline is 1.5 times as wide as it is high, and the core is sized so that
the synthesized cells and the macros fill 52% of it. The macro area is fixed.

==================  ===============  ============  =====  ============
macro               size (um)        area (um2)    count  total (um2)
==================  ===============  ============  =====  ============
fakeram_256x64      16.72 x 42.0     702.24        10     7,022.4
fakeram7_256x32     8.36 x 42.0      351.12        2      702.2
fakeregfile_32x46   6.08 x 16.8      102.14        1      102.1
total                                              13     7,826.8
==================  ===============  ============  =====  ============

The cell area is estimated at 8,000 um2 (50,000 cells at an average of
0.16 um2). The core area is then (8,000 + 7,827) / 0.52 = 30,436 um2, its height
is (30,436 / 1.5)\ :sup:`1/2` = 142.4 um and its width 1.5 x 142.4 = 213.7 um.
The floorplan script repeats this with the synthesized cell area, rounds the
height to whole rows (0.27 um) and the width to whole sites (0.054 um), and adds
a margin of 1.08 um on each side for the die.

At the first synthesis (runs/02) the cells take 7,220.6 um2, so the core is
208.82 x 138.51 um (28,923 um2) and the die 210.98 x 140.67 um. The center
shrinks to 208.82 - 16.2 - 2 x 55.44 = 81.7 um, and the column gaps to
(138.51 - 126) / 2 = 6.3 um.

Regions
^^^^^^^

The data flow runs from the tables at the sides to the loop in the center, so
the block is divided into five regions from west to east.

================  ===========  ========================================================
region            width (um)   contents
================  ===========  ========================================================
west strip        16.2         clock and reset entry, ``bpu_reg_port``, ``bpu_control``,
                               scan ports
west macro pair   55.44        BTB ways 0 to 3 and ITTAGE 1 and 2 in two columns of
                               three, facing a 22 um logic channel
center            86.6         micro-BTB and next-address loop in the middle, FTQ
                               between the fetch and back-end pins, return stack,
                               history, update engine, FTQ metadata macro at the south
east macro pair   55.44        TAGE 1 to 4, bimodal base and corrector in two columns
                               of three, facing a 22 um logic channel
================  ===========  ========================================================

Each macro pair is 16.72 + 22 + 16.72 = 55.44 um wide, because the 256x32
macros share the column width of the 256x64 macros. The center takes the rest,
213.7 - 16.2 - 2 x 55.44 = 86.6 um. Three macros stack to 126 um in a column,
which leaves 142.4 - 126 = 16.4 um for the two gaps between them (8.2 um each).

Every macro has its signal pins (139 on a 256x64) on one 42 um edge, on M4.
The west column of each pair is mirrored (``MY``) and the east column is not,
so that the pins of both columns face their channel. The F2 compares sit in the channel, beside the read
data, so only hit vectors and selected fields cross to the center. Macros block
M1 to M4 only, and those wires cross the inner column on M5 to M7. The
placement scripts find each macro by its instance name.

The channel width is set by taps and by routing. The tap placement leaves a row
beside a macro without taps when the row is shorter than 14 um, and each macro
has a 2.16 um halo, so a channel must be at least 14 + 2 x 2.16 = 18.3 um wide. About 250 wires run
along a channel (the engine's write data and addresses for its macros and the
results that leave it). The vertical layers give about 31 tracks per um (M5 at
0.048 um with every fourth track reserved, and M7 at 0.064 um). Holding these
wires to 40% of the tracks, which leaves the rest to pin escapes and the
channel's own cells, takes 250 / (0.4 x 31) = 20 um. A channel is therefore
22 um wide. Its cells (about 600 flops and 2,000 gates, about 500 um2) fill
less than 20% of it, so cell area does not bind. The rest is room for the hold
buffers that the macro inputs need at every corner (about five on each input).

The same tap rule sets the west strip. Its rows end at the halo of the outer
west column, so the strip must be at least 14 + 2.16 = 16.2 um wide. Its cells
(about 400 flops of the register port and counters, about 260 um2) fill about
11% of it.

Pins
^^^^

============  ==================  =====  ======================================
edge          ports               count  spread
============  ==================  =====  ======================================
north         ``fetch_*``         148    over the center, about 0.59 um apart
south         ``be_*``            119    over the center, about 0.73 um apart
west          ``reg_*``, clocks,  102    over the full height
              resets, ``scan_*``
============  ==================  =====  ======================================

Signal pins are on M4 (horizontal) and M5 (vertical), at least two tracks
apart. Fetch pins face the instruction cache and back-end pins the back end, so
each port meets a register near its pin.

Clocking
--------

Both clocks enter on the west edge. The ``clk`` tree starts at its pin, runs its
trunk on M6 and M7 over the macros to the clock gates and the leaf buffers, and
reaches every flop and the clock pins of the 13 macros. Insertion delay must not
exceed 350 ps and skew 80 ps, at every corner and with the macro clock pins
included. The project's own script measures both, because the sign-off command
leaves the macro pins out.

The farthest sinks, in the east channel, are about 190 um from the clock pin. A
minimum-width M6 wire of that length has about 2.3 kOhm and 33 fF, under 40 ps
of wire delay unbuffered. The insertion budget is therefore spent in the buffer
levels (about six, at 30 to 40 ps each at SS), which leaves margin for the
detours that padding and the reserved tracks force near the flops. ``reg_clk``
drives only the west strip and has no insertion target.

Power grid
----------

The power grid has straps on M8 and M9 only, because M1 to M7 carry signals.
The M1 and M2 rails follow the rows, and via stacks join them to vertical M9
pairs (one VDD and one VSS strap, 0.4 um wide and 1.2 um apart). The M9 straps
are the block's supply pins, and the parent grid continues them, so current
enters along their whole length. Horizontal M8 pairs run in the two gaps
between the macro rows and tie the M9 pairs together. Each macro's M4 supply
bars are stacked up to the M9 straps that cross it.

The pitch is derived for the rails, which carry the logic current to the
nearest stack. Take 2 uW/um2 of logic at 0.7 V on one row of 0.27 um, which is
0.77 uA per um of rail, and the M1 and M2 rails in parallel at 28 Ohm/um. A
rail fed every *p* um then drops 0.77 uA x 28 Ohm/um x *p*\ :sup:`2` / 8 at its
middle. Half of the 14 mV limit (2% of 0.7 V) allows *p* up to 51 um. The grid
places a pair in every row segment at most 32.4 um (60 rows) apart, which
leaves 2.8 mV on the rails, so most of the limit stays for the stacks and the
straps.

A macro's whole current passes through the stacks under the straps that cross
its supply bars. With one pair over it, the narrow FTQ metadata register file
dropped 2.50% (runs/07), so every macro gets at least two pairs. The grid then
has 18 pairs, and sign-off's static drop, with the specification's SRAM powers
(1.5 mW for each 256x64, 1.0 mW for each 256x32, 0.6 mW for the 32x46) and the
workload's activity, is 1.23% (8.61 mV, runs/10). This figure rests on the
specification's SRAM power, so it is an estimate at the macros.

The via stacks keep the reserved tracks whole. Every fourth track on M5 and M6
is free for the core's routes over the block, so no stack may put metal on it.
Each M9 strap is placed with its middle within 32 nm of a reserved M5 track,
which puts the two free tracks midway between reserved tracks under the strap.
A stack reaches M4 in arrays of cuts, passes M5 in single cuts on those two free
tracks, runs up them to the free M6 track midway between two reserved M6 tracks,
at most 128 nm from its rail, and continues to M9 in arrays from there. The
rules stage blocks every reserved track from edge to edge and stops if a supply
shape comes within spacing of one (runs/10).

Timing budgets
--------------

The core clock period is 1,176 ps. A register-to-register path at SS keeps, from
the period:

==================================================  =====
item                                                ps
==================================================  =====
period                                              1,176
setup uncertainty                                   -35
skew, worst case against the path                   -80
5% clock derate on 350 ps at launch and at capture  -35
flop setup at SS, about                             -30
flop clock-to-output at SS, about                   -60
left for logic and wire before the data derate      936
left after the 5% data derate (936 / 1.05)          891
==================================================  =====

About 900 ps of logic and wire remain. An ASAP7 LVT NAND2 takes about 30 ps at
SS, so the next-address loop (32 tag compares, hit select, target mux and
redirect mux) must stay under about 25 gate levels, leaving about 150 ps for
wire.

Port budgets count from the mean clock arrival at the registers, so insertion
delay cancels and only the deviation from the mean (up to half the skew, 40 ps)
is charged. Every signal port is driven by a BUFx2 LVT cell and loaded with
5 fF, and the driver's delay is part of the path inside.

=============  ============  ==================================  ======================
port group     outside (ps)  inside, before deductions (ps)      logic and wire (ps)
=============  ============  ==================================  ======================
fetch          470           1,176 - 470 - 35 = 671              about 560
back end       640           1,176 - 640 - 35 = 501              about 390
``rst_n``      640           501                                 about 390
register port  4,500         10,000 - 4,500 - 300 = 5,200        about 4,900
=============  ============  ==================================  ======================

The deductions are setup 30 ps, clock deviation 40 ps, 5% derate on 350 ps of
clock (17.5 ps) and the 5% data derate. For the fetch inputs that is
(671 - 30 - 40 - 17.5) / 1.05 = 556 ps. For an output, the clock-to-output time
of 60 ps replaces the setup and leaves about 530 ps for a fetch output. Each port
therefore meets a register close to its pin. The back-end redirect's path
straight to ``pc`` is only the target's 2:1 mux (about 175 ps). Restoring the
history in that cycle would take about 445 ps, more than the 390 ps available,
so the restore waits for *r* + 1.

Keep the SLVT share under 35% of cells. LVT is unrestricted.

Speed grade 1ghz
----------------

The block has a second speed grade, ``1ghz``, with a 1,000 ps core clock and
the same RTL, outline, pins, macros, power grid, rules and scan chains. Every
other target keeps its value in its own units: the port budgets stay 470 ps,
640 ps and 4.5 ns outside the block, the clock uncertainty 35 ps for setup and
8 ps for hold, the insertion delay cap 350 ps and the skew cap 80 ps. Each
grade's period stands in a file of its own, ``constraints/grade_NAME.sdc``,
which both mode files read, and the register-port crossings are bounded to one
period of the grade. The grade builds with ``GRADE=1ghz`` into
``build/1ghz/`` and signs off with ``signoff/sirente_bpu_1ghz.toml`` and
``design_1ghz.json``, which differ from release 1.0's only in the period and
their build folders.

At 1,000 ps the same deductions as above leave less inside the block:

=============  ============  ==================================  ======================
path           outside (ps)  inside, before deductions (ps)      logic and wire (ps)
=============  ============  ==================================  ======================
register       \-            1,000 - 35 = 965                    about 724
fetch          470           1,000 - 470 - 35 = 495              about 390
back end       640           1,000 - 640 - 35 = 325              about 225
``rst_n``      640           325                                 about 225
register port  4,500         10,000 - 4,500 - 300 = 5,200        about 4,900
=============  ============  ==================================  ======================

The register row makes the deductions of the first table: 760 ps before the
data derate, 724 ps after it. The back end's 225 ps still holds the redirect's
2:1 mux into ``pc`` (about 175 ps), and ``rst_n`` reaches every ``clk`` flop
through its buffer tree alone, so these two port groups bind first at this
grade.

Compact derivative
------------------

The derivative ``sirente_bpu_compact`` carries release 1.2's function into the
next core's smaller slot. It is the RTL with the stale-redirect patches,
synthesized afresh so that the guard is placed with the rest, and laid out at
850 MHz. Only the outline changes: the next core's floorplan gives the block a
slot of the same 1.5:1 shape, sized from 60% starting utilization in place of
52%, and the derivative's limits hold its die between 25,300 and 26,100 um2.
Every other target of the released block holds unchanged. It builds with
``OUTLINE=compact`` into ``build/compact/``, takes its layout settings from
``flow/outline_compact.tcl`` over the released ones, and signs off with
``signoff/sirente_bpu_compact.toml``. The floorplan check holds it to 60%.

Outline
^^^^^^^

The patched netlist has 7,234.5 um2 of cells, and with the 7,826.8 um2 of
macros the core must hold 15,061.3 um2 at 60%, which is 25,102 um2. The same
floorplan script rounds to 477 rows and 3,597 sites, which gives a core of
194.238 x 128.790 um (25,016 um2, 60.2%) and a die of 196.398 x 130.950 um
(25,719 um2, aspect 1.500). The released die is 210.60 x 140.40 um (29,568 um2).

Macro arrangement
^^^^^^^^^^^^^^^^^

The data flow is unchanged, so the arrangement is too: BTB and ITTAGE in the
west pair, TAGE, base and corrector in the east pair, and the FTQ metadata
macro at the south of the center, 5.4 um above the core edge. Three 42 um
macros in a column take 126 um of the 128.79 um, so the top macro is placed
at the core's top edge, the bottom macro at its bottom edge, and the middle
one centered. Once each macro is moved onto the pin tracks, the gaps are
1.39 um and 1.34 um. They lie inside the halos and hold no row, so each column
is a wall of macros across the whole height. Pins face their channel as before.

Halos, taps and channels
^^^^^^^^^^^^^^^^^^^^^^^^

Each column now runs the full height, so every um of halo along one side of a
column costs 128.8 um2 of rows. At the released 2.16 um the eight column sides
would take 2,225 um2, 14% of the free rows. The derivative uses a 1.08 um halo
(20 sites). That still keeps the first via of every pin escape beside the
macro's M4 pins clear of cells, since the escapes leave on M4 above the cells'
M1 and M2.

The released tap rule is kept: the west strip must be at least 14 um plus the
halo, 15.08 um, and it is 15.12 um (280 sites). Every row also gets a tap cell
at each end, so the 7.3 um rows beside the two 256x32 macros are tapped too.

The channel's routing derivation does not depend on the height. About 250
wires run along a channel, at 40% of 31 tracks per um, which takes 20 um. The
released block gave each channel 2 um more. The derivative takes the 20 um
minimum, which leaves 17.84 um of rows in each, because the center needs those
rows more. The center then takes 194.24 - 15.12 - 2 x 53.44 = 72.24 um,
against 81.36 um in the released block.

Density by region
^^^^^^^^^^^^^^^^^

Release 1.2's routed cells, padding included, set the load of each region. The
derivative's rows are those that its floorplan leaves. The table gives the
density that each region would reach if it kept release 1.2's cells.

=================  =================  ================  ===============  =========
region             release 1.2 cells  release 1.2 rows  compact rows     compact
                   with padding       and density       (um2)            density
                   (um2)              (um2)
=================  =================  ================  ===============  =========
west strip         860                1,904 (45.2%)     1,786            48.2%
west channel       1,471              2,396 (61.4%)     2,276            64.6%
west columns       12                 18                0                \-
center             6,201              10,313 (60.1%)    8,826            70.3%
east columns       196                563 (34.8%)       610              32.1%
east channel       1,298              2,384 (54.5%)     2,264            57.3%
all                10,037             17,579 (57.1%)    15,763           63.7%
=================  =================  ================  ===============  =========

The core as a whole must run near 64%, so the global placement target is 0.70
in place of 0.62, since a target under the average can't be met. The target
does not empty the center. The wider center does that, and the placer moves
only the overflow of single bins across the column walls. The center's rows
and the west channel's are the densest, and the layout runs judge them at
placement and global route (runs/23).

Pins
^^^^

The pins keep their sides and their order along each edge. The 148 fetch
ports are spread over the center on the north edge (72.24 um, 0.49 um apart,
about ten M5 tracks), the 119 back-end ports over the center on the south
edge (0.61 um apart) and the 102 west ports over the full height (1.26 um
apart).

Power grid
^^^^^^^^^^

The M9 pairs follow the released rule (a pair at most 32.4 um apart in every
row segment and at least two over every macro), and the power-grid stage
places them by that rule. An M8 pair is 0.91 um wide and keeps 0.54 um from
the macros, so that the macros' own via stacks pass, and the 1.34 um gaps
can't hold one. Each gap holds a single 0.1 um M8 strap instead, on a rail of
its own net (ground in the lower gap, power in the upper), and the two rows
under each strap are dropped outside the columns. One strap of each net ties
every M9 pair of that net together.

The same power flows through a smaller core. The rails carry the current of
the cells along them, so the drop on a rail scales with the density of its
region. In the center that is 70.3 / 60.1 = 1.17 times the released load,
which takes the rails' 2.8 mV to about 3.3 mV. The macros' stacks are
unchanged. The static drop is expected near the released 1.2%, and sign-off
measures it.

Clocking
^^^^^^^^

The clock enters at the middle of the west edge, and the trunk runs on M6 and
M7 as before. The farthest sinks, at the east channel's far corner, lie about
176 um east and 64 um north of the pin, 241 um along M6 and M7 (259 um in the
released block). A minimum-width M6 wire of that length has about 2.9 kOhm and
42 fF, about 61 ps unbuffered. With six buffer levels of 30 to 40 ps each at SS
the insertion delay comes to about 300 ps, under the 350 ps limit. Skew is held
to 80 ps with the macro clock pins, and the own clock-tree check measures both.

Spare cells
-----------

Release 2.1 (``sirente_bpu_compact_spares``) is the compact derivative with
spare cells in its base layers, so that a fix after tape-out changes metal and
vias only. It builds with ``OUTLINE=compact_spares`` into
``build/compact_spares/`` and signs off with
``signoff/sirente_bpu_compact_spares.toml`` at the compact derivative's limits.
The rehearsal base (``OUTLINE=compact_rehearsal``) carries release 1.0's
function, the RTL without the stale-redirect patches, with the same spares and
settings, and takes the ``stale_redirect`` fix as a metal-only ECO. The spares
serve no function in the base. They are the block's only cells that don't, and
every name that starts with ``spare_`` is one.

This section gives the plan as revised after the rehearsal. The first plan had
38 clusters of 25 logic gates on a 24 um grid, and its three rehearsal attempts
missed 850 MHz by 73 ps or more, with the fix's worst path crossing between
clusters 21 to 24 um apart four to six times (runs/26). The revised plan keeps
about the same number of logic spares and spreads them in 100 smaller clusters.

Mix and count
^^^^^^^^^^^^^

Two changes are on record. The stale-redirect guard is 43 gates with no
register at 850 MHz, and release 1.3 needed 72 buffers on top of it at 1 GHz.
The guard's gates by function are 7 inverters, 10 NOR2, 8 NAND2, 6 AO21,
2 AO31, 5 AO22, 2 majority gates, one XOR2, one XNOR2 and one OR2. A
metal-only ECO can use only the types that the spares have, so the guard's
cone was synthesized again onto the spare logic types alone, with no budget and
at two budgets:

==========  =============  ============  ============
spare type  no budget      150 ps        100 ps
==========  =============  ============  ============
INVx2       12             20            17
NAND2x1     5              2             5
NOR2x1      1              5             2
AOI21x1     2              8             3
OAI21x1     5              3             4
AOI22x1     6              9             9
MAJx2       4              2             3
XOR2x2      \-             \-            1
XNOR2x2     1              1             \-
all         36             50            44
==========  =============  ============  ============

Synthesis maps an XOR2 onto an XNOR2 and an inverter when it has no XOR2, and
richer types (AO21, AO22, OA21, NAND3 and stronger drives) took no more than
8 ps off its estimate of the cone. Each logic cluster holds the following
cells. The logic gates are SLVT for speed, since a spare can't be swapped for
another threshold later. The hold cell and the ties are LVT.

=========  ======  =====  ==========================================
cell       flavor  count  use
=========  ======  =====  ==========================================
INVx2      SLVT    3      inversion, a logic 1 from a tie, repair
BUFx2      SLVT    2      load isolation and repair
NAND2x1    SLVT    2      logic
NOR2x1     SLVT    1      logic
AOI21x1    SLVT    1      logic
OAI21x1    SLVT    1      logic
AOI22x1    SLVT    2      logic and multiplexing
XNOR2x2    SLVT    1      comparison
MAJx2      SLVT    1      comparison and carry
HB1xp67    LVT     1      hold delay
TIELOx1    LVT     2      ties
=========  ======  =====  ==========================================

There are 100 logic clusters of 17 cells, and 36 spare registers (SDFHx1,
LVT), each with a TIELOx1 of its own: 1,772 cells, 1,400 of them SLVT. Eight
clusters cover the guard's largest mapping (8 AOI21), and a box 30 um around
the guard's pins holds about 34 clusters. The 200 buffers let a fix take side
loads off a failing path near the path's own drivers, as releases 1.2 and 1.3
did with new cells. Release 2.0 has 205 SLVT cells of 43,892 (0.47%), and
release 2.1 has 3.6%, far under the 35% limit.

Area and density
^^^^^^^^^^^^^^^^

A logic cluster takes 5.72 um of row (1.55 um2), and a register with its tie
1.51 um (0.41 um2). Every spare is placed with one free site on each side of
its own, not shared with its neighbour. The spares add 169 um2 of cells, 1.9%
of release 2.0's cell area. The table gives each region's density, cells and
padding over free rows, on release 2.0's routed layout (run 24) and on release
2.1's (run 25).

===================  ==============  ================  ================
region               logic clusters  release 2.0       release 2.1
===================  ==============  ================  ================
west strip           12              54.0%             56.7%
west channel         12              69.6%             69.8%
center               60              66.6%             67.6%
east inner column    0               73.1%             73.6%
east channel         12              58.0%             59.5%
east outer column    4               3.0%              5.1%
all rows             100             63.2%             64.4%
===================  ==============  ================  ================

Spread
^^^^^^

The logic clusters sit on a grid of twelve rows, at the middle of twelve equal
bands of the core's height, 10.7 um apart. Across the core the grid has one
column in the middle of each region of rows between macro columns (the west
strip, the west channel and the east channel), and the 72.24 um center takes
five, 14.4 um apart. The rows in the east inner column run on from the
center's, so the center's clusters serve them. The 7.2 um rows beside the
corrector's macro in the east outer column lie 20 um or more from the east
channel, so they get a cluster at each of the four grid rows that they reach.
The 36 registers sit on a coarser grid of six bands, one column to each region
and three in the center, three to each scan chain. Each cluster is anchored at
the free row nearest its grid point, since some grid points lie on a macro,
filled from the nearest free sites within 2.2 um of the anchor's row before
global placement with a firm status, which placement, repair and the clock
tree leave in place.

On release 2.1's layout the farthest register from the nearest logic cluster
is 18.1 um away (Manhattan), and 99% of the registers lie within 13.5 um. At
SS, 18.1 um of M3 adds 12.5 ps to a NAND2x1 that drives it and 8.7 ps to an
INVx2.

Ties
^^^^

Every input of a logic spare and of the hold cell goes to one of its cluster's
two TIELOx1 cells, 15 or 16 inputs each, and no spare output is connected.
Tied low, each gate's output is constant, so the logic spares draw only
leakage, about 10 nW each at TT. The ties, their nets, the logic spares and
the hold cell are marked don't-touch, so that repair never buffers, sizes or
removes them. The registers can't be, since the tree builder stops on a
don't-touch sink, so the flow checks after the clock tree and after routed
repair that every spare keeps its cell and place.

Spare registers
^^^^^^^^^^^^^^^

Each spare register is clocked by ``clk`` straight from the tree, with its D
input on its own tie and its scan enable on ``scan_en``. It captures a constant
on every cycle and is a sink of the clock tree in the base, so a fix that uses
it changes no clock net. A fix that needs an enable builds it from spare logic
in front of D. The register has no reset, so a fix that needs one builds it
from spares and ``rst_n`` as well. It sits on a scan chain, and in the base
only its shift path is tested. The 36 spare registers make the 12 chains 1,309
flops long (15,708 in all). Their clock pins cost about 0.1 mW at 850 MHz.

The first plan put each spare register behind a clock gate of its own. A gate
whose enable is held low leaves its register unclocked in ``func``, which the
sign-off's timing checks fail, and one whose enable is held high passes no
edge in a plain OpenSTA session, so the own clock-tree check read the spare
registers and a lockup latch behind one as unclocked.

The spare registers hold no design state while their D inputs sit on ties, so
the own clock-gating check counts them apart and holds its 94% bound on the
design's flops, 14,741 of 15,672 (94.06%) as in release 2.0. It reports the
share with the spares counted in as well, 14,741 of 15,708 (93.84%). The bound
does not move. A spare register whose D input a fix moves off its tie holds
design state from then on, and the check counts it with the design's flops,
where it needs a listed reason if it has no gate.

Every spare register hangs on a leaf buffer like the 931 ungated design flops,
and the tree builder balances it with them. The own clock-tree check measures
skew with the spare registers among the sinks.

Hold
^^^^

On release 2.0's layout the router read the worst hold at FF 4 ps better than
sign-off (+9.1 against +5.13 ps). The compact variants with spares repair hold
after routing to 9 ps on the router's extraction, which keeps that 4 ps and 5
ps for a fix's reroutes, and their routed layouts measure the gap again
(runs/25).

Metal-only ECO
^^^^^^^^^^^^^^

``make eco-metal OUTLINE=NAME ECO=FIX`` applies ``eco/FIX/`` to the routed base.
The patch's cone, written as a module of its own between named registers, is
synthesized onto the spare logic types alone, against the arrival and required
times that the base gives the cone's registers, with a margin taken off for the
spares' wires. Each gate of the mapped cone first takes the free spare of its
type nearest the place that its connections ask for, from the inputs forward.
Gates then move or swap among the spares of their type while that shortens the
cone's wires weighted by slack, and the gates of the worst path try the nearest
spares of their type on the timer. The spares' tied inputs are freed and
connected, the loads at the cut move to the cone, and only the changed nets
and those that the router must move are routed again. Setup repair takes the
loads with slack to spare off the loaded stages of the failing paths, behind
a free spare buffer near the stage's driver, within a reach and for loads
with a slack that the ECO sets (8 um and 20 ps for ``stale_redirect``), and a
round that loses slack is undone. No cell is added, removed, moved or resized, fill included,
and the stage fails if the cells differ from the base's. It fails unless setup
is at least 0 and hold at least 5 ps on every path, which with the router's 4
ps of optimism leaves hold positive at sign-off, and a miss passes only if the
ECO lists it as open. It stops with an error that names the type when the cone
needs more spares of a type than are free within its reach, the box of the
cone's fixed pins grown by 30 um.

Compact derivative at 1 GHz
---------------------------

Release 2.2 (``sirente_bpu_compact_1ghz``) is release 2.1, release 1.2's
function on the compact outline with the same 1,772 spare cells, built at the
``1ghz`` grade. The RTL stays locked, so the grade is reached by implementation
alone, as release 1.1 was. It builds with ``OUTLINE=compact_1ghz`` into
``build/compact_1ghz/``, takes ``flow/outline_compact_1ghz.tcl`` over release
2.1's settings, reads its period from ``constraints/grade_1ghz.sdc`` and signs
off with ``signoff/sirente_bpu_compact_1ghz.toml`` at the compact
derivative's limits, with the goal ``period_ns`` at most 1.0. Its reference is
the patched RTL synthesized afresh at 1,000 ps, as release 2.0's was at
1,176 ps. The port budgets stay absolute, as in "Speed grade 1ghz": 470 ps for
fetch, 640 ps for the back end and 4.5 ns for the register port outside the
block, which leaves 225 ps of logic and wire inside for the back end and
``rst_n``. Releases 1.0 to 2.1 keep their settings, and every new setting below
is off for them.

What 1 GHz needed on the 52% outline
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Release 1.1 (runs/16 and runs/17) closed with no setting of its own, and
release 1.3 (runs/21 and runs/22) added the stale-redirect guard to it as a
functional ECO:

===========================  ==============================  ==============================
figure                       release 1.1                     release 1.3
===========================  ==============================  ==============================
setup at SS, sign-off        +44.8 ps, ``rst_n`` to          +17.2 ps, ``commit_pointer``
                             ``u_history.fold[109]``         through the guard to a macro's
                                                             ``addr_in``
worst groups, routed         reset 29.9 ps, clock gate       the guard's 88 paths into the
(router, SS)                 enables 32.4, back-end          return stack, the history and
                             redirect 34.1, FTQ and update   the table addresses, 96% cell
                             39.8 ps; ``pc`` loop 133.8,     delay
                             SRAM reads 83.1 ps
SLVT share                   8.68% (3,871 of 44,572)         8.98% (4,013 of 44,687)
buffers                      1,020 repair buffers SLVT;      72 buffers and 27 swaps for
                             the ``rst_n`` tree split into   the guard
                             six SLVT stages
hold cells                   1,309 (1,279 at 850 MHz)        as 1.1, plus the ECO's
clock tree at SS             302.9 ps insertion, 66.4 ps     as 1.1
                             skew
hold at FF, sign-off         +6.69 ps                        +6.86 ps
===========================  ==============================  ==============================

The grade binds at the ports: the back end, ``rst_n`` and the clock-gate
enables that ``rst_n`` reaches have 225 ps inside, against 724 ps for a
path between registers. The 1 GHz repair of release 1.1 added 460 cells and
14.9 um2 of cell area to release 1.0's layout. By region, on the routed DEFs
of releases 1.0 and 1.1 rebuilt on this commit (``scripts/report_regions.py``,
cells and padding), it moved cells rather than adding them:

===================  ===========  ===========  ===========
region               release 1.0  release 1.1  change
===================  ===========  ===========  ===========
west strip           860.2 um2    885.4 um2    +25.2 um2
west channel         1,470.7      1,476.1      +5.4
center               6,196.1      6,232.4      +36.3
east inner column    185.8        175.1        -10.7
east channel         1,297.8      1,251.1      -46.7
all rows             10,032.2     10,041.6     +9.4
===================  ===========  ===========  ===========

The west strip holds the register port and the ``rst_n`` and scan-enable
trees, the center the predict pipe, the FTQ and the back-end paths. The east
channel lost hold cells at the SRAM inputs (410 against 461), since release
1.1's tree clocked those macros otherwise.

What the compact outline makes harder
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

- **Density.** Release 2.1's center runs at 67.6% and its west channel at
  69.8% (run 25), against 60.4% and 61.6% for release 1.1. A repair buffer or
  a larger gate must find a site near its path, and the legalizer moves it
  farther where rows are full, so the same repair buys less on the compact
  outline. The repair may also fail to fit the east inner column, whose
  305.5 um2 of rows run at 73.6%.
- **Channels.** The 20 um channels of the compact outline (22 um released)
  carry the SRAM address and read data and the BTB and TAGE hold cells. The
  SRAM reads kept 83.1 ps at 1 GHz on the 52% outline, and release 2.1's east
  channel is the tightest spot at global route (118 to 119% of what detailed
  routing fills, at (155, 23) um, run 25). A detour there costs the reads, and
  more hold cells at the macro inputs cost the channel.
- **Wire length.** The compact die is 196.4 x 130.95 um against 210.6 x
  140.4 um, so each path between regions is about 7% shorter, and release
  2.1 routes 497,429 um of wire against release 1.1's 538,579 um. This helps
  the SRAM reads and the ``rst_n`` tree, but the spares lie in the rows, so a
  path between two clusters of spares (14.4 um apart) can't shorten.
- **Walls.** Each macro column is a wall 18.88 um wide (16.72 um and two
  halos) over the whole core height, with no rows. A path from the center to
  a west or east macro's address pins, or an ``rst_n`` stage, must cross it
  on M5 to M7 with no buffer on the way.

Release 2.1's routed layout, timed at 1,000 ps on its own extraction with
no change (``make report-paths OUTLINE=compact_spares REPORT_STAGE=10_route
CLOCK_GRADE=1ghz``, and the guard's registers alone), shows which classes bind
on this geometry before any 1 GHz repair:

=========================================  ==========  ===================================
class                                      worst (ps)  path
=========================================  ==========  ===================================
32-bit event counters                      -57.8       ``u_control.g_counter[6]`` carry
reset, clock-gate enables                  -42.6       ``rst_n`` to a counter gate's enable
FTQ, update engine                         -31.8       ``rst_n`` to ``u_ftq.commit_pending``
back-end redirect                          -21.0       ``be_redirect_target[5]`` into ``pc``
the guard, from ``restore_q``              -19.0       to an update entry gate's enable
the guard, from ``enqueue_pointer``        -10.6       to the same enable
SRAM reads                                 -8.1        corrector macro to ``u_tage.f3_result``
``pc`` loop                                +27.9
=========================================  ==========  ===================================

Setup WNS is -57.8 ps and TNS -4,705 ps on 398 endpoints, with release 2.1's
850 MHz synthesis and repair. Release 1.1 started from +33.3 ps at placement
with its own 1 GHz synthesis, so the 1 GHz synthesis and repair must win
about 60 ps on the counters and 45 ps on the ports. The guard's paths are a
class of their own: each attempt reports their worst slack beside the other
classes at placement and global route, and the guard's registers are not
placed by hand before the first attempt shows a need.

The 1 GHz repair and density
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The repair goes where the ports bind, as in release 1.1: the ``rst_n`` tree
and the clock-gate enables over the whole core, led from the west strip, the
back-end redirect into ``pc`` in the south of the center, and the FTQ and
update paths in the center. Adding release 1.1's change per region to release
2.1's routed regions gives the densities below, and the runs measure them at
placement, global route and routing (runs/28 on):

===================  ===========  ===================
region               release 2.1  with the 1 GHz repair
===================  ===========  ===================
west strip           56.7%        58.1%
west channel         69.8%        70.0%
center               67.6%        68.0%
east inner column    73.6%        about 70 to 77%
east channel         59.5%        57.5%
all rows             64.4%        64.5%
===================  ===========  ===================

The east inner column has so few rows (305.5 um2) that 10 um2 moves it 3.3
points. Release 1.1's loss of 10.7 um2 there came with release 1.1's own
clock tree and can't be counted on, so release 2.2 starts that column lower
instead: a partial placement blockage holds it to 68%, the center's density,
during global placement, and is taken out before repair. That leaves about
37 um2 for the repair under 80%. The west channel may rise further than
the table shows, because the clock tree fix below brings the BTB macros about
32 ps later than release 2.1's tree did, and their inputs need more hold delay,
as in release 2.0 (69.6% there, with 18.6 um2 fewer spares), so up to about
71%. The global placement target stays 0.70, since the average of the rows is
64.5% and the target must lie above it. Region densities are reported after
placement, the clock tree, global route and the routed repair, in um2 and
percent, and a region above 80% at any of them stops the attempt before
routing. So does any overflow at global route, by the router's overflow count,
which was 0 for release 2.1. The 118 to 119% at (155, 23) um in run 25 is
another measure, the route demand map's share of what detailed routing
fills, and is reported beside it.

Spares: the plan of release 2.1, unchanged
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The spares keep release 2.1's mix, count, grid, ties, registers and
placement (section "Spare cells"), and the spare map keeps its form, for
these reasons:

- Release 2.2 is a new base, synthesized and placed afresh, and it carries
  spares so that the fast grade gets the metal-only fix path that release 2.1
  gave the 850 MHz grade. Keeping release 2.1's plan keeps one spare map form
  and one metal-only procedure for both grades of the next core.
- They cost about 1.05 points of the center (60 clusters, 93 um2) and 0.8
  points of the west channel (12 clusters, 18.6 um2), the two regions where
  the 1 GHz repair must fit. The first attempt judges those regions at
  placement with the spares in.
- The 1,400 SLVT logic spares are 3.0% of about 46,500 placed cells. The
  design's own SLVT share is taken from release 1.3, which carries the guard:
  8.98% of about 44,700 design cells is about 4,000, so the share comes to
  about 11.6% (about 5,400 of 46,500), a third of the 35% limit. The own
  threshold-voltage check counts every placed cell, spares included, on the
  routed layout.
- Their place is fixed before global placement with a firm status, so the
  1 GHz repair builds around them as release 2.1's repair did.
- A fix at 1 GHz has less time than the rehearsal's fix had. The rehearsal
  was run at 850 MHz only and missed it by 9.9 ps (signoff/pending), so this
  plan claims no metal-only fix for release 2.2 at 1 GHz. The shortage case
  of the metal-only stage is run on release 2.2's routed database, so that
  the stage is shown to run on it.

Clock tree
^^^^^^^^^^

Release 2.1's skew at SS is 78.2 ps, against 49.3 ps in release 2.0. Its
cause was found on release 2.1's database, rebuilt byte for byte, by replaying
the clock tree stage up to the step that moves a macro's clock buffer up a
level of the tree:

- On release 2.0's tree each macro buffer that moved hung on a leaf buffer of
  its own (a BUFx4 that drove it alone, 6 to 10 um of net). The step took that
  leaf buffer out, and the macro came 25 to 35 ps earlier.
- On release 2.1's tree the four BTB macro buffers share one leaf,
  ``clknet_leaf_10_clk``, with the seven return-stack entry gates and a
  subtree buffer: 12 loads over 88.7 um, driven by a BUFx12f at 180.8 ps. The
  tree builder balances a macro buffer as a gate, and at 187 to 190 ps these
  buffers needed the same arrival as the gates, so it put them in the gates'
  cluster. The level above is a net of the tree's upper half
  (``clknet_2_0__f_clk``, 134.7 ps at its driver). Moving a buffer there
  skips a BUFx12f and an 88.7 um net, and the BUFx4 then drives the macro pin
  with a sharper input slew: the way-3 macro came from 261.5 to 211.2 ps at
  the estimate, 45 ps past the lead's aim (245.6 ps, the register mean of
  275.6 ps less the 30 ps lead). The skew at sign-off is the latest register
  (285.5 ps) less that macro (207.4 ps).

So the cause is that the step moves by whatever one level of the tree
happens to be, and on release 2.1's tree one level was a large part of the
upper tree. The step's aim is sound (a macro clock 15 to 30 ps before the
registers saves hold cells at the macro inputs), and the lead stays 30 ps.
The fix is in the step. For release 2.2 it aims each macro at the register
mean less the lead, within a window from the mean less 1.5 leads to the mean
less half a lead (45 to 15 ps before the mean). A macro inside the window
stays as it is. For any other, the step times its own buffer at each clock
buffer size (BUFx4, BUFx8, BUFx12f, BUFx16f), in place and a level up, and
keeps the trial inside the window nearest the aim. If no trial lands in the
window, the buffer stays in place at the size nearest the window, and never
moves up. The step then reports every macro, how far the other sinks of a
resized buffer's leaf moved, and the latest register less the earliest
macro, and it stops the stage if that skew exceeds 70 ps, which leaves 10 ps
of the limit for routing (release 2.1's way-3 macro came 3.8 ps earlier at
sign-off than at the estimate).

Replayed at the estimate on the trees of releases 2.1 and 2.0 (both rebuilt
byte for byte), the step gives:

====================================  ==================  ==================
figure                                release 2.1's tree  release 2.0's tree
====================================  ==================  ==================
register mean, window                 275.6, 230.6 to     285.1, 240.1 to
                                      260.6 ps            270.1 ps
macros changed                        6 to BUFx8          2 to BUFx8, 2 up a
                                                          level, 1 to BUFx16f
earliest macro                        243.0 ps            252.9 ps
other sinks of a changed leaf moved   up to 0.3 ps        up to 10.0 ps
latest register less earliest macro   49.3 ps             48.7 ps
====================================  ==================  ==================

The 10 ps on release 2.0's tree is a leaf of seven loads that the way-1
macro left, whose other sinks came earlier. The registers' own spread at
1 GHz is not known before the tree is built (release 1.1's skew was 66.4 ps
with the SRAMs, release 2.1's registers spread 41.5 ps), so the 70 ps stop
and the own clock-tree check judge it. The step is the setting
``macro_clock_sizes``, empty for releases 1.0 to 2.1, whose trees stay as
released. It chooses at SS, and the stage's clock latency report at FF shows
the macros there too.

At 1 GHz the tree is built for the same sinks at the same places, and
release 1.1's insertion at SS was 302.9 ps against release 1.0's 307.6, so
release 2.2 is expected near release 2.1's 285.5 ps, 64.5 ps under 350 ps.

Port buffers
^^^^^^^^^^^^

The clock tree stage gives every input port a buffer at its pin. At 1 GHz the
setup repair of release 1.1 took out 15 of the ``be_redirect_target`` port
buffers and drove the ports' loads from a new buffer near the logic, so the
pins load up to 9.5 fF, against 1.315 fF at most in release 1.0. Release 2.1
shows the same at 850 MHz on two pins: ``be_redirect_target[37]`` drives a
repair buffer 34.8 um from its pin (4.24 fF), ``[38]`` one 18.2 um away, and
``reg_write`` a hold cell 14.6 um away (2.72 fF).

Release 2.2 places each input port's buffer before the logic instead, clock
and scan inputs apart. Before global placement, every input port with a load
gets a ``port_buffer_cell`` (BUFx2, SLVT) at the nearest free site to its pin
within ``port_buffer_reach`` (3 um) of it, fixed there, which takes all of the
port's loads. The port's net and its buffer are marked don't-touch, so that
every repair, the routed one included, works behind the buffer and never pulls
a load back onto the pin's net or takes the buffer out. A buffer added late
can't do this: on the first trial the clock tree stage's buffers, legalized
among the placed logic, landed 10 to 27 um from their pins along the crowded
south and north edges of the center. The scan enable's tree, which stitching
builds after global placement, gets a root buffer at its pin in the same way,
legalized there. Every later stage reports any port that drives more than its
own buffer or one beyond the reach. At SS the buffer's input is 0.4 to 0.6 fF
and 3 um of M4 or M5 about 0.5 fF, so a pin stays near 1.1 fF.

The bound is release 1.0's largest ``be_redirect_target`` pin, 1.3146 fF at
SS, for every data input of release 2.2 (``make check-pin-loads``, which reads
the bound from release 1.0's SS Liberty view). Release 1.0's own inputs range
from 0.41 to 3.49 fF, by the cell that its repair left at each pin, so a
pin-by-pin bound would judge that choice rather than the wire. The single
bound is below release 1.0's largest data inputs (3.49 fF on
``be_commit_branch_mask``, 2.42 fF on ``fetch_pd_ftq_index``), so no pin of
release 2.2 loads more than any of release 1.0's, and the check also reports
how many pins load more than their own release 1.0 figure. Its bad case puts
one redirect pin 0.05 fF over the bound. The kept buffers cost the 1 GHz
repair the option of taking a port buffer out, as release 1.1 did 15 times on
``be_redirect_target``, so the back-end and ``rst_n`` classes are judged at
global route before routing.

Hold
^^^^

The readings of finding S1 compare the worst endpoint of each reading, which
need not be the same endpoint. Release 2.1's routed layout was therefore timed
at FF endpoint by endpoint, on the router's extraction and on sign-off's
parasitics of the same layout (``make compare-hold OUTLINE=compact_spares``,
with the parasitics of a ``slack`` run): of 11,594 endpoints under 20 ps in
either reading, the router reads one up to 7.63 ps better than sign-off
(``commit_branch_mask[8]``, +23.64 against +16.01 ps), while the worst
endpoints differ by 0.2 ps. Release 2.2 therefore repairs hold after routing
to 13 ps on the router, 5 ps for sign-off and a fix's reroutes plus the largest
gap found, rounded up. Its routed layout is compared the same way, and the
record gives its largest gap. The 1 GHz repair adds hold cells at the ports
whose setup it shortens, and each new port buffer adds delay, which helps
hold.

Attempts
^^^^^^^^

Each attempt is judged at placement and at global route on its worst paths
by class, its densities by region and its overflow, and routed only with no
overflow and setup within about 20 ps of met at global route. The runs are
recorded from runs/28 on, with a table against releases 2.1 and 1.3. If
three attempts, each derived from the previous one's paths, leave 1 GHz
unmet, the miss goes into signoff/pending with its best figure and its
limit, and hand-off goes on from the best routed database.

Power and static drop
^^^^^^^^^^^^^^^^^^^^^

Sign-off's SRAM power is each model's clocked energy at the workload's
1 GHz plus the specification's fixed figure, which is for 850 MHz. The
integration notes give the 1 GHz estimate on one basis, as they do for
release 1.1: sign-off's figures with only the fixed figures scaled by
1,000/850 (3.1 mW more), since the clocked energy is already at 1 GHz, and
the static drop bounded from sign-off's by the largest factor that this
raises any SRAM's current. Both are marked as estimates.

CI
^^

CI ran in 822 s on fa226da, with three early sign-offs side by side: release
1.0, the 1ghz grade and release 2.1. Release 2.2 shares release 2.1's
outline, floorplan, spares and scripts and differs in its grade and its new
settings, which act from global placement on. CI's compact slot runs release
2.2 through scan stitching, with its floorplan check, the check's bad cases
and its early sign-off, in place of release 2.1. Its synthesis at 1,000 ps
took 23 s, the same as at 1,176 ps, so the time should stay near 822 s, and
the record gives CI's time. Release 2.1 is then covered by its release
run and by the byte-for-byte rebuild, not by CI. CI also checks that every
released configuration resolves the new settings (``macro_clock_sizes``,
``port_buffer_reach``, ``placement_density_caps``) to off and release 2.2 to
on, and it fails if it runs over 1,200 s.

Release 2.3: the RTL repairs on release 2.2's outline
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Release 2.3 lays out the repaired RTL (see "RTL freeze") with release 2.2's
settings and keeps release 2.2's core of 477 rows of 3,597 sites, so its
abstract, pins and spare plan are release 2.2's. The repairs add about
500 um2 of synthesized cells, which raises the starting utilization from
60.2% to 62.3%. Sized from its cells at 60% instead, the die would grow to
199.3 x 132.8 um, past the compact outline's 26,100 um2. The floorplan check
holds the core to those rows and sites. ``rst_n``'s own buffer at its pin is a
BUFx8 instead of a BUFx2, because its tree reaches about 900 flops and its
paths into the early, ungated history registers were the worst at 1 GHz
(-16.2 ps at sign-off with a BUFx2). The BUFx8 loads the pin with 0.85 fF,
inside release 1.0's 1.3146 fF. CI's compact slot runs release 2.3 in place
of release 2.2.

Release 2.4: the ITTAGE index on release 2.3's outline
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Release 2.4 lays out the RTL with its sixth repair (see "RTL freeze") with
release 2.3's settings, core and spares, so its abstract, pins and spare plan
are release 2.3's. The repair adds XOR gates on the ITTAGE row indices and no
flop. CI's compact slot runs release 2.4 in place of release 2.3.

Release 2.5: the ITTAGE rows on release 2.4's outline
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Release 2.5 lays out the RTL with the sixth repair in its present form (see
"Global history" and "RTL freeze") with release 2.4's settings, core and
spares, so its abstract, pins and spare plan are release 2.4's. The repair
changes which fold bits enter the ITTAGE row indices and adds XOR gates on
table 2's tag, and no flop. CI's compact slot runs release 2.5 in place of
release 2.4.

Manufacturability rules
-----------------------

The rules are applied by script from the installed kit at build time, and they
only add restrictions. A script on the routed database reports zero violations
of each.

- Clock nets, from the root down to the last buffer level above the leaf
  drivers, route only on M6 and M7.
- Every cell with five or more signal pins, scan flops among them, gets one
  placement site of padding on each side.
- Every fourth track on M5 and M6 is blocked, to leave it to the core's routes
  over the block.

Timing across levels
--------------------

The block is one flat level with no hardened partition, so the check of flat
timing across a hierarchy does not apply to it.

RTL freeze
----------

The RTL was frozen at commit 39485ae. From then on an RTL change needs a reason
from a report, a review finding or a failing test, and its commit message names
it. One change has followed, in commit 7f26227, for review findings R12 and R13
(the redirect keep bit and the slot rule) and for a predecode correction in
slot 15, which had been taken as naming no transfer.

Release 2.5 carries six RTL repairs, as patches on the frozen RTL and the
``stale_redirect`` patches (``eco/rtl_repairs``): the register port's wait for
``reg_rst_n``, the ITTAGE slot, the BTB clearing, the micro-BTB's single entry
per start address, the return stack's queue, and the ITTAGE rows and table 2's
tag as "Global history" gives them. Release 2.4 has the sixth in an earlier
form, whose rows take the low 8 bits of the tag fold and so lose the 8 newest
history bits, and release 2.3 has the first five. Releases 1.0 to 2.2 keep the
frozen RTL, with the ``stale_redirect`` patches from release 1.2 on, and
"Sirente-BPU integration notes", section "Known limitations", gives what each
lacks.

Size
----

The first synthesis at ``FTQ_DEPTH`` 32 (runs/02) gave these figures.

============================  ==============================================
item                          value
============================  ==============================================
cells, synthesized            38,440 (4,317 buffers and inverters)
cells, after placement        41,220
cell area                     7,220.6 um2 synthesized, 8,724.6 um2 placed
macro area                    7,826.8 um2
flops                         15,671, on 12 chains of 1,305 or 1,306
clock gates                   124
``FTQ_DEPTH``                 32
============================  ==============================================

At the signed-off layout (runs/14) synthesis gives 38,204 cells, and the
routed block holds 44,112 with 9,049.3 um2 of cell area. The clock tree, the
buffers of placement and the 1,279 hold cells make most of the difference. Most
hold cells serve the SRAM inputs, which need about 50 ps of hold, and
flop-to-flop connections with no logic between them. Until the scan chains were
ordered by clock gate, about 15,000 hold cells sat on scan connections between
gated subtrees (runs/13).

The FTQ entries hold most of the flops, because each keeps its start and next
addresses, the 124-bit folded history and the return-stack checkpoint. Every
accepted depth from 24 to 32 leaves the block under the planned 50,000 cells,
and 32 comes nearest, so the depth is 32. The clock tree, hold repair and fill
add cells after placement. The outline was derived again from the synthesized
cell area (see Floorplan).

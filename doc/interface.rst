Sirente-BPU interface
=====================

Sirente-BPU predicts one fetch block per cycle of ``clk`` and offers it to
instruction fetch from a fetch target queue (FTQ). This document gives what you
see at the ports and registers, in enough detail to verify the block from them.
Every output is driven from a register, and every input is sampled on the
rising edge of its clock. While a valid input is 0, the other fields of its port are
ignored.

Addresses and fetch blocks
--------------------------

Virtual addresses are 39 bits wide. Instructions are 2 or 4 bytes long and
start on a 2-byte boundary, so bit 0 of every address on the ports is 0. A
*window* is an aligned 32-byte range, and a *slot* is a 2-byte position in it
(address bits 4 to 1).

A control transfer is named by the slot of its last halfword, on every port and
in every table. A 4-byte transfer that starts in slot 15 of one window therefore
belongs to the next window, at slot 0. For example, a 4-byte jump at 0x101E is
named by slot 0 of window 0x1020. The block of window 0x1000 ends at 0x101F and
falls through to 0x1020, and the block of window 0x1020 ends taken at slot 0.
Fetch joins the two halves as it does for any other instruction that crosses a
window.

A fetch block starts at its start address and ends with the first control
transfer at or after its start address that is predicted taken, or at the end
of the window. Its next address is the predicted target in the first case, and
the start of the following window, modulo 2\ :sup:`39`, in the second.

Control-transfer kinds
----------------------

The ``*_kind`` fields use one encoding. Because a slot names the last halfword
of its transfer, every call returns to the address 2 bytes after its slot,
whatever its length. Codes 5 and 7 therefore act alike and only record the
length of an indirect call.

======  ========================  =========================================
code    kind                      return-stack action
======  ========================  =========================================
0       none                      none
1       conditional branch        none
2       direct jump               none
3       direct call, 4 bytes      push the address 2 bytes after the slot
4       indirect jump             none
5       indirect call, 4 bytes    push the address 2 bytes after the slot
6       return                    pop, and predict the popped address
7       indirect call, 2 bytes    push the address 2 bytes after the slot
======  ========================  =========================================

Ports
-----

Clocks, resets and scan
^^^^^^^^^^^^^^^^^^^^^^^

============  ===  ==========================================================
port          dir  description
============  ===  ==========================================================
clk           in   core clock, 850 MHz in ``func`` (1 GHz in the 1ghz grade)
rst_n         in   active-low reset of the ``clk`` domain, synchronous
reg_clk       in   register-port clock, 100 MHz, asynchronous to ``clk``
reg_rst_n     in   active-low reset of the ``reg_clk`` domain, synchronous
scan_en       in   scan shift enable; hold at 0 in functional mode
scan_in       in   12 scan chain inputs
scan_out      out  12 scan chain outputs
============  ===  ==========================================================

Fetch block output (north edge, ``clk``)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

========================  ===  ====================================================
port                      dir  description
========================  ===  ====================================================
fetch_valid               out  a block is offered
fetch_ready               in   fetch takes the block in this cycle
fetch_start[38:0]         out  start address of the block
fetch_next[38:0]          out  predicted next block address
fetch_taken               out  the block ends at a predicted-taken transfer
fetch_taken_slot[3:0]     out  slot of that transfer, 0 when ``fetch_taken`` is 0
fetch_ftq_index[4:0]      out  FTQ entry that holds the block
fetch_epoch[2:0]          out  epoch in which the block was predicted
========================  ===  ====================================================

A block is transferred in a cycle in which ``fetch_valid`` and ``fetch_ready``
are both 1. While ``fetch_valid`` is 1 and ``fetch_ready`` is 0 the fields hold
their values. A back-end redirect or an accepted predecode correction withdraws
an offered block: ``fetch_valid`` is 0 in the following cycle unless a block of
the new path is already there.

Predecode correction input (north edge, ``clk``)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

============================  ===  ===============================================
port                          dir  description
============================  ===  ===============================================
fetch_pd_valid                in   fetch found a misprediction by predecode
fetch_pd_ftq_index[4:0]       in   entry of the mispredicted block
fetch_pd_epoch[2:0]           in   epoch that came with that block
fetch_pd_slot[3:0]            in   slot of the control transfer
fetch_pd_kind[2:0]            in   kind of that transfer, 0 when the block has none
fetch_pd_target[38:0]         in   address at which fetch must continue
============================  ===  ===============================================

Back-end redirect (south edge, ``clk``)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

==============================  ===  =============================================
port                            dir  description
==============================  ===  =============================================
be_redirect_valid               in   the back end resolved a misprediction
be_redirect_ftq_index[4:0]      in   entry of the mispredicted block
be_redirect_slot[3:0]           in   slot of the resolved transfer
be_redirect_kind[2:0]           in   its kind
be_redirect_taken               in   it was taken
be_redirect_keep                in   1 when the named entry stays and will be committed
be_redirect_target[38:0]        in   address at which fetch must continue
==============================  ===  =============================================

Commit update (south edge, ``clk``)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

================================  ===  ===========================================
port                              dir  description
================================  ===  ===========================================
be_commit_valid                   in   the oldest uncommitted block is retired
be_commit_taken                   in   it ended at a taken transfer
be_commit_slot[3:0]               in   slot of that transfer
be_commit_kind[2:0]               in   its kind
be_commit_branch_mask[15:0]       in   slots from the block's start to its end,
                                       both included, that hold a conditional
                                       branch
be_commit_mispredict              in   the block was redirected by the back end
be_commit_target[38:0]            in   target of the taken transfer
================================  ===  ===========================================

With ``be_commit_taken`` at 0, ``be_commit_slot``, ``be_commit_kind`` and
``be_commit_target`` are ignored.

Register port (west edge, ``reg_clk``)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

=================  ===  =========================================================
port               dir  description
=================  ===  =========================================================
reg_req            in   request, held until ``reg_ack`` rises
reg_write          in   1 for a write, 0 for a read
reg_addr[5:0]      in   word address
reg_wdata[31:0]    in   write data
reg_ack            out  acknowledge
reg_rdata[31:0]    out  read data, valid while ``reg_ack`` is 1
=================  ===  =========================================================

Prediction
----------

Prediction starts at the first back-end redirect after ``rst_n`` rises, which
gives the boot address as its target. The FTQ is empty then, so the boot
redirect names no entry, and its other fields are ignored. From then on the
block predicts one block after the other. The next address of each
block is the start address of the next block of the same epoch, and the FTQ
index counts up by one for each block, modulo ``FTQ_DEPTH``.

Timing of a block
^^^^^^^^^^^^^^^^^

The pipeline has four stages (F0 to F3). A block whose start address is
selected in F0 in cycle *c* is offered to fetch in cycle *c* + 4 at the
earliest. The micro-BTB predicts the next start address in F1, so a new block
enters every cycle. The main predictor's result is known in F3. Where it
differs from the micro-BTB's, the main result is taken, the two younger blocks
in F1 and F2 are discarded, and the next block appears three cycles after the
overriding one (two empty cycles). This is an *override*. The micro-BTB tags
an entry with start address bits 20 to 1, so blocks whose start addresses agree
in those bits share it.

Throughput is one block per cycle while the micro-BTB and the main predictor
agree, ``fetch_ready`` is 1, the FTQ has room and the update buffer holds fewer
than three entries.

Back-end redirect
^^^^^^^^^^^^^^^^^

A redirect in cycle *r* names an entry *i*. The block accepts it in every
cycle in which ``rst_n`` is 1, the first cycle after ``rst_n`` rises included.
``be_redirect_keep`` says what happens to entry *i*:

- With ``be_redirect_keep`` at 1, *i* is the block of the mispredicted
  transfer. The entries younger than *i* are removed, and entry *i* stays, to
  be committed. The history and the return stack are those of entry *i* with
  the resolved transfer (``be_redirect_slot``, ``be_redirect_kind``,
  ``be_redirect_taken``) applied, and the new block gets FTQ index *i* + 1.
- With ``be_redirect_keep`` at 0, entry *i* is given up as well, for example
  because its first instruction trapped and the back end will send no commit
  for it. Entry *i* and every younger entry are removed. The history and the
  return stack are those from before block *i*, the resolved-transfer fields
  are ignored, and the new block gets FTQ index *i*.

In both cases the block starting at ``be_redirect_target`` is offered in cycle
*r* + 4 with the next epoch, and no block of the old path is offered from cycle
*r* + 1 on.

If the FTQ holds ``FTQ_DEPTH`` entries after the removal (a redirect with
``be_redirect_keep`` at 1 on the youngest entry of a full queue), the new block
waits until a commit frees an entry, and is offered two cycles after that
commit at the earliest. A redirect with ``be_redirect_keep`` at 0 always
leaves room.

The boot redirect's ``be_redirect_ftq_index``, ``be_redirect_keep`` and
resolved-transfer fields are ignored, the history and the return stack are
empty, and the first block gets entry 0.

Entries the FTQ does not hold
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The FTQ holds an entry from the cycle in which its block is written until a
commit retires it or a redirect or correction removes it. In cycle *r* it holds
every entry written in cycle *r* or earlier, less those retired by commits of
cycle *r* - 1 or earlier and those removed by earlier redirects and
corrections. A commit of cycle *r* does not change what the FTQ holds in *r*,
so a redirect in *r* that names the entry committed in *r* keeps the outcome
given in the table below.

A redirect in cycle *r* may name an index that the FTQ does not hold in *r*:
an entry committed in an earlier cycle, an entry that an earlier redirect or
correction removed, or an index that no block has had since ``rst_n`` rose.
Such a redirect, with either value of ``be_redirect_keep``, empties the FTQ as a
redirect with ``be_redirect_keep`` at 0 on the oldest entry that the FTQ holds
would:

- Every entry is removed, and a commit in cycle *r* finds no entry and is
  ignored. Its block is not learned and does not count in ``CNT_COMMIT``.
- The block starting at ``be_redirect_target`` is offered in cycle *r* + 4 with
  the next epoch, no block of the old path is offered from *r* + 1 on, and the
  redirect counts in ``CNT_REDIRECT`` as any other.
- The new block gets the index of the oldest entry that the FTQ held, or, with
  the FTQ empty, the index that the next block would have had.
- The history is restored from the named index's storage, which holds it from
  before the last block written there, the return stack is that of the
  committed blocks, and the resolved-transfer fields are ignored. Which blocks
  are predicted next therefore depends on that block.

From then on every commit, redirect and correction acts as usual, and the FTQ
again takes ``FTQ_DEPTH`` blocks before a block waits. An accepted correction
that names an entry the FTQ does not hold in its cycle *c* + 1 acts in the same
way, with its block offered in cycle *c* + 5.

The index alone does not tell an entry older than the held ones from one
younger than them, and an index is written again once the FTQ reuses it. Note
these three limits:

- A redirect on an entry that an earlier redirect or correction removed
  empties the FTQ too, older held entries included. A back end must not send
  one while it still means to commit those entries, or its later commits
  retire the new path's blocks.
- With a full FTQ every index is held. A commit frees the oldest entry, the
  waiting block takes that index in the next cycle, and a redirect that names
  the index from then on acts on the new block. A redirect that follows the
  commit of its own block is therefore guarded only while the FTQ held fewer
  than ``FTQ_DEPTH`` entries at that commit, and for as long as no new block
  has taken the index.
- For an index not written since ``rst_n`` rose the restored history is
  unknown. A four-state simulation then carries X in it, in the blocks
  predicted from it and in the table rows that their updates write, until
  ``rst_n``. A chip predicts from whatever the storage holds.

This behaviour is part of release 1.2 (the ``stale_redirect`` ECO). Releases 1.0
and 1.1 leave the FTQ's pointers corrupt after such a redirect, so a back end
for them must never send one. Releases 1.2 to 2.2 restore the return stack from
the named index's storage as they do the history.

Predecode correction
^^^^^^^^^^^^^^^^^^^^

A correction in cycle *c* is registered, and acts in cycle *c* + 1 like a
back-end redirect on entry ``fetch_pd_ftq_index`` with ``be_redirect_keep`` at
1: the block at ``fetch_pd_target`` is offered in cycle *c* + 5 with the next
epoch. A ``fetch_pd_kind`` other than 0 names a taken transfer at
``fetch_pd_slot``, in any slot, and a call or return there moves the return
stack. A
correction is dropped, with no effect, when any of these holds:

- ``fetch_pd_epoch`` is not the current epoch in cycle *c*.
- ``be_redirect_valid`` is 1 in cycle *c* or in cycle *c* + 1.
- ``rst_n`` is 0 in cycle *c* or *c* + 1.
- Another correction is accepted in cycle *c* (it was registered in *c* - 1).

Only an accepted correction advances the epoch and counts as a correction.

Epoch
^^^^^

The epoch is 0 after ``rst_n`` and advances by one, modulo 8, for every
back-end redirect and every accepted correction. Each block carries the epoch in
which it was predicted.

Commit and update
^^^^^^^^^^^^^^^^^

A commit retires the oldest entry that has been offered to fetch and not yet
committed. A block whose entry a back-end redirect with ``be_redirect_keep`` at
1 or an accepted correction named is learned as mispredicted at its commit, whatever
``be_commit_mispredict`` says, so a transfer that only predecode found reaches
the tables. A commit that finds no such entry, or comes while ``rst_n`` is 0, is
ignored and not counted. A commit is never refused otherwise. It frees the entry
at once, and the block queues a table update only where the committed outcome
changes a row. The update buffer holds four entries, each with the whole
update of one commit (at most one row in each table); a commit that needs an
update while the buffer is full drops it and counts it. Two updates to one row
merge in the buffer, so the second sees the first. A prediction may read a row
before a pending update to it is written, so the order of an update and a
prediction of the same row is free.

From three buffered entries on, the update engine takes the table ports and
prediction stalls for that cycle, except in the first F1 after a redirect, a
correction or an override.

Initialization
^^^^^^^^^^^^^^

When ``rst_n`` rises, and when ``1`` is written to ``INIT``, the block clears
every row of the twelve table macros in 256 cycles and empties the update
buffer. During that time every table lookup misses, there is no override,
blocks follow the micro-BTB or fall through, redirects and commits are accepted
with their usual timing, and every update that a commit queues is dropped and
counted. A block predicted during the initialization queues one only if it was
mispredicted.
``STATUS.init_busy`` is 1 until the last row is written. A write of ``1`` to
``INIT`` while initialization runs starts it again.

Register port
-------------

The register port is a four-phase handshake on ``reg_clk``. You raise
``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable, and keep
them until ``reg_ack`` is 1. ``reg_rdata`` is valid while ``reg_ack`` is 1. You
then lower ``reg_req``, and ``reg_ack`` falls some cycles later. The next request
may start in the cycle after ``reg_ack`` is seen at 0. The request crosses to
``clk`` through a two-flop synchronizer each way, so an access takes seven to
eight ``reg_clk`` cycles from ``reg_req`` rising to ``reg_ack`` falling, for a
master that lowers ``reg_req`` in the cycle after it sees ``reg_ack`` at 1. ``reg_rdata``
is defined only for a read; after a write it keeps the data of the last read,
and it is 0 after ``reg_rst_n``.

Registers
^^^^^^^^^

Addresses are word addresses. Unlisted addresses read 0 and ignore writes.
Counters count up by one for each event and wrap at 2\ :sup:`32`. A write to a
counter loads it with the written value. An event reaches its counter two
cycles after it happens at the ports, so a read shows the count of about two
cycles before it is served.

==========  ==============  ====  ============  =============================================
address     name            type  reset         description
==========  ==============  ====  ============  =============================================
0x00        CTRL            RW    0x0000003F    enables: bit 0 micro-BTB, 1 TAGE, 2 corrector,
                                                3 ITTAGE, 4 return stack, 5 updates; bits 31
                                                to 6 read 0
0x01        INIT            W     0             write bit 0 as 1 to start initialization;
                                                reads 0
0x02        STATUS          R     see text      bit 0 ``init_busy``; bits 12 to 8 hold
                                                ``FTQ_DEPTH`` minus one; other bits read
                                                0; writes are ignored
0x08        CNT_BLOCKS      RW    0             blocks transferred to fetch
0x09        CNT_OVERRIDE    RW    0             overrides
0x0A        CNT_REDIRECT    RW    0             back-end redirects, the boot one too
0x0B        CNT_PREDECODE   RW    0             accepted predecode corrections
0x0C        CNT_COMMIT      RW    0             commits that retired an entry
0x0D        CNT_STALL       RW    0             cycles in which prediction stalled for the
                                                update engine
0x0E        CNT_DROP        RW    0             updates dropped, for a full buffer or during
                                                initialization
==========  ==============  ====  ============  =============================================

With an enable at 0 the unit is left out of the prediction: without the
micro-BTB every F1 prediction falls through; without TAGE the bimodal counter
gives the direction; without the corrector TAGE's direction stands; without
ITTAGE an indirect target comes from the BTB; without the return stack a return
target comes from the BTB; without updates no commit queues an update, and none
is counted as dropped.

Resets
------

Each reset acts on its own domain only.

While ``rst_n`` is 0, ``fetch_valid`` is 0, redirects, corrections and commits
are ignored, and no register request is served. When it rises, the FTQ is
empty, the epoch is 0, the registers of the ``clk`` domain hold their reset
values and initialization starts. A redirect in the first cycle after ``rst_n``
rises is accepted as the boot redirect. ``rst_n`` also sets the direction
predictor's use-alternate count to 7, and a write to ``INIT`` leaves it as it
is ("Sirente-BPU specification", section "Direction prediction").

A register access whose request is pending when ``rst_n`` falls always
completes, because ``rst_n`` clears neither the acknowledge nor the read data.
Which value it leaves is free: a write leaves its register at the written value
(served after ``rst_n`` rises) or at the reset value (served before ``rst_n``
fell), and a read returns the value before the reset or the reset value. A
request raised while ``rst_n`` is 0 is acknowledged only after ``rst_n`` rises,
on the reset values.

While ``reg_rst_n`` is 0, ``reg_ack`` is 0 and ``reg_req`` is ignored. A
request in progress is abandoned; the ``clk`` side completes it alone, so a
write reaches its register and a read has no effect. After ``reg_rst_n`` rises
the front end takes no request in the first three ``reg_clk`` cycles, and none
until the ``clk`` side has lowered its acknowledge. A request raised in the
first cycle after the reset is therefore acknowledged normally, only later.
This relies on ``clk`` running, because the ``clk`` side follows a change of the
request level within five ``clk`` cycles.

Both resets are synchronous, so an output takes its reset value from the first
edge of its clock that samples the reset at 0.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - case
     - outcome
   * - redirect and correction in the same cycle
     - the redirect acts, the correction is dropped
   * - correction in cycle *c*, redirect in *c* + 1
     - the redirect acts, the correction is dropped
   * - corrections in cycles *c* and *c* + 1
     - the first acts, the second is dropped
   * - correction after a redirect, with the old epoch
     - dropped, with no effect
   * - redirect in an override's F3 cycle
     - the redirect acts, the override is discarded
   * - two redirects in consecutive cycles
     - each acts, and the second decides the path
   * - commit and redirect in the same cycle
     - both act, and the commit retires the oldest entry
   * - commit of the entry that a redirect names, with ``be_redirect_keep`` at 1
     - both act, and the entry is retired
   * - commit of the entry that a redirect names, with ``be_redirect_keep`` at 0
     - the redirect acts, and the commit finds no entry and is ignored
   * - redirect, either ``be_redirect_keep``, on an entry committed in an earlier
       cycle
     - the FTQ is emptied, and the new block takes the oldest held entry's
       index
   * - redirect, either ``be_redirect_keep``, on an index never written since
       ``rst_n`` rose
     - as on a committed entry
   * - redirect on an entry that a redirect or correction in an earlier cycle
       removed
     - as on a committed entry
   * - redirect on an entry the FTQ does not hold, with the FTQ empty
     - the new block takes the index that the next block would have had
   * - redirect on an entry the FTQ does not hold, and a commit in the same cycle
     - the redirect acts, and the commit finds no entry and is ignored
   * - redirect on an entry the FTQ does not hold, while the held entries run
       past index ``FTQ_DEPTH`` - 1 to index 0
     - as on a committed entry
   * - full FTQ, commit, then a redirect on the freed index after the waiting
       block took it
     - the redirect acts on the new block
   * - correction on an entry the FTQ does not hold
     - as a redirect on such an entry, one cycle later
   * - redirect with ``be_redirect_keep`` at 0 on the oldest entry
     - the FTQ is empty, and the new block takes that entry
   * - commit while the FTQ is full and F3 waits
     - the waiting block enters in the next cycle and is offered two cycles
       after the commit at the earliest
   * - two updates to one row
     - merged, the second sees the first
   * - prediction of a row with a pending update
     - free: the old or the new row
   * - redirect or commit during initialization
     - accepted as usual, and the update is dropped
   * - ``INIT`` written during initialization
     - initialization starts again
   * - full FTQ, redirect on its youngest entry with ``be_redirect_keep`` at 1
     - the new block waits for the next commit
   * - full FTQ, redirect with ``be_redirect_keep`` at 0
     - the new block enters without waiting
   * - counter write and an event of that counter
     - the written value is loaded and the event is lost, so a testbench allows one lost event
   * - register write and ``rst_n``
     - the written value or the reset value, free
   * - register access across either reset
     - see Resets

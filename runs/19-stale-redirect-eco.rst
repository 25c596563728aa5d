Run 19: the stale_redirect ECO on both released databases
=========================================================

A redirect or correction that names an index the FTQ no longer holds cut the
queue at that index as if it were live. With ``be_redirect_keep`` at 0 on an
entry committed a cycle earlier, the tail landed behind the head and the queue
seemed to hold 31 stale entries. The guard added by the ECO checks the named
index against the window from the commit pointer to the enqueue pointer, and
cuts at the head with keep at 0 when it lies outside (doc/interface.rst,
"Entries the FTQ does not hold"). The RTL, bench and model stay frozen, and
``eco/stale_redirect/`` holds the patches that ``make eco-src`` applies to a
copy, and the netlist edit.

The bench patch's new test, run on the frozen RTL, fails with 246 mismatches
and shows the corruption. The last line below is ``be_redirect_keep`` at 1 on
entry 7, committed, with the head at 11. The tail goes to 8, behind the head,
and the next blocks take the wrong entries:

.. code-block:: text

   BENCH FAIL cycle 6279: stale request on entry 9: new block 1234000100 at entry 10 epoch 2, expected 1234000100 at entry 0 epoch 2
   BENCH FAIL cycle 6539: no block at 123400014c 4 cycles after the   redirect
   BENCH FAIL cycle 9525: no block taken and no commit for 3000 cycles
   BENCH FAIL cycle 13368: stale redirects after reset: with commits held fetch took 22 blocks, the queue has 32 entries
   BENCH FAIL cycle 19310: stale request on entry 7: new block 1234000100 at entry 8 epoch 2, expected 1234000100 at entry 11 epoch 2

Bench, mutants and coverage
---------------------------

The test ``stale_redirect`` runs with ``ftq_full_redirect`` and
``redirect_keep``, so the bench keeps its twelve runs. It judges 34 stale
requests: both keep values on committed, removed and not yet allocated
entries, with the queue empty, part full, full (the reused index) and across
index 0, beside a commit of the same cycle, two stale corrections, eight in
random traffic, and one each after ``rst_n``, a write to ``INIT`` and
``reg_rst_n``. After each group it fills the queue with commits held and
checks that fetch takes exactly 32 blocks, that ``CNT_COMMIT`` and
``CNT_REDIRECT`` match, and that each commit lets exactly one block in.

On the patched copy the sign-off's source checks passed: bench 12 of 12 runs
(5.3 s), lines 100%, branches 99.7%, mutants 30 of 30 and 19 of 20 in control
logic, the survivor being release 1.0's 93. The draw holds no mutant in the
guard's comparison, so seven were written by hand as patches of the ECO's RTL
patch and run in the simulator. Each fails the new test:

=========================================  ===========================================
guard mutant                               first failing check
=========================================  ===========================================
``restore_live`` always 1 (the fault)      stale on entry 9: entry 10, expected 0
``before_tail`` stuck at 1                 the same
``cut_index`` ignores ``restore_live``     stale on entry 9: entry 9, expected 0
keep not gated                             stale on entry 9: entry 1, expected 0
``from_head`` stuck at 1                   stale on entry 5: entry 5, expected 6
``before_tail`` with ``<=``                stale on entry 25: entry 26, expected 25
``window_wrapped`` inverted                the first ordinary redirects
=========================================  ===========================================

The first one is the design fault
``tests/faults/stale_redirect_guard_removed.patch``, which both ECO
configurations plant in every whole run.

The ECO on the database
-----------------------

``flow/functional_eco.tcl`` opens the grade's ``final.odb``, and
``eco/stale_redirect/netlist.tcl`` finds the registers by their RTL names
(``u_predict_pipe.restore_q_index``, ``restore_q_keep``,
``u_ftq.commit_pointer``, ``enqueue_pointer``). It adds the guard's gates and
moves every load of the index and keep outputs onto them, except the scan
inputs. The new cells are placed at the middle of their connections and
legalized with every other cell locked. Only the nets whose pins changed are
routed again, in an incremental global route and a detailed route. Repair runs
only where the extracted timing misses. It sizes the new cells for 20 ps of
setup, then swaps threshold voltages of cells in place, and adds hold cells
only for a hold miss.

The size goals were set before the first run at twice the estimate of 63
cells and 113 nets (the configurations give the count). The guard was laid
out five times on the 850 MHz database, and three ways on the 1ghz one, timed
with the router's extraction at SS:

==================================  ==========  =================  =============  ===========
guard                               new gates   setup before       repair         setup after
                                                repair (850 MHz)   cells          (850 MHz)
==================================  ==========  =================  =============  ===========
ripple compare, 32 selects gated    61          -162.1 ps          133 (full)     -1.0 ps
lookahead compare                   41          +1.0 ps            none           +1.0 ps
pointer bits inverted               44          -11.4 ps           131 (full)     +3.3 ps
stale flag built beside live one    43          +8.1 ps            none           +8.1 ps
the same, new cells sized           43          +8.1 ps            none (sizes)   +22.5 ps
==================================  ==========  =================  =============  ===========

Gating the 32 entry-select lines, which would restore an empty history for a
stale index, put the guard on the restore's read paths into the table
addresses, and was dropped. The history then comes from the named index's
storage (doc/design_review.rst, E4 and E5). The last row is the ECO: 43 gates
and no other cell. Sign-off's figures for it:

=====================  ============  ==============
figure                 release 1.0   with the ECO
=====================  ============  ==============
setup at SS, ``func``  +115.6 ps     +36.9 ps
hold at FF             +6.40 ps      +6.40 ps
hold at TT             +16.4 ps      +16.4 ps
hold at SS             +23.1 ps      +22.8 ps
cells added            \-            43
cells removed, moved   \-            0, 0
cells resized          \-            0
nets rerouted          \-            63
=====================  ============  ==============

The worst setup path of the whole block now runs through the guard, from
``u_ftq.enqueue_pointer`` through ``before_tail``, ``restore_stale`` and
``cut_index`` into the truncation and the history. The flow's session read it
at +22.5 ps, so sign-off reads 14.4 ps better than the router's extraction.

The 1ghz grade
--------------

At 1,000 ps the paths through the restore index had 122 ps of slack in release
1.1, and the guard takes about 170 ps. Three attempts, each within the
``[frozen]`` keys:

==========================================  ===========  ==========  ===========  ==============
attempt                                     setup        repair      cells        sign-off
                                            before       result      added        setup
==========================================  ===========  ==========  ===========  ==============
A: lookahead compare, full repair           -107.1 ps    +0.8 ps     187          not run
B: pointer bits inverted, full repair       -135.1 ps    +6.6 ps     191          not run
C: stale flag beside live one, new cells    -91.6 ps     -66.5 ps    43           -45.7 ps
sized, threshold swaps in place
==========================================  ===========  ==========  ===========  ==============

A and B met timing in the router's session only with more than the 126 cells
that the goal allows, since the full repair buffers the long paths behind the
guard. C keeps to every goal, with 13 cells swapped to SLVT and 97 nets
rerouted, and misses at sign-off by 45.7 ps on 88 of 32,325 endpoints
(1.565 ns in all). Its limiting path runs from ``u_ftq.enqueue_pointer[1]``
through ``before_tail``, ``past_tail``, ``restore_stale`` and ``cut_keep`` into
the return stack's ``top_address[5]``. The same gates, routed once before their
nets had names of their own, read -30.1 ps on 52 endpoints. Two more tries on
C added buffers with the released cells fixed in size. With cell moves
allowed, the repair added 41 buffers and reached -5.2 ps at sign-off, but moved
five released cells by one site, which the ``placement`` key forbids. With the
released cells locked it placed no buffer. The grade's ECO therefore stays
open, listed in signoff/pending, and release 1.2 goes on with the 850 MHz
grade. Its clean-checkout sign-off gave SIGNOFF OPEN, with 29 checks passed and
only ``slack`` and ``rebuilt`` open (runs/20).

The design descriptions of the grade and the ECOs are written from
``design.json`` by ``make design-variants``. ``make check-design-variants``
failed on the hand-written ``design_1ghz.json`` before the first generation
("3 of 3 out of step") and passes since.

Not checked
-----------

- The history and return stack after a stale request: the bench does not
  predict which blocks follow it.
- Four-state simulation of a stale request to an index never written since
  ``rst_n``: the bench writes every entry once before its reset, so the
  simulator's run stays free of X.
- Stale requests in random traffic always follow another redirect, since only
  then does the bench know every held entry. Only entries 9 and 20 are named
  before any block has had them; the other "unallocated" entries were written
  in an earlier lap.
- The guard mutants and the fault were run in the simulator, not in
  Verilator.
- The bench patch clears one existing expectation (``full_release_due``) when a
  redirect or correction acts, which the reused-index case needs.

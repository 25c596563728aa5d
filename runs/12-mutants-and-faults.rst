Run 12: the last mutants and the faults in sign-off
===================================================

Run 09 left three mutants alive. Two bench runs were added for the two that
the ports can show, and the third was shown equivalent.

- ``corrector_way3`` (appended to ``init_traffic``) turns TAGE off and trains
  a branch that BTB way 3 holds, behind three branches taken once. Its
  history holds its own last two outcomes. It alternates first, then repeats
  taken, taken, not taken, not taken, so the pair (taken, not taken) comes
  before a taken run with the bimodal counter at 2. Mutant 31 inverts the
  update engine's way-3 corrector candidate for that value, so the counter of
  that pair never climbs and the branch is mispredicted on every such run.
  The loop runs through 60 empty windows, so each run is predicted after the
  update of the run before has been written.
- ``new_entry`` (appended to ``rst_traffic``) turns the corrector off and makes
  a way-3 branch that is always taken not taken once, three times, so that
  the new not-taken entry lands in tables 1, 2 and 3 in turn. The
  specification's new section "Direction prediction" gives the counter of a
  new entry (4 taken, 3 not taken) and the use-alternate count (7 after
  ``rst_n``, alternate used from 8), and from them the errors: 2, then 1 and 1.
  Mutant 20, as sign-off draws it, starts a not-taken way-3 entry of table 3
  at counter 0 (synthesis of the mutant shares bits 1 and 0 of the constant),
  not at 2 as run 09 said.

Each run was checked on a copy of the RTL with its mutant:

.. list-table::
   :header-rows: 1

   * - mutant
     - real RTL
     - mutant copy
   * - 31
     - 0 errors in 120 runs of the trained branch
     - 30 errors in 120 runs, one on every run of the pair (taken, not taken)
   * - 20, way 3 and table 3 at counter 0
     - 2, 1 and 1 errors
     - 2, 1 and 4 errors
   * - 20, every entry at counter 2
     - 2, 1 and 1 errors
     - 3, 2 and 2 errors

Mutant 93 drops the F2 history write. The F3 write repeats it before any read
of that position, and no read reaches a position ahead of the pointer, so it
is equivalent at the ports for every redirect that names an entry in the
queue. The cycle-by-cycle argument is below. It does not hold for
``bpu_history`` alone: a bounded sby check of the two versions with free
inputs fails at step 2 (a step at pointer 0, then a restore to pointer 8). A
copy of the bench that ran the mutant's history beside the real one in all 12
runs saw the two buffers differ in 5 to 20% of the cycles and the outputs in
none.

The argument follows.

What the outputs read
---------------------

``pointer`` and ``fold`` have the same next-state logic in both versions, and it
depends on the inputs and on ``leaving`` alone. Every output (``f2_pointer``,
``f2_fold``, ``f2_leaving``, ``lookup_fold``) is built from ``pointer``, ``fold``,
``leaving`` and the inputs. ``leaving`` is the only read of ``history``, at
positions P-8, P-16, P-32 and P-64 (mod 128), where P is ``pointer``. The FTQ
keeps only ``f2_leaving``, so a restore brings back what was read then. The
outputs are therefore equal in every cycle in which the two buffers agree at
those four positions, and the two versions stay in step as long as that
holds.

Facts from the pipe
-------------------

1. While F3 holds a valid block, P = ``f3_pointer`` + ``f3_ubtb_shift``. The block
   loads ``f3_pointer`` from ``f2_pointer`` (= P) on ``pipe_advance``, and in that
   same cycle P steps by ``f2_shift`` = ``f2_valid & f2_ubtb_shift``, which F3
   keeps as ``f3_ubtb_shift``. While F3 waits (``pipe_advance`` at 0) there is no
   step, no repair (an override needs ``f3_fire``) and no restore.
2. A restore comes one cycle after ``redirect_flush``, which cleared ``f2_valid``
   and ``f3_valid``, so a restore never meets an F3 write in the same cycle.
3. On ``f3_fire`` with ``main_control`` at 1, ``f3_shift`` differs from
   ``f3_ubtb_shift`` only with ``mismatch``, which makes it an override.
4. The pointer never skips a position: a step adds one, a repair sets
   ``f3_pointer + f3_shift`` (at most P+1 by fact 1), and a restore goes back to
   the pointer of an entry older than every block in flight.
5. At most ``FTQ_DEPTH`` + 3 = 35 blocks are in flight, counted from the oldest
   uncommitted FTQ entry, and each moves the pointer by at most one. Every
   position written since that entry's pointer P0 lies in [P0, P0+35], and P
   never goes back past P0, because a legal restore names an entry that is
   still in the queue.

Invariant
---------

Let D be the set of positions where the two buffers differ. Both start at 0,
so D is empty after ``rst_n``. In every cycle:

- each q in D lies in [P, P+35], or
- q = P-1 and F3 holds the valid block that stepped from q, whose F3 write
  is still to come.

None of P-8, P-16, P-32 and P-64 (= P+64) is P-1 or lies in [P, P+35], so no
read sees D, and the outputs agree.

Cycle by cycle
--------------

Only a step (``advance_f2 & f2_shift``, no restore, no F3 write to the same
place) can add a position to D: the full RTL writes ``f2_bit`` at q = P and the
mutant does not. What follows in that cycle:

- No flush. P becomes q+1 and the block enters F3 with ``f3_pointer`` = q
  (second case of the invariant). Until it fires, P stays at q+1 and no read
  touches q. When it fires with ``f3_shift`` at 1, both versions write ``f3_bit``
  at q, so q leaves D. With ``f3_shift`` at 0, fact 3 gives an override, the
  repair sets P = ``f3_pointer`` = q, and q lies at P. During initialization
  (``main_control`` at 0) ``f3_shift`` equals ``f3_ubtb_shift``, which is 1 here.
- An override by the older F3 block in the same cycle. By fact 1,
  P = ``f3_pointer`` + ``f3_ubtb_shift``, and the repair sets
  ``f3_pointer`` + ``f3_shift``, which is q-1, q or q+1. For q-1 and q, q lies
  ahead of the new P. For q+1 the F3 block writes its bit at ``f3_pointer`` = q
  in the same cycle, and the F3 write has priority over the F2 write in the
  RTL, so both buffers hold ``f3_bit`` at q.
- A redirect or correction in this cycle or while the block waits in F3. The
  block is squashed, and the restore sets P to the restored entry's pointer,
  plus one if it shifts (in which case the restore writes that position in
  both). By facts 4 and 5, q lies ahead of the new P and within 35 of it.

A position ahead of P leaves that region only when P passes it (fact 4):
by a step at it, which starts the cases above again; by a repair with
``f3_pointer`` at it and ``f3_shift`` at 1, or a restore with the pointer at it
and a shift, and both write it in both versions. So the invariant holds in
every cycle, and mutant 93 is equivalent at the ports.


Mutant runs
-----------

``signoff run signoff/sirente_bpu.toml --only mutants`` gave:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 424 s
         pass all: 100 % (at least 85), 30 of 30 caught (1 others proved equivalent, 1 set aside)
         pass control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
         note: survivor 93 (control): rtl/bpu_history.v:193: 'pointer == position[6:0]' stuck at 0

The four design faults of run 08 are now patches in tests/faults/, and
``[[fault]]`` entries make every whole sign-off plant each one and see the
bench catch it:

.. code-block:: text

   PASS  faults       4 of 4 items passed, 439 s
         pass redirect_keep_ignored: caught by bench:run/test=ftq_full_redirect,redirect_keep: BENCH FAIL cycle 3091: first block of epoch 1 has index 22, expected 21
         pass return_after_first_halfword: caught by bench:run/test=correction_race,slot_crossing: BENCH FAIL cycle 6305: return from the call named by slot 0 at 2c56000286 to 2c56000082: predicted 0 times, mispredicted 13 times
         pass reset_registered: caught by bench:run/test=init_traffic,corrector_way3: BENCH FAIL cycle 43: no block at 1234000100 4 cycles after the redirect
         pass btb_write_lost: caught by bench:run/test=commit_flood,update_whole: BENCH FAIL cycle 4141: jump at 310e400012 from its third run on: 0 predicted at its slot with its target, 10 mispredicted

.. list-table::
   :header-rows: 1

   * - figure
     - run 09
     - this run
   * - mutants caught, all
     - 28 of 30 (93.3%)
     - 30 of 30 (100%)
   * - mutants caught, control
     - 19 of 20 (95%)
     - 19 of 20 (95%)
   * - coverage, lines / branches
     - 100% / 99.7%
     - 100% / 99.7%
   * - bench time in Verilator, 12 runs
     - about 4.3 s
     - about 5.2 s

The first version of ``corrector_way3`` used a loop of four blocks. There the
real RTL kept mispredicting the trained branch (26 errors in 126 runs after
400 runs of training), because each run was predicted from a bimodal counter
older than the one its update read, and the corrector, right for the update's
value, found nothing to train. The specification now states that its
corrector guarantee needs each run predicted after the update of the run
before. This is a limit of the design as built, not a change.

Not checked here: the whole sign-off, which only the lead runs. The mutant,
bench, coverage, gatesim and faults checks above ran alone.

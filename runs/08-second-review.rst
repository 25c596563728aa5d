Run 08: second review cases and sign-off
========================================

Five cases from a second review of the plan (R12 to R16 in the review table)
were tested on the design at e9fd611. Two of them broke it:

- R12. A redirect always kept its named entry for a commit. A block whose
  first instruction traps is never committed, so every later commit trained
  the block before it, and the queue filled after 32 such traps.
- R13. A slot named a transfer's first halfword, so a 4-byte transfer that
  crosses into the next window ended its block at the window's end and its
  second half was never fetched.

Reading the correction path for R13 showed a third fault: a predecode
correction in slot 15 was taken as naming no transfer, so a call corrected
there never pushed the return stack.

Commit 7f26227 adds ``be_redirect_keep`` (at 0 the named entry is removed too
and its index reused, and history and return stack restart from the state
before it), makes every call return to its slot address plus 2, and takes
any correction of a non-zero kind as taken. The other three cases held for the
plan but not for the design, which decides the override in F3, keeps one
commit's whole update in one buffer entry, and resets every ``clk`` flop
straight from ``rst_n``.

Each new bench run was run on the old RTL and on copies with one fault put
back:

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - first failure
   * - ``redirect_keep``
     - e9fd611
     - cycle 3050: first block of epoch 3 has index 22, expected 21; the
       given-up youngest entry of a full queue then waits and the run hangs
   * - ``redirect_keep``
     - 7f26227 with the call applied on a given-up entry
     - cycle 2933: outer return mispredicted in all three rounds
   * - ``redirect_keep``
     - 7f26227 with the history shifted on a given-up entry
     - cycle 3365: the retried branch and the branch that repeats it mispredicted
   * - ``slot_crossing``
     - e9fd611
     - cycle 3253: return from the call named by slot 0 mispredicted 13 of 13
       times, and every return after a slot-15 correction mispredicted
   * - ``slot_crossing``
     - 7f26227 with the slot-15 rule put back
     - cycle 1493: the four returns after the slot-15 corrections mispredicted
   * - ``update_whole``
     - 7f26227 with the BTB write lost when ITTAGE writes
     - cycle 546: the indirect jump mispredicted from its third run on
   * - ``init_traffic``
     - e9fd611 with ``rst_n`` registered once inside the block
     - cycle 43: no block at the boot target 4 cycles after the boot redirect,
       and the run hangs; ``rst_traffic`` fails the same way

All runs pass on 7f26227. ``update_whole`` also passes on e9fd611, because no
change touched the update path.

The flow then ran again from synthesis, and ``make signoff THREADS=8
SIGNOFF_ARGS=--record`` rebuilt it from a clean tree and ran the whole
sign-off and the own checks on commit 7cbfe8d (7f26227 plus documents):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 447 s
   PASS  bench        16 of 16 items passed, 247 s
   PASS  mutants      2 of 2 items passed, 1149 s
   PASS  ir           2 of 2 items passed, 1351 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sirente_bpu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run 07 (fa2c54b)
     - run 08 (7cbfe8d)
   * - setup slack, SS ``func``
     - +126.4 ps
     - +130.7 ps
   * - hold slack, FF
     - +5.86 ps
     - +4.32 ps
   * - worst path from ``rst_n``, SS
     - +137.6 ps
     - +130.8 ps
   * - worst path into ``pc``, SS
     - not read
     - +143.4 ps (from ``rst_n``)
   * - cells, synthesized / placed
     - 38,351 / 57,850
     - 38,204 / 58,230
   * - cell area
     - 9,932.6 um2
     - 9,942.8 um2
   * - static drop
     - 1.37% (9.58 mV)
     - 1.37% (9.58 mV)
   * - insertion / skew at SS, own check
     - 313.9 / 64.6 ps
     - 311.8 / 58.1 ps
   * - SLVT share
     - 0.50%
     - 0.44%
   * - power (workload, TT)
     - 58.32 mW
     - 58.37 mW
   * - mutants caught, all / control
     - 26 of 30 / 18 of 20
     - 26 of 30 / 18 of 20
   * - coverage, lines / branches
     - 100% / 99.1%
     - 100% / 99.1%

The override's F3 paths end in ``pc`` or the FTQ, and no path in the block has
less than +130.7 ps, so F3 fits without the F4 fallback that R14 strikes.
The surviving mutants are the six of run 07 (20, 28, 30, 31, 93, 103), and the
mutant score over all modules sits exactly at its bar of 26 of 30.

Not checked: ``update_whole`` sees at the ports only the BTB and ITTAGE rows
of the whole update. That the TAGE and corrector rows were written in the same
write was seen only in a simulation trace. The history check of
``redirect_keep`` relies on TAGE having learned the branch, so it is a test
and not a proof. In ``update_whole`` the measured update landed only after the
next lookup of its row, because two older updates stood ahead of it and an
update below three buffered entries waits for idle ports.

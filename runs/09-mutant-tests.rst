Run 09: tests for three surviving mutants
=========================================

Run 08 left six mutants alive, and the score over all modules sat exactly at
its bar of 26 of 30. Two bench runs were added for the survivors that the
interface can observe:

- ``commit_offered`` holds fetch at the last FTQ entry, commits every older
  block, then commits the block on offer and sends one more commit. The
  interface accepts a commit of an offered block and ignores a commit that
  finds no offered entry, so ``CNT_COMMIT`` must move by exactly one. Mutant 30
  wraps a pointer from entry 31 to entry 2, and its extra commit retires an
  entry that was never offered.
- ``corrector_history`` turns TAGE off and trains a branch that repeats the
  newest history bit, so its two corrector counters decide its direction, and
  then swaps the direction in both histories. The specification's "TAGE off,
  corrector on" guarantee requires no misprediction once trained. Mutant 103
  writes a stale corrector row when the buffer is empty and the ports idle,
  and mutant 28 jumps a falling way-0 counter from 96 back to 127.

Each run was first checked on a copy of the RTL with its mutant:

.. list-table::
   :header-rows: 1

   * - mutant
     - real RTL
     - mutant copy
   * - 30
     - held block at entry 31 committed and the commit after it ignored, 3 times
     - cycle 4013: CNT_COMMIT moved by 2, expected 1
   * - 103
     - follower 0 errors in both windows
     - cycle 12788: follower 10 errors in 122 runs
   * - 28
     - follower 0 errors in both windows
     - cycle 32219: follower 60 errors in 122 runs, second window

``signoff run signoff/sirente_bpu.toml`` on commit 7fefe15, on the routed
database of run 08 (RTL, constraints and flow unchanged), compared its figures
with runs/signoff.csv and passed:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1138 s
   PASS  gatesim      24 of 24 items passed, 967 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS sirente_bpu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - run 08
     - run 09
   * - mutants caught, all
     - 26 of 30 (86.7%)
     - 28 of 30 (93.3%)
   * - mutants caught, control
     - 18 of 20 (90%)
     - 19 of 20 (95%)
   * - coverage, branches
     - 99.1%
     - 99.7%

Three mutants survive. Mutant 20 starts a new not-taken TAGE entry at counter
2 instead of 3. Both predict not taken, and the two differ only in the
use-alternate policy, which the specification leaves open, so no guarantee
tells them apart. Mutant 31 inverts way 3's corrector threshold at counter
value 4. A test would need a branch in BTB way 3 with the bimodal counter at 2
before a taken run, and none was written. Mutant 93 drops an F2 history write
that F3 repeats before any read, and is probably equivalent.

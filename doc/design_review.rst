Sirente-BPU design review
=========================

The plan was reviewed before any design work, from the requirements and the
plan alone. Each finding below comes with the case that broke the plan. The plan was then fixed, and the
specification carries the fixes. Bench runs are named by their ``+test=NAME``
argument, and each prints ``FIGURE override_bubbles`` and
``FIGURE redirect_cycles`` when it sees an override or a redirect.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - Every commit queued a read and a write on a single-port table while F1
       read every table each cycle. The four-row buffer filled after four
       commits and stayed full, so throughput was at most 67%, and a commit,
       which can't be refused, overflowed it with no defined outcome.
     - Only rows that change are queued, using the FTQ metadata. The engine
       takes the ports from three rows on. A commit that finds the buffer full
       drops its update and counts it in ``CNT_DROP``.
     - ``+test=workload`` (throughput of 100), ``+test=commit_flood``
   * - R2
     - high
     - With the buffer full at a redirect in cycle *r*, the engine took the
       ports in *r* + 1, and the block came at *r* + 6 against *r* + 4. An
       override slipped the same way to four bubbles.
     - The first F1 after a redirect, a correction or an override always gets
       the ports.
     - ``+test=buffer_full_redirect``
   * - R3
     - high
     - A correction for entry 7 met a back-end redirect on entry 3. The
       correction won the next cycle, restored history from the flushed entry
       and squashed the redirect's block. Index checks fail because entries are
       reused.
     - Epochs on ``fetch_epoch`` and ``fetch_pd_epoch``. Stale corrections are
       dropped, and a back-end redirect clears a registered correction.
     - ``+test=correction_race``
   * - R4
     - medium
     - With the FTQ full, a block waited in F2 while the engine used the idle
       ports, so its compares ran on the engine's row.
     - F2 compare results are captured in the first stall cycle.
     - ``+test=stall_capture``
   * - R5
     - high
     - Initialization held every port for 256 cycles, so a redirect waited
       about 258 cycles and the boot redirect could be lost. A row read just
       before the clear was written back after it.
     - Prediction runs during initialization with every lookup missing and the
       override off. Redirects and commits are accepted. The buffer is emptied
       at the start and updates are dropped until the end.
     - ``+test=init_traffic``, with the boot redirect in the first cycle after
       ``rst_n``
   * - R6
     - medium
     - A redirect on the youngest entry of a full FTQ made the tail equal the
       head, so the full queue read as empty and the new block had no entry.
     - Pointers carry a wrap bit. The new block waits in F3 for a commit.
     - ``+test=ftq_full_redirect`` at ``FTQ_DEPTH`` 32, and at 24 by
       ``make bench-depth24``
   * - R7
     - medium
     - A write served in cycle *n* raised acknowledge in *n* + 1 and ``rst_n``
       cleared it in *n* + 2. The ``reg_clk`` synchronizer caught the pulse
       about 12% of the time, so the write's outcome was random.
     - The ``clk`` side holds acknowledge and read data until the synchronized
       request falls, and ``rst_n`` does not clear them. The reset then
       returns the registers to their reset values.
     - ``+test=reg_reset,reg_access``, with ``rst_n`` and ``reg_rst_n`` each asserted at
       several phases of a write and a read, and an access in the first cycle
       after each reset
   * - R8
     - high
     - Restoring history, folded copies and return stack in the redirect's own
       cycle took about 445 ps against about 410 ps left by the 640 ps port
       budget.
     - Only the redirect's valid and target reach ``pc`` unregistered (about
       175 ps). The restore happens in *r* + 1 and reaches the F1 hash through
       a bypass.
     - Placed timing of the ``be_redirect`` paths and of the bypass at SS
       (runs/02: 170.0 ps of slack on the redirect target's path into ``pc``),
       and the redirect cycles of every bench run
   * - R9
     - medium
     - A serial F3 (provider select, corrector sum, target, compare, F0 mux)
       took about 1,264 ps and 33 gate levels against about 1,141 ps.
     - F2 precomputes corrector results and target compares, so F3 is one-hot
       selects. An F4 override at exactly three bubbles is the fallback.
     - Placed timing of the override path at SS (runs/02: no path of the F2 or
       F3 stages has under 163.8 ps of slack), and the override bubbles of
       every bench run (2 at most)
   * - R10
     - medium
     - The latency goals were read from the workload run alone, so a directed
       run that saw 258 cycles still passed.
     - Every run prints both figures, and the locked goals hold the worst
       override bubbles to 3 and redirect cycles to 4 over all runs.
     - The locked sign-off goals
   * - R11
     - medium
     - In ``shift`` the functional ports had no locked budget.
     - The locked limits give them the same budgets in ``shift`` as in
       ``func``.
     - ``signoff run --early`` in both modes
   * - not taken
     - not rated
     - The cells ceiling of 100,000 was questioned against the planned 50,000.
     - None. It is a ceiling, and synthesis settings alone move the count by
       half. ``FTQ_DEPTH`` is set at the first synthesis to meet the planned
       size.
     - The cell count in the README
   * - not taken
     - not rated
     - Insertion delay and skew were proposed as sign-off goals.
     - None. The sign-off command's figures leave out the macro clock pins, so
       the project's own script measures both with those pins included.
     - The project's clock script on the routed database

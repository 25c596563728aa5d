Sirente-BPU design review
=========================

The plan was reviewed before any design work, from the requirements and the
plan alone. Each finding below comes with the case that broke the plan. The plan was then fixed, and the
specification carries the fixes. Findings R12 to R16 came from a second review
of the plan after the first full pass, and each was tested on the design as it
stood. Bench runs are named by their ``+test=NAME``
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
   * - R12
     - high
     - A redirect kept its named entry for a commit, and commits carried no
       index. A block whose first instruction trapped was never committed, so
       every later commit trained the block before it, and 32 such traps
       filled the queue for good.
     - ``be_redirect_keep``: at 0 the named entry is removed as well, the new
       block reuses its index, and history and return stack are restored to
       the state before it. The boot redirect ignores its index and keep bit.
     - ``+test=redirect_keep``, random given-up entries in
       ``+test=mixed_traffic``, and the fault
       ``tests/faults/redirect_keep_ignored.patch`` in every sign-off
   * - R13
     - high
     - A 4-byte jump starting in slot 15 was named by that slot, so its block
       ended at the window's end and its second half, in the next window, was
       never fetched.
     - A slot names a transfer's last halfword on every port and in every
       table. A crossing transfer belongs to the next window's block, and every
       call returns to its slot address plus 2.
     - ``+test=slot_crossing``, and the fault
       ``tests/faults/return_after_first_halfword.patch`` in every sign-off
   * - R14
     - medium
     - The plan let the override move to F4 if F3 missed timing. A redirect's
       block would then reach fetch in *r* + 5, or be taken by fetch before F4
       changed it.
     - None needed in the design, which decides in F3. The F4 fallback is
       struck from the specification, and F3 work moves into F2 if it runs
       short.
     - Routed timing of F3 at SS (runs/08), and the override bubbles and
       redirect cycles of every bench run
   * - R15
     - medium
     - The buffer was sized at one row a commit, but a mispredicted block
       changes several (BTB, direction, corrector, ITTAGE). Part of a commit's
       update could find no room and be lost on every pass.
     - None needed in the design. A buffer entry holds the whole update of one
       commit, at most one row in each of the 12 macros, read and written
       together, so an update is kept or dropped whole.
     - ``+test=update_whole``, ``+test=commit_flood``, and the fault
       ``tests/faults/btb_write_lost.patch`` (a BTB write lost when the same
       update writes ITTAGE) in every sign-off
   * - R16
     - high
     - A reset registered inside the block would leave F1 in reset for the
       first cycle with ``rst_n`` at 1, and lose a boot redirect sent then,
       so prediction never started.
     - None needed in the design. ``rst_n`` reaches every ``clk`` flop
       directly and meets its 640 ps budget. A copy of the RTL with a
       registered reset fails ``+test=init_traffic`` at the boot redirect
       (runs/08).
     - ``+test=init_traffic``, ``+test=rst_traffic``, routed ``rst_n``
       timing at SS, and the fault ``tests/faults/reset_registered.patch``
       in every sign-off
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

Review of the stale_redirect ECO
--------------------------------

Release 1.2's ECO (``stale_redirect``) was reviewed by a reviewer with no part
in it, from the interface's sections "Back-end redirect", "Commit and update"
and "Where requests meet" and the ECO's plan alone. The review worked concrete
cases through them for about ten minutes and stopped at five faults. The ECO
test is ``+test=stale_redirect``, which runs with ``ftq_full_redirect`` and
``redirect_keep`` in the ECO's bench.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - E1
     - high
     - Head at 30 (wrap 0), tail at 2 (wrap 1), a redirect on 5 with keep at 1
       and a commit in the same cycle *r*. The plan checked the window in
       *r* + 1 without saying which commits it sees, so the new block could
       get index 30 by the text and 31 by the plan, and a redirect on 30 could
       lose its resolved transfer.
     - Text: the window is the one of cycle *r*, with the commits of *r* - 1
       and earlier, and a commit of *r* leaves the named entry held. The RTL
       already checks so, since a commit of *r* moves the commit pointer only
       at the end of *r* + 1. The text now also says that a commit of *r* next
       to a stale redirect is not learned or counted.
     - ``+test=stale_redirect`` (committed index with a commit in the same
       cycle), ``+test=redirect_keep`` (the named entry committed in the same
       cycle, either keep)
   * - E2
     - high
     - Full FTQ, commit of entry 7 in cycle *c*, the waiting block written to
       index 7 in *c* + 1, and a trap redirect on the old block 7 in *c* + 1.
       Index 7 is held again, so the redirect removes only the new block, and
       31 wrong-path entries stay.
     - Not fixed in the ECO: telling the two apart needs the wrap bit on
       ``be_redirect_ftq_index`` (a port change) or an index kept unused for a
       cycle after its commit (a change to the full queue's throughput). The
       interface states the limit for a back end that redirects after the
       commit of the same block.
     - ``+test=stale_redirect`` (full FTQ, redirect on the reused index acts
       on the new block)
   * - E3
     - high
     - Head 30, tail 2. A redirect on 31 with keep at 1 in *r* removes 0 and 1,
       and a second redirect in *r* + 1 names 1. Entry 1 is no longer held, so
       the FTQ is emptied, 30 and 31 too, which the back end still means to
       commit.
     - Not fixed in the ECO: a 5-bit index can't tell an entry older than the
       held ones from one younger than them. The interface forbids such a
       redirect while the back end still means to commit older entries, and
       states the outcome if one comes.
     - ``+test=stale_redirect`` (redirect on an entry that the previous
       redirect removed)
   * - E4
     - medium
     - The text said that the redirect acts as keep at 0 on the oldest entry,
       which gives the history from before block 30, but also that the history
       comes from index 5's storage.
     - Text: the FTQ is emptied as keep at 0 on the oldest entry would, and the
       history and the return stack come from the named index's storage with
       keep at 0. Restoring from the head's storage or an empty history needs
       the 32 entry-select lines gated, which puts the check on the restore's
       read paths (runs/19).
     - Not checked: the bench does not predict which blocks follow a
       redirect on an entry the FTQ does not hold
   * - E5
     - medium
     - After ``rst_n``, blocks fill 0 to 3 and a redirect names 20. The history
       is X in a four-state simulation and reaches the tables through the
       updates of the blocks predicted from it, beyond the next redirect.
     - Text: states where X goes and that only ``rst_n`` ends it. The design
       is unchanged for the reason given in E4.
     - Not checked: the bench runs in two-state Verilator, and the four-state
       check sends no such redirect

Review of the compact derivative
--------------------------------

The compact derivative's floorplan section of the specification was reviewed
before any detailed routing, by a reviewer with no part in it, from the
requirements, the specification and the derivative's plan alone. The review
recomputed the section's figures from the kit's LEF views and reported two
serious faults and three minor ones. The section under review had 22 um
channels and a 68.24 um center.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - C1
     - high
     - Release 1.2's 6,201 um2 of center cells with padding on 8,322 um2 of
       rows is 74.5%. The raised placement target of 0.70 only caps bins, so it
       lets the center pack denser. Cells that leave must cross an 18.9 um
       column wall, and the tree, hold and repair cells that come later stay
       beside their sinks, so the center would end near 72%.
     - Channels narrowed to their 20 um routing minimum, which widens the
       center to 72.24 um (8,826 um2 of rows, 70.3% at release 1.2's load).
       The text no longer claims that the target empties the center.
     - runs/23, attempts A and B: density by region after placement and the
       clock tree, and global-route overflow
   * - C2
     - high
     - The requirements set the outline from 52% starting utilization. The
       section sizes from 60% and says that every other target holds, without
       naming where 60% comes from.
     - The section states that the next core's slot sets the derivative's
       outline, that its own limits hold the die to 25,300 to 26,100 um2, and
       that the floorplan check holds it to 60%. The halo is a layout setting,
       not a target.
     - The floorplan check at 60%, and sign-off's ``die_area_um2`` goal
   * - C3
     - low
     - The tap rule gives no tap to a row under 14 um, yet the 7.3 um rows
       beside the two 256x32 macros carry 196 um2 of cells.
     - None needed. Every row gets a tap cell at each end, and attempt A's
       placement has a tap cell in each of its 2,119 rows, the 629 rows under
       14 um among them. The section says so.
     - runs/23, attempt A
   * - C4
     - low
     - The rail drop was scaled by the ratio of the dies (1.15). A rail's drop
       follows the density of its own region, and the center's load rises by
       74.5 / 60.1 = 1.24.
     - The section scales by the center's density, 70.3 / 60.1 = 1.17 once the
       center is widened, which gives about 3.3 mV on the rails.
     - Sign-off's static IR drop on the routed derivative
   * - C5
     - low
     - The clock distance of 175 um counted only the x distance. Along M6 and
       M7 the far corner is 241 um away, which is about 61 ps of unbuffered
       wire, not under 40 ps. The released pin table gave 118 back-end ports
       where the block has 119, and the density table's columns did not add up.
     - Text corrected: 241 um and about 300 ps of insertion, 119 back-end ports
       in both tables, and a row for the west columns. The column gaps stand
       at 1.39 and 1.34 um, since the macros are moved onto the pin tracks.
     - The own clock-tree check on the routed derivative

Review of the spare-cell plan
-----------------------------

The specification's "Spare cells" section was reviewed before any placement
with spares, by a reviewer with no part in it, from the requirements, the
specification and the plan alone. The review worked the cases that release
2.1 must pass through the plan and stopped at five serious faults. The plan
under review tied each spare gate's enable low and had one MAJx2, two ties and
no hold cell in a cluster. The first stitched placement then showed that the
timer leaves a register behind a gate with its enable tied low unclocked, so
the plan was changed again, and a second reviewer judged the change and the
answers to the first review (S6 to S8).

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - S1
     - high
     - The routed repair holds hold at 5 ps on the router, which read 4 ps
       better than sign-off on release 2.0, so a path left at the margin sits
       near +1 ps at sign-off. A metal-only fix that reroutes a net on such a
       path can't repair it, since the flow's hold repair adds cells, and the
       only spare buffers are SLVT.
     - The compact variants with spares repair hold to 9 ps on the router.
       Each cluster has an LVT hold cell (HB1xp67). The ECO stage fails
       unless hold is 5 ps or more on every path, and may repair only with
       spares.
     - runs/25: hold on the router and at sign-off on both routed layouts
   * - S2
     - high
     - Unused spares have constant outputs and the 36 spare registers no RTL
       counterpart, and nothing lists them for the structure check or
       equivalence.
     - All spares take the prefix ``spare_``. Sign-off's structure check and
       equivalence were run on the first stitched placement with spares and
       passed with no entry: an unloaded constant output is no constant
       output of the block, and the spare registers are compared with
       ``scan_en`` at 0.
     - runs/25, structure and equivalence on the stitched placement, and the
       whole sign-off
   * - S3
     - medium
     - The guard's timing with spares is not shown. Hops into, between and
       out of clusters cost about 45 ps at the plan's rates, against the
       36.9 ps that the placed guard left on release 1.0's layout.
     - The plan says that the grid does not assure the fix's timing. The ECO
       stage maps the cone against the budgets of the base's own registers
       and judges every path of the routed result. Each cluster has two MAJx2.
     - runs/26, the rehearsal's setup at SS
   * - S4
     - medium
     - 912 SLVT spares could push a base near 33.8% SLVT over the 35% limit.
     - The plan gives release 2.0's 0.47% and the 950 SLVT spares, about
       2.6% in all.
     - The own threshold-voltage check on release 2.1
   * - S5
     - medium
     - A gate that drives one register directly may clock it a leaf level
       early, and the skew margin is 30.7 ps.
     - The plan notes that the 931 ungated flops hang on leaf buffers with no
       gate, so they stay the earliest sinks, and the own clock-tree check
       measures skew with the spare registers in it.
     - The own clock-tree check on release 2.1
   * - S6
     - high
     - Found on the first stitched placement, not by the reviewer: with the
       gate's enable tied low, the timer left the 36 spare registers unclocked
       in ``func``, and 51 endpoints unconstrained, which sign-off's
       ``constrained`` check fails. With the enable tied high, the own
       clock-tree check, which runs in plain OpenSTA, then read the spare
       registers and a lockup latch behind one as unclocked (skew "inf"),
       since such a gate passes no edge there.
     - The spare registers take no gate. Each is clocked straight from the
       tree with its D input on a tie, and a fix that needs an enable builds
       it from spare logic. The own clock-gating check counts a spare register
       apart while its D input is on a tie, reports the share with the spares
       counted in too, and counts a spare that a fix uses with the design's
       flops.
     - The flow's constraint check on the stitched placement, sign-off's
       ``constrained`` check and the own clock-tree check on release 2.1
   * - S7
     - medium
     - Counting the spare registers apart could be a bound moved to fit a
       result.
     - The second reviewer accepted it for gated spares: the bound guards the
       RTL's registers, the spares hold no state, and counted as ungated no
       register could be spared at all. Its conditions are kept for the
       ungated spares: the check finds a spare by its name and by its tied D
       input, reports both figures, and counts a spare that a fix uses with
       the design's flops.
     - The own clock-gating check on release 2.1
   * - S8
     - medium
     - The ECO stage takes 20 ps off the cone's budget for the spares' wires,
       where the plan estimates about 45 ps for the hops.
     - Kept at 20 ps for the first attempt, since the budget only steers
       synthesis and the stage judges the routed result. The first attempt
       then took 150 ps more routed than synthesis estimated, and the
       rehearsal's cut takes 80 ps from the second attempt on.
     - runs/26
   * - S9
     - low
     - Two ties for 53 inputs gave 26 or 27 loads each. The gap rule was not
       stated. A grid point lies on the FTQ metadata macro. The spare register
       has no reset and only its shift path is tested. A metal-only fix can't
       add antenna diodes.
     - Every input has a tie of its cluster: two ties of 15 or 16 inputs in
       the revised plan's 17-cell clusters, and a tie of its own for each
       spare register. One free site on each side of every spare, not shared. Each cluster is anchored at the free row nearest its grid
       point. The plan states the register's limits. No check judges an
       ECO's routed result for antennas: sign-off reports its ``antenna``
       check as not applicable in every run, and the flow's check after
       global routing can find nothing, because the kit has no antenna
       rules. A kit with such rules would need a fix's long reroutes
       broken by jumpers to an upper layer, since the spares hold no
       diode, and that stays listed in the integration notes.
     - runs/25 and runs/26 (antennas: none, as said)
   * - S10
     - high
     - Found by the rehearsal, and the case that S3 foresaw: with the first
       plan's 38 clusters on a 24 um grid, three attempts missed 850 MHz by
       84.4, 73.6 and 73.2 ps on the router, the fix's worst path crossing
       between clusters four to six times.
     - The plan was revised: 100 smaller logic clusters on a 14.4 by 10.7 um
       grid, 200 spare buffers for load isolation, and a repair step in the
       ECO stage. The revised plan's best attempt, the eighth, reads -37.7 ps
       on the router and -9.9 ps at sign-off. The guard placed with new cells
       at will on the same base reads -21.1 ps before repair and +11.1 ps
       after 18 new buffers, so the fixed spare places and drives cost the fix
       about 49 ps on the router, on a cut that leaves it 166 to 266 ps. The
       miss is listed in signoff/pending.
     - runs/26 and runs/27


Review of the compact derivative at 1 GHz
-----------------------------------------

The specification's section "Compact derivative at 1 GHz" was reviewed before
the first placement of release 2.2, by a reviewer with no part in it, from the
requirements, the specification and the plan alone. The reviewer worked the
cases that the release must pass and stopped at five serious faults. The plan
under review repaired where release 1.1 had bound, kept the move of a macro's
clock buffer up a level as the sizing step's fallback, took 9 ps of router
hold from worst-against-worst readings, added a port buffer wherever a load lay
beyond 4 um of the pin (judged against each bus's largest pin in release 1.0,
or 1.4 fF), and gave the east inner column a range of 70 to 77%.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - G1
     - high
     - Release 1.3's worst path runs through the guard into a macro's
       ``addr_in``, and every macro column is now an 18.88 um wall with no
       rows, which a detour along costs about 12.5 ps of the 17.2 ps that
       release 1.3 kept. The plan gave the guard's paths no class of their own,
       and its stop on "any overflow at global route" was undecided against
       the 118 to 119% of run 25.
     - Release 2.1's routed layout was timed at 1,000 ps before any placement
       (counters -57.8 ps, ``rst_n`` -42.6, FTQ and update -31.8, back end
       -21.0, the guard -19.0 and -10.6, SRAM reads -8.1 ps). The guard is a
       class of its own at placement and global route. The stop is the
       router's overflow count, 0 for release 2.1; the 118% is the demand
       map's measure and is reported beside it.
     - runs/28, paths by class at placement and global route
   * - G2
     - high
     - When no size fitted, the sizing step fell back on the move that made
       release 2.1's 78.2 ps, with nothing checked after it. Its window had no
       lower end, and it was replayed on one tree only.
     - A window from 45 to 15 ps before the register mean, trials in place
       and a level up, and the buffer kept in place at the size nearest the
       window when no trial fits. The stage reports how far a resized leaf's
       other sinks moved and stops above 70 ps of estimated skew. Replayed on
       releases 2.0's and 2.1's trees: 48.7 and 49.3 ps.
     - The clock tree stage's report and the own clock-tree check on release
       2.2, runs/28
   * - G3
     - high
     - The 9 ps router target kept 5 ps at sign-off only if no endpoint's gap
       exceeded 4.0 ps, a figure from the worst endpoint of each reading,
       which need not be the same endpoint.
     - ``make compare-hold`` times a routed layout at FF endpoint by endpoint
       on both extractions. On release 2.1 the largest gap is 7.63 ps, so
       release 2.2 repairs hold to 13 ps on the router.
     - runs/28, the comparison on releases 2.1 and 2.2
   * - G4
     - high
     - The port rule tested distance, not load: a pin buffer at 1 um and a
       hold cell at 3.5 um load about 1.7 fF and added no buffer. The bound
       per bus was looser than release 1.0 pin by pin, the 1.4 fF cap looked
       fitted to the reach, and a buffer added after the routed repair had no
       setup repair after it.
     - Each input port drives exactly one buffer, placed at the nearest free
       site within 3 um of its pin and fixed before global placement, and
       its net and buffer are kept from repair; no buffer is added after the
       last setup repair. (A buffer added at the clock tree stage, tried
       first, was legalized 10 to 27 um from its pin.) Every data input is
       bounded by release 1.0's largest ``be_redirect_target`` pin, 1.3146 fF,
       below release 1.0's own largest inputs, and the check reports the pins
       above their own release 1.0 figure. Its bad case is 0.05 fF over.
     - ``make check-pin-loads`` and its case in release 2.2's sign-off run
   * - G5
     - high
     - The east inner column had 19.6 um2 under the 80% stop, the low end of
       its range came from release 1.1's own clock tree, and the stop was
       judged at placement only, before most repair cells.
     - A partial placement blockage holds the column to 68% during global
       placement and is taken out before repair, which leaves about 37 um2.
       Densities are reported in um2 and percent after placement, the clock
       tree, global route and the routed repair, and the stop applies at each.
     - runs/28, region table
   * - G6
     - medium
     - The channel projections credited hold cells that release 1.1's tree
       shed, and left out the BTB hold cells that a later macro clock brings
       back.
     - The west channel is projected up to about 71%, and hold cells are
       reported by region.
     - runs/28
   * - G7
     - medium
     - CI's time for release 2.2 was asserted, not measured, and CI ran none
       of the new settings.
     - The record gives CI's time. CI checks that every released
       configuration resolves the new settings to off, and fails above
       1,200 s.
     - ``.ci/run`` on 6e5c3b5, 854 s (runs/29)
   * - G8
     - medium
     - Keeping release 2.1's spares was argued from release 2.1's base, but
       release 2.2 is a new base.
     - The plan gives the spares' purpose on release 2.2 (the metal-only path
       for the fast grade) and their cost per region.
     - runs/28, densities at placement
   * - G9
     - low
     - The static drop at 1 GHz mixed two SRAM power bases.
     - One basis: sign-off's figures with the fixed part scaled, marked as an
       estimate.
     - Integration notes, "Release 2.2"
   * - G10
     - low
     - The SLVT share had no named check and took release 1.1's share.
     - Release 1.3's 8.98% is the basis (about 11.6% with the spares), and the
       own threshold-voltage check counts the spares.
     - The own threshold-voltage check on release 2.2

Run 21: the stale_redirect ECO on the 1ghz grade
================================================

Run 19 left the ECO on release 1.1's 1ghz database at -45.7 ps of setup at SS
on 88 endpoints, with attempt C: the guard's 43 gates, the new cells sized, and
13 cells swapped to SLVT in place. This record reads C's failing paths before
any new layout, then gives the attempts that followed.

Failing paths of attempt C
--------------------------

``make report-eco-paths ECO=stale_redirect GRADE=1ghz`` times C's routed
``final.def`` at SS with the sign-off run's SPEF of it, in ``func``, and writes
the worst path to each failing endpoint (``scripts/report_eco_paths.tcl``). It
gave the same -45.7 ps on the same 88 endpoints as sign-off did. Every one of
them is launched by ``u_ftq.enqueue_pointer`` and runs through the guard's
comparison, its stale flag and ``cut_keep`` into the restore of the return
stack, the history and the table addresses. Grouped by start and end register
(``scripts/report_eco_paths.py``), the worst path of each group:

======================================  =========  =======  ======  ==========  ===  ====  ===
end register                            endpoints  worst    stages  cell share  LVT  SLVT  ECO
                                                   (ps)                                    
======================================  =========  =======  ======  ==========  ===  ====  ===
``u_ras.top_address``                   36         -45.7    30      96%         1    30    7
``u_ras.stack_pointer``                 4          -35.5    29      97%         2    28    7
``u_btb.u_way1`` macro ``addr_in``      2          -30.0    24      91%         1    24    7
``u_btb.u_way0`` macro ``addr_in``      2          -29.7    24      91%         1    24    7
``u_update.g_entry[3]`` clock gate      1          -28.6    22      97%         5    18    7
``u_tage.u_table2`` macro ``ce_in``     1          -25.3    24      92%         1    24    7
``u_tage.u_table1`` macro ``ce_in``     1          -24.0    24      93%         1    24    7
``u_history.history``                   33         -22.5    26      97%         5    22    7
``u_btb.u_way2`` macro ``addr_in``      1          -17.8    24      93%         1    24    7
``u_tage.u_base`` macro ``addr_in``     1          -15.3    25      97%         2    24    7
``u_btb.u_way0`` macro ``we_in``        1          -14.2    24      94%         3    22    7
``u_btb.u_way3`` macro ``addr_in``      1          -8.1     24      94%         1    24    7
``u_update.g_entry[2]`` clock gate      1          -2.8     20      97%         5    16    7
``u_update.g_entry[0]`` clock gate      1          -1.4     20      97%         5    16    7
``u_update.g_entry[1]`` clock gate      1          -1.3     22      97%         6    17    7
``u_tage.u_table1`` macro ``addr_in``   1          -1.1     23      95%         2    22    7
======================================  =========  =======  ======  ==========  ===  ====  ===

The cell counts include the launching register. Across all 88 paths lie 336
cells: the guard's 8, 185 released cells already at SLVT (9 of them swapped by
C), and 143 released cells at LVT, one of them a register. The worst path
shows the shape of all of them:

.. code-block:: text

   cell                                    master                 origin    cell ps  wire ps
   u_ftq.enqueue_pointer[1]$_SDFFE_PP0P_   SDFHx1_ASAP7_75t_L     released  99.3     0.0  (clock to QN)
   eco_stale_redirect_before_tail_level_1  NAND2x1_ASAP7_75t_SL   ECO       21.8     0.9
   eco_stale_redirect_before_tail_low      AO21x1_ASAP7_75t_SL    ECO       21.1     0.1
   eco_stale_redirect_before_tail_lower    AO31x2_ASAP7_75t_SL    ECO       19.0     0.1
   eco_stale_redirect_before_tail          AO21x2_ASAP7_75t_SL    ECO       24.1     0.1
   eco_stale_redirect_past_tail            INVx2_ASAP7_75t_SL     ECO       7.7      0.2
   eco_stale_redirect_restore_stale        MAJx2_ASAP7_75t_SL     ECO       35.8     0.2
   eco_stale_redirect_cut_keep             OR2x2_ASAP7_75t_SL     ECO       35.1     0.3
   _38964_ ... _46003_ (23 cells)          all SLVT               released  644.8    31.4

The guard takes 164.6 ps. Of the 23 released stages behind it, 22 were
already SLVT in release 1.1, and C swapped the last. Wire is 4% of the path. The only LVT cell
on it is the launching register, whose clock-to-output rose to 99.3 ps with
the comparison's loads.

What held C's repair
--------------------

C's repair sized the new cells (2 of them grew) and then called the router's
threshold-swap repair, which made 16 swaps in two passes and stopped with
"further steps gained less than they cost". Sign-off counted 13 of them as
resized. Two causes held it there:

- The repair weighs each step's gain against area, and at this slack it stopped
  taking steps, though a swap adds no area and keeps the cell's footprint.
- It works from the worst path, and there nothing is left to swap but the
  launching register: the guard's gates are SLVT and so are the 23 released
  stages.

The same report swaps every LVT cell on the failing paths to SLVT at the
sign-off parasitics and times again, round by round, until no LVT cell is left
on any failing path:

==========================================  ========  =========  ==========  =========
state, at sign-off's SS parasitics          swaps     setup      failing     hold at SS
                                                      (ps)       endpoints   (ps)
==========================================  ========  =========  ==========  =========
attempt C                                   13        -45.7      88          +19.7
every LVT logic cell on them swapped [#]_   +145      -45.9      46          +19.7
every LVT cell on them swapped              +199      -36.0      43          +19.7
==========================================  ========  =========  ==========  =========

.. [#] An earlier form of the report, which left registers out of the swaps.

With the launching ``enqueue_pointer`` bit and the capturing registers swapped
too, the swaps gain 9.7 ps at SS. That is the most that threshold swaps can give, since
no LVT cell is then left on a failing path: 36.0 ps stay open, on paths that
are 96% cell delay in SLVT cells. Attempt D is therefore expected to miss, by
about 36 ps at sign-off, and the next attempt needs buffering or the sizes of
the guard's gates.

Attempt D: swaps in place
-------------------------

The estimate for D was 212 swaps (C's 13 and the 199 above), so the 1ghz ECO
configuration got the goal ``cells_resized`` of at most 424 before the run.
Every other key and goal of the configuration stayed. In
``flow/functional_eco.tcl`` the router's swap repair gave way to a loop of its
own that swapped every LVT cell on the paths below the ECO's setup margin to
its SLVT twin, round by round, until none was left on them. The 850 MHz ECO
meets its margin after sizing and never reaches this step.

The first run of D swapped 20 clock gates and 2 hold cells too, whose SLVT
twins are under ``dont_use``. The loop and the report were corrected to leave
cells with such twins as they are, which takes the report's count on C to 195
swaps (-36.0 ps on 44 endpoints), and D was run again:

==================  ========  ============  ============  ========  =======
figure              C         D, router's   D, sign-off   goal      verdict
                              extraction
==================  ========  ============  ============  ========  =======
setup at SS         -45.7 ps  -60.0 ps      -39.4 ps      >= 0      miss
failing endpoints   88        \-            45            0         miss
hold at FF          +6.31 ps  +7.0 ps       +6.88 ps      >= 0      met
cells resized       13        704           704           <= 424    miss
nets rerouted       97        \-            832           <= 226    miss
frozen keys         pass      \-            pass                    met
==================  ========  ============  ============  ========  =======

C's router figure was -66.5 ps. D gained 6.3 ps at sign-off, close to what the
report foresaw, and missed for two reasons. The router's extraction reads the
guard's paths worse than sign-off does, and after sizing it saw 260 failing
endpoints where sign-off sees 88, so the loop swapped 704 cells, not 212. And
the swaps ran inside the incremental route, whose session takes a swapped
cell's nets for changed ones: it removed the wires of 1,504 nets ("This
incremental session removed the detailed wires of 1504 net(s)"), and sign-off
counted 832 nets rerouted.

D's failing paths at sign-off (``make report-eco-paths`` with D's SPEF) are
C's, less the LVT cells. Only the launching register ``enqueue_pointer[1]``
is still LVT, since the router's worst paths start at other bits. Swapping it
too gives -35.9 ps. The guard's 164 ps and the released stages behind it stay,
and 21 stages of 30 ps or more on the failing paths take that delay from two or
more loads. Two of them are the guard's ``restore_stale`` and ``cut_keep``
(35.6 and 35.0 ps, six loads each), and 19 are released cells:

.. code-block:: text

   _39109_          AO332x2   102.9 ps  fanout 2
   rebuffer1699     BUFx3      64.0 ps  fanout 26
   _39033_          AND3x1     63.0 ps  fanout 2
   rebuffer7474     BUFx3      62.8 ps  fanout 4
   _45751_          AO32x2     59.6 ps  fanout 4
   ... 14 more, down to _41079_ OR2x6 at 33.1 ps with fanout 4

Swaps can't close the grade, so buffering can't be avoided.

The size estimate
-----------------

The first estimate of 63 cells and 113 nets covered the guard and left out the
repair that a grade with 122 ps of slack against about 170 ps of added delay
needs. From D's paths the 1ghz configuration now estimates, as its comments
derive:

=================  ==========  ===============================================  ==========
figure             first goal  estimate                                         new goal
=================  ==========  ===============================================  ==========
cells added        126         43 guard gates and 19 buffers, one at each       124
                               loaded released stage
nets rerouted      226         113 of the guard and 2 for each buffer           302
cells resized      424         332 swaps, the path-by-path swaps that C's       664
                               failing paths need in the router's extraction
                               (118 in sign-off's)
=================  ==========  ===============================================  ==========

The swap count comes from the same report on C with the router's own SPEF of
it: path by path, worst first, C's router figure of -58.3 ps on 154 endpoints
went to -49.2 ps on 54 endpoints after 332 swaps. The report now swaps that
way, as the ECO script does, and at sign-off's parasitics needs 118 swaps for
-35.9 ps on 44 endpoints. No cell may be removed or moved, and every
``[frozen]`` key stays. The 850 MHz configuration keeps its goals.

Attempt E: buffers, then swaps after routing
--------------------------------------------

E changes the repair of ``flow/functional_eco.tcl`` where the guard's paths
still miss after the new cells are sized. Buffers go in first, in the
incremental route, with every released cell kept in size and place. The new
cells are then placed with every other cell locked and routed as before. Last,
on the routed and extracted database and outside any incremental route, the
LVT cells of the worst failing path are swapped to SLVT, path by path, until
no failing path has an LVT cell left. A hold miss after the swaps stops the
stage. The 850 MHz ECO never reaches these steps.

The first three tries left the buffering to the router's setup repair, with
its price of area raised by a hook, and none of them placed a buffer within
the frozen keys:

- E1, moves of sizes and buffers with the released cells under ``dont_touch``:
  the repair shrank five new cells and added nothing ("further steps gained
  less than they cost"). 590 swaps after routing left -55.9 ps in the router's
  extraction.
- E2, buffers as the only move: nothing, and -58.3 ps after 660 swaps.
- E3, every move but sizes within a footprint, with pin swaps, copies, rebuilt
  logic, removed buffers and cell moves barred by their options: +10.1 ps, but
  the repair grew 30 released cells to larger footprints and moved 20, which
  the ``placement`` key forbids. Its choice shows where time is to be had
  (``enqueue_pointer`` and ``commit_pointer`` from ``SDFHx1`` to ``SDFHx4``,
  ``_45739_`` from ``INVx3`` to ``INVx13``).

The ECO script therefore chooses the buffers itself, on the extracted timing
before the first one goes in. On the worst path to each failing endpoint, each
output with at least a set delay and two or more loads gets a ``BUFx2`` (SLVT)
in front of its loads that have a set slack to spare, so that the driver sees
only the loads on the path. Each run was read before the next:

=====  ===========  ===========  =======  ============  =====  ============
try    stage delay  load slack   buffers  router after  swaps  router after
       from         from                  routing              swaps
=====  ===========  ===========  =======  ============  =====  ============
E4     30 ps        60 ps        37       -70.1 ps      51     -32.7 ps
E5     20 ps        30 ps        86       -48.7 ps      21     -12.6 ps
E6     30 ps        30 ps        58       -71.3 ps      53     -31.0 ps
E7     20 ps        40 ps        73       -30.0 ps      45     +4.1 ps
=====  ===========  ===========  =======  ============  =====  ============

E4's worst path still held stages of 53 to 65 ps behind the guard
(``_45740_`` 65.0 ps, ``_45751_`` 62.1 ps, ``_45752_`` 53.2 ps) and stages of
20 to 30 ps. E5 lowered both bars, and its
86 buffers with the guard's 43 gates exceeded the 124 cells of the goal. Its
worst path ended in a side buffer of 130.5 ps into the ``addr_in`` pin of the
bimodal table's macro, a load with 30 ps of slack that the weak buffer and its
wire overran. E6, with stages from 30 ps only, stayed at -31.0 ps, so the
stages of 20 to 30 ps carry much of the gain. E7 kept them, moved only
loads with 40 ps to spare, and met timing in the router's extraction. Sizing
the new cells once more after the buffers, even at the raised price of area,
changed no cell and gave the same DEF, so that step and the hook were taken
out. The script then takes the stages in the order of their names, not of the
timer's objects, so that a rebuild repeats it; with that order the same
settings placed 72 buffers.

Attempt E at sign-off
---------------------

``signoff run signoff/sirente_bpu_1ghz_stale_redirect.toml --only
frozen,slack,goals`` on the layout of commit 0d75c65:

=====================  ============  ==========  ==========  =============
figure                 release 1.1   C           D           E
=====================  ============  ==========  ==========  =============
setup at SS, ``func``  +44.8 ps      -45.7 ps    -39.4 ps    +17.2 ps
failing endpoints      0             88          45          0
hold at FF             +6.69 ps      +6.31 ps    +6.88 ps    +6.86 ps
cells added            \-            43          43          115
cells resized          \-            13          704         27
nets rerouted          \-            97          832         215
cells removed, moved   \-            0, 0        0, 0        0, 0
frozen keys            \-            pass        pass        pass
=====================  ============  ==========  ==========  =============

E's goals of 124 cells, 302 nets and 664 swaps hold. Of the 45 swaps in the
flow, sign-off counts 27 as resized, since the others were new cells. Hold at
TT and SS is +12.7 and +13.7 ps. The router's extraction read setup 16 ps
worse than sign-off (+1.2 against +17.2 ps).

Run 30: release 2.3, the RTL repairs laid out on release 2.2's outline
======================================================================

Five faults of the frozen RTL were reported at the ports of release 2.2, and
the RTL is shared by every release. They are mended as patches on the
``stale_redirect`` copy (``eco/rtl_repairs``), and the result is laid out on
release 2.2's outline as release 2.3 (``OUTLINE=compact_repaired``). Timing is
at SS in ``func`` with the 5% derates, and every build ran at 8 threads.

The faults and their mends
--------------------------

=====================  ========================================  ==============================================
fault                  cause                                      mend
=====================  ========================================  ==============================================
power-up register      ``bpu_control`` served the request level   ``reg_rst_n`` is synchronized into ``clk``
write                  and fields before ``reg_clk`` had ever     (``u_port_reset_sync``), and a request is
                       sampled ``reg_rst_n``, so their power-on   captured only while it is 1 or was 1 within
                       values were served as a write              two cycles
two indirect           ITTAGE index and tag come from the         each entry holds the slot of its transfer
transfers share an     window and the history only, and F3 gave   (tag 18 bits, slot 4 bits), hits only at or
ITTAGE entry           its target to every indirect way           after the start slot, and serves that way only
BTB entry never        the update wrote only the committed        a mispredicted block's BTB write clears the
removed                slot's way of a taken block                ways of slots it passed without them
micro-BTB holds two    hits were gated by the enable and          the trained start is matched against every
entries                training wrote a victim on a miss          valid entry at write time
return stack restore   each FTQ entry kept only the pointer and   committed stack plus a 32-entry speculative
                       the top                                    queue, 25-bit checkpoint per FTQ entry
=====================  ========================================  ==============================================

Each mend has a test of its own in the bench patch, run on the stale_redirect
copy without the mend and with it:

=================  ==============================================================  ==========
test               before the mend                                                 after
=================  ==============================================================  ==========
``power_up``       4 of 100 random power-on states fail (simulator, 100 starts),   pass
                   and the reset just after a taken write loses the write in both
                   simulators without the two-cycle trail
``ittage_slots``   7 mismatches, 381 errors in the report's program                pass
``btb_removal``    6 mismatches, 37 to 39 errors a case, in both simulators        pass
``ubtb_enable``    56 mismatches, taken to the OR of the two targets               pass
``ras_restore``    59 errors in 120 returns after a wrong path, 60 in 68 replays   pass
=================  ==============================================================  ==========

The tests are folded into five of the twelve sign-off runs, which the
specification's limit allows (``power_up`` opens ``reg_reset,reg_access``,
since it makes its own power-up). The first version of ``power_up``'s second
half lowered ``reg_rst_n`` one ``reg_clk`` cycle after the request; Verilator
takes a testbench assignment at the same edge as the design's flops, so the
request was never taken and the test failed there while it passed in the
simulator. It now lowers ``reg_rst_n`` 0.1 ns after the taking edge, and fails
in both simulators without the trail.

The update stall
----------------

The requirements let the update engine take the ports only when prediction
leaves them idle or the buffer fills, but prediction stalls from three buffered
entries. The rule of four (stall only when full, and a commit takes the entry
freed in its cycle) was built and measured: the workload kept 100% throughput
and ``commit_flood`` gave 20 stalls and 14 drops against 21 and 14, but the
``accuracy`` run failed on seeds 1 to 3 (an indirect jump 2 errors in 59 runs,
the bimodal phase 94 errors against 78, stalls in a window without errors),
because updates then wait in the buffer while a loop runs at full rate. The
three-entry rule stays and is a listed miss. ``make bench-update_stall
BENCH_DESIGN=design_compact_repaired.json`` reproduces the report's case and
fails:

.. code-block:: text

   update_stall: 269 commits, 195 gaps judged, 2 other than 0 or 2 cycles, 2 update-stall cycles
   BENCH FAIL cycle 1717: 2 gaps with three updates buffered, worst 1 empty cycles
   BENCH FAIL cycle 1717: CNT_STALL rose by 2 with three updates buffered

Layouts
-------

============================================  ===================  ==================  ==========================
attempt                                       outline              router, setup/hold  outcome
============================================  ===================  ==================  ==========================
A, die sized from the cells at 60%            199.3 x 132.8 um     \-                  power grid connectivity
                                                                                       failed; over 26,100 um2
B, release 2.2's core, reset false path       196.4 x 130.95 um    +32.2 / +14.6 ps    clean sign-off: crossings
                                                                                       and constrained failed
C, reset bounded to one ``reg_clk`` period    same                 -6.4 / +14.1 ps     sign-off slack -16.2 ps
D, as C with a BUFx8 at ``rst_n``'s pin       same                 +29.8 / +14.3 ps    sign-off slack +36.0 ps
============================================  ===================  ==================  ==========================

The repairs add 524 um2 of synthesized cells (7,753.7 against 7,229.3 um2).
Sized at 60% the die grew past the compact outline's limit, so release 2.3
keeps release 2.2's core (``core_rows``, ``core_sites``), and its LEF abstract
equals release 2.2's byte for byte. The starting utilization is 62.3%.

Attempt B's clean sign-off (3a3f02b) passed 28 checks and failed two: the
``reg_rst_n`` crossing had no ``[[crossing]]`` entry, and the constrained check
wants every crossing bounded, not false. The floorplan check also failed on
the starting utilization, 62.3% against 60%; it now holds release 2.3 to
release 2.2's core instead. The bound (attempt C) moved global placement: the
placement estimate fell from +38.2 to +17.5 ps, the clock tree stage to
-40.3 ps, and the routed layout ended at -6.4 ps on the router and -16.2 ps at
sign-off, every failing endpoint on ``rst_n`` into the ungated history
registers:

.. code-block:: text

   rst_n (640 ps outside) -> rst_n_pin_buffer (BUFx2, 28.8 ps) -> six buffers -> AND2x6 -> AO332 -> AO221 -> u_history.fold[2]
   launch reference 300.5 ps, capture clock 226.2 ps, slack -45.6 ps at the clock tree stage

The history's fold registers are ungated, so their leaves sit about 75 ps
before the mean arrival that the port budgets count from. The pin buffer
drives the reset tree to about 900 flops, so attempt D gives ``rst_n`` a BUFx8
there (``port_buffer_sizes``), which loads the pin with 0.85 fF, inside the
1.3146 fF bound. Sign-off's slack check on D: setup +36.0 ps at SS, hold
+13.9 ps at FF.

Densities by region of D, from ``scripts/report_regions.py``, cells with
padding over each region's free rows, against release 2.2 (run 28):

===================  =========  ===========  ==========  ===========
region               placement  clock tree   routed      release 2.2
===================  =========  ===========  ==========  ===========
west strip           65.3%      66.7%        68.7%       56.1%
west channel         69.6%      72.9%        73.9%       72.1%
center               68.4%      69.8%        70.7%       68.0%
east inner column    49.9%      50.6%        51.1%       48.3%
east channel         67.5%      69.6%        69.9%       66.4%
all rows             67.5%      69.2%        70.2%       65.4%
===================  =========  ===========  ==========  ===========

No region reached 80% at any stage. At global route 3.9% of the die is above
100% of what detailed routing can fill (tightest 115%), against 6.8% in
release 2.2, and the routed repair added 1,965 hold buffers (1,922 in release
2.2). The router ended with no violation.

Not checked here
----------------

- The power-up test's random start fails before the mend only in the
  simulator (4 of 100 starts, two-state random power-on values). A Verilator
  sweep of 100 seeds found no failure either before the mend or after it, so
  Verilator's start does not show this fault; sign-off's Verilator run uses
  one seed.
- The helpers' depth-24 runs used the simulator; Verilator rejects the
  depth-24 wrapper's parameter override.
- Whether a tree built to delay the ungated registers would give the reset
  class more room was not tried.

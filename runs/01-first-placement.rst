Run 01: first placement
=======================

The first pass through the flow took a synthesized netlist of 40,366 cells
(15,575 flops) from an RTL version just before commit 716f7f9 through
floorplan, power grid, scan swap, global placement, scan stitching and
placement repair.

Setup at SS failed by 392.5 ps, on two endpoints only:

.. code-block:: text

   setup_wns_ps -392.5
   setup_tns_ps -564.0

Both were the scan inputs of the flops after the two lockup latches that join
the 77 ``reg_clk`` flops into chain 0. The scan flop times its SI pin even with
``scan_en`` at 0, so in ``func`` each hop was timed as a path between the two
unrelated clocks with no bound of its own. No functional path was near the
limit.

The fix bounds the hops from the lockup latches like the register port's other
crossings (``set_max_delay -ignore_clock_latency 1176`` with
``set_false_path -hold``) in the ``func`` constraints, with the reason beside
it. The next run (02) shows the result.

The west strip was 12 um wide in this run, so its rows beside the outer macro
column were under 14 um long, which the kit's tap insertion skips. Run 02 uses
16.2 um.

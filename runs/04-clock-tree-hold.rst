Run 04: clock tree and hold at FF
=================================

The clock tree was built on the placement of run 02 with a maximum skew of
40 ps, BUFx4 to BUFx16f buffers and a BUFx24 root, and no inverters. Sign-off's
5% derates, the 8 ps hold uncertainty and a clock-to-output of about 33 ps at
FF left every flop-to-flop hop with no logic between it short of hold. Most of
those hops are scan connections (QN to SI) between flops on different gated
subtrees.

.. code-block:: text

   FF hold before repair: 11,894 endpoints, worst -77.8 ps
     u_ftq.g_entry -> u_ftq.g_entry        2,873
     update, return-stack and micro-BTB    620
     u_update rows -> SRAM wd_in           64 per macro (50 ps library hold)

With plain buffers only, hold repair stopped at its 20% cap at -12.0 ps. The
next runs freed the HB1 to HB4 delay cells for hold repair alone and raised the
cap, which met hold with fewer cells.

Hanging the SRAM clock pins on the nearest leaf buffer after the tree clocked
the east TAGE macros 333 to 421 ps late, 40 ps after their flops, because the
flops beside them are all behind clock gates. Each macro now gets its own kept
buffer before the tree, which the tree builder balances like a clock gate, and
a macro later than 15 ps before the register mean moves up one level. The
macros then lead the registers by 17 to 40 ps, which helps their 50 ps hold.

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS (ps)
     - hold WNS (ps)
     - hold cells
   * - cts1, buffers only, macros after the tree
     - +119.6
     - -12.0
     - 9,404 (capped)
   * - cts6, delay cells, macro buffers before the tree, 3 ps margin
     - +132.3
     - +3.7
     - 11,098

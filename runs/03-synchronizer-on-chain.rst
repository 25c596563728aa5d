Run 03: crossings and structure on the stitched placement
=========================================================

The sign-off checks of crossings and structure were run on the stitched
placement of run 02 (``-D layout=6_stitch``), before any routing.

.. code-block:: text

   FAIL  structure    5 of 7 items passed
         fail constant_output: fetch_next[0], fetch_start[0]
         fail unread_input: be_commit_target[0], be_redirect_target[0], fetch_pd_target[0]
   FAIL  crossings    5 of 6 items passed
         fail synchroniser/u_control.acknowledge_level: stage 1 of 2
         (u_reg_port.u_acknowledge_sync.first_stage) must feed one flip-flop of its
         own clock and nothing else, and feeds scan_lockup_0_1,
         u_reg_port.u_acknowledge_sync.second_stage

Address bit 0 is 0 by the interface, because instructions start on 2-byte
boundaries, so the structure items are listed as allowed with that reason.

The crossing failure came from scan stitching. The serpentine ended the
``reg_clk`` segment of chain 0 on the acknowledge synchronizer's first stage,
whose output then also drove the lockup latch into the ``clk`` flops. Stitching
now follows each synchronizer first stage directly by its own second stage, so
the first stage drives the second stage's data and scan inputs alone.

.. list-table::
   :header-rows: 1

   * - check
     - before
     - after
   * - structure
     - 5 of 7
     - 7 of 7
   * - crossings
     - 5 of 6
     - 6 of 6

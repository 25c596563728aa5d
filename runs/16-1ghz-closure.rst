Run 16: the 1ghz grade, first placement and closure
===================================================

The released RTL was built at a 1,000 ps core clock as the speed grade
``1ghz`` (``GRADE=1ghz``, f530bd4 to 9b77a10). Only the period changed:
synthesis and every repair read it from ``constraints/grade_1ghz.sdc``, and
the floorplan, rules, grid, scan and flow settings are release 1.0's. Timing
below is at SS in ``func`` with scan flops, clock gates, 5% derates and the
35 ps setup uncertainty in, from ``make report-paths`` (one SS session on the
stage's database) unless a line says sign-off.

First placement
---------------

Synthesis at 1,000 ps gave 38,177 cells with 815 SLVT (2.1%), against 38,204
and 340 at 1,176 ps. After placement repair, with ideal clocks:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0, 1,176 ps
     - 1ghz, 1,000 ps
   * - setup WNS, TNS
     - +94.6 ps, 0
     - +33.3 ps, 0
   * - hold WNS (ideal clocks)
     - -8.0 ps
     - -8.1 ps
   * - cells, cell area
     - 41,884, 8,688.3 um2
     - 41,733, 8,729.6 um2
   * - SLVT share
     - 2.1%
     - 8.8%

The worst path of each class at placement:

.. code-block:: text

   next-fetch-address loop, into pc           110.8 ps  u_predict_pipe.pc[7]$_SDFFE_PP0P_/QN -> u_predict_pipe.pc[11]$_SDFFE_PP0P_/D
   SRAM reads, from the 13 macros              52.1 ps  u_sc.u_table.u_macro/rd_out[29] -> u_tage.f3_result[7]$_DFF_P_/D
   back-end redirect, from be_redirect_*       35.7 ps  be_redirect_target[23] -> u_predict_pipe.pc_groups_ones[2]$_DFFE_PP_/D
   back-end commit, from be_commit_*          211.1 ps  be_commit_valid -> u_ftq.commit_pending$_SDFF_PP0_/D
   reset, from rst_n                           39.8 ps  rst_n -> u_ras.top_address[11]$_SDFFE_PP0P_/D
   fetch target queue, into u_ftq              47.1 ps  rst_n -> u_ftq.fetch_taken_slot[2]$_SDFFE_PP0P_/D
   fetch outputs, to fetch_*                  213.2 ps  u_ftq.fetch_pointer[1]$_SDFFE_PP0P_/QN -> fetch_ftq_index[1]
   predecode corrections, from fetch_pd_*     305.4 ps  fetch_pd_epoch[2] -> u_predict_pipe.correction_valid$_SDFF_PP0_/D
   update engine, into u_update                44.3 ps  rst_n -> u_update.alternate_counter[3]$_SDFFE_PP0P_/D
   clock gate enables                         127.2 ps  rst_n -> u_control.g_counter[6].u_counter_gate.u_icg/ENA
   worst endpoints:
        33.3 ps  u_control.g_counter[1].count[1]$_SDFF_PP0_/QN -> u_control.g_counter[1].count[31]$_SDFF_PP0_/D
        35.7 ps  be_redirect_target[23] -> u_predict_pipe.pc_groups_ones[2]$_DFFE_PP_/D
        39.8 ps  rst_n -> u_ras.top_address[11]$_SDFFE_PP0P_/D
   setup WNS 33.3 ps, TNS 0.0 ps, 0 endpoints below zero

No class missed at placement. The ports bind, as "Speed grade 1ghz" in
doc/spec.rst expects: ``be_redirect_*`` and ``rst_n`` have 225 ps inside the
block at this grade, against 724 ps for a register-to-register path. The
next-fetch-address loop itself, from a register back into ``pc``, kept
110.8 ps, and the SRAM reads 52.1 ps. The 32-bit event counter of the control
unit (33.3 ps) is a carry chain with no port on it.

Run A: first routed layout (9b77a10)
------------------------------------

The whole flow ran unchanged through routing and the ECO stage. The flow's own
figures on extracted wires were setup +38.5 ps at SS and hold +7.1 ps at FF, with
no repair left for the ECO stage. Sign-off of that build (stopped after
``gatesim`` once the two misses below were known) and the own checks found two
failures and nothing else up to that point:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 457 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: be_redirect_target[24]
   PASS  slack        36 of 36 items passed, 482 s

   FAIL: clock trunk layers: 1 violations (nets)
     clknet_leaf_7_clk: 1 of 183 shapes off the trunk layers away from a pin, up to 0.479 um beyond one, first on M5 (91.056 34.869) (91.080 34.923)

Diagnosis and fixes (5106153):

- ``be_redirect_target[24]``: its port buffer was there after the clock tree
  (``rebuffer393``, BUFx2 SLVT) and gone after global routing, where the setup
  repair took it out and connected the port straight to an AND4; hold repair
  then put a delay cell beside it. Removing a port's buffer changes the block's
  edge for the top, so after each setup repair (global route, routed ECO) the
  flow now gives every input port that meets logic, and every output driven by
  logic, a BUFx2 SLVT buffer of its own. Scan inputs are left as stitching
  wires them. On release 1.0's routed database this finds no port, so release
  1.0 is unchanged.
- ``clknet_leaf_7_clk`` drives nine micro-BTB clock gates and a clock buffer.
  Its M6 trunk ran along the pins of two gates two rows up, and the router
  dropped to the gate ``u_ubtb.g_entry[31].u_gate.u_icg`` on M5, 0.42 um down
  from the trunk. The via's M5 enclosure at the trunk reached 0.479 um beyond
  the pin, 5 nm past the landing window of the rule (one row height plus one
  track pitch of each layer below M6, 0.474 um). The ECO stage now finds such
  shapes by the same rule, blocks that layer beyond the nearest pin's window
  (to one M6 pitch past the shape) and routes the net again, stopping if any
  shape is left. On run A's routed database it rerouted the one net under one
  block: the router ended with 0 violations, every landing lay within its
  window, and the flow's setup and hold stayed +38.5 and +7.1 ps. The own
  manufacturability check then passed on that database (``pass: clock trunk
  layers: no violation``, ``manufacturability check: PASS``).

Run B: closed layout (5106153, signed off at 4df53f2)
-----------------------------------------------------

With the port buffer back, global routing gave a slightly different layout
(setup +21.9 ps at global route, +37.1 ps routed, hold +7.0 ps), in which no
trunk net left its layers, so the new ECO step found nothing to do. Worst
paths by class on the routed wires (``make report-paths GRADE=1ghz
REPORT_STAGE=10_route``):

.. code-block:: text

   stage 10_route at SS, propagated clocks, SPEF build/1ghz/flow/10_route.spef
   next-fetch-address loop, into pc           133.8 ps  u_predict_pipe.pc[6]$_SDFFE_PP0P_/QN -> u_predict_pipe.pc[36]$_SDFFE_PP0P_/D
   SRAM reads, from the 13 macros              83.1 ps  u_sc.u_table.u_macro/rd_out[28] -> u_tage.f3_result[7]$_DFF_P_/D
   back-end redirect, from be_redirect_*       34.1 ps  be_redirect_target[6] -> u_predict_pipe.pc_groups_ones[0]$_DFFE_PP_/D
   back-end commit, from be_commit_*           98.8 ps  be_commit_valid -> u_ftq.commit_pending$_SDFF_PP0_/D
   reset, from rst_n                           29.9 ps  rst_n -> u_history.fold[109]$_SDFFE_PP0P_/D
   fetch target queue, into u_ftq              39.8 ps  rst_n -> u_ftq.fetch_after[0]$_SDFF_PP1_/D
   fetch outputs, to fetch_*                  203.7 ps  u_ftq.fetch_pointer[1]$_SDFFE_PP0P_/QN -> fetch_ftq_index[1]
   predecode corrections, from fetch_pd_*     225.4 ps  fetch_pd_epoch[2] -> u_predict_pipe.correction_valid$_SDFF_PP0_/D
   update engine, into u_update                39.8 ps  rst_n -> u_update.ittage_pending$_SDFFE_PP0P_/D
   clock gate enables                          32.4 ps  rst_n -> u_control.u_read_gate.u_icg/ENA
   setup WNS 29.9 ps, TNS 0.0 ps, 0 endpoints below zero
   hold WNS 19.5 ps, TNS 0.0 ps

Sign-off of this layout, from a clean checkout, is runs/17: setup +44.8 ps at
SS on ``rst_n`` to ``u_history.fold[109]``, and hold +6.69 ps at FF.

The levers that the grade's work foresaw, judged on these paths:

- SLVT: synthesis mapped 815 cells to SLVT and the repairs raised that to
  3,871 of 44,572 cells (8.68%, against 0.33% at 1,176 ps and the ceiling of
  35%): 2,067 synthesized gates, 1,020 repair buffers, 503 gates that the repair
  rebuilt, 251 flops (among them 64 of the history's folds, 26 of ``pc`` and 25
  of the return stack's top entry), 15 input buffers and 15 slew buffers. No
  assignment of our own was needed.
- Synthesis mapped for delay: not needed. The loop into ``pc`` from a register
  keeps 133.8 ps and the SRAM reads 83.1 ps.
- Cloning and buffering the port fan-outs: the repair already split the
  ``rst_n`` tree (BUFx6f, INVx8, BUFx12f, OR2x6, INVx6, BUFx6f, all SLVT, on the
  worst path). The ports are the grade's smallest margins, at 30 to 45 ps, and
  were left as they are since they meet.
- Placement of the ``pc`` logic and useful skew: not needed.

Hold cells
----------

The hold cell report on the routed database (``scripts/report_hold_cells.tcl``):

.. list-table::
   :header-rows: 1

   * - class
     - release 1.0
     - 1ghz
   * - all hold cells
     - 1,279
     - 1,309
   * - scan connections
     - 181
     - 166
   * - SRAM inputs
     - 461
     - 410
   * - functional connections
     - 636
     - 732
   * - shared functional and scan
     - 1
     - 1

Hold at FF signs off at +6.69 ps, against +6.40 ps for release 1.0. Why the
functional connections need 96 more hold cells and the SRAM inputs 51 fewer was
not traced path by path.

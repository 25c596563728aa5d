Run 02: placement with the lockup exception
===========================================

Commit 25d8bbf, ``make place`` on 4 threads. The synthesized netlist has 38,440
cells (15,671 flops, 4,317 buffers and inverters, 124 clock gates, 13 macros)
at ``FTQ_DEPTH`` 32, with an SLVT share of 0.9%.

The floorplan is 210.98 x 140.67 um (aspect 1.500) with a starting utilization
of 52.0% (7,220.6 um2 of cells and 7,826.8 um2 of macros over a core of
28,923.4 um2). The rules stage padded the 182 cell types with five or more
signal pins and reserved 1,098 of 4,395 M5 tracks and 549 of 2,198 M6 tracks.
Scan stitching made 12 chains of 1,305 or 1,306 flops.

.. code-block:: text

   setup_wns_ps 163.8
   setup_tns_ps 0.0
   hold_wns_ps -7.9
   hold_tns_ps -657.0
   cells 41220
   cell_area_um2 8724.6
   utilization_pct 57.8
   slvt_pct 0.6

The worst path runs from the corrector macro's read data through the F2
provider and corrector select into ``u_tage.f3_result``, with 163.8 ps to
spare:

.. code-block:: text

   239.8  239.8 ^ u_sc.u_table.u_macro/rd_out[22] (fakeram7_256x32)
   ...
   953.4        v u_tage.f3_result[6]$_DFF_P_/D (SDFHx2_ASAP7_75t_L)
   1117.2         data required time
    163.8         slack (MET)

The back-end redirect's direct path into ``pc`` has 170.0 ps left. Hold is
reported with ideal clocks and is repaired after the clock tree.

The size is 38,440 cells at synthesis and 41,220 after placement repair, with
``FTQ_DEPTH`` at 32. The accepted depths 24 to 32 all lie below the planned
50,000 cells, and 32 comes nearest, so the depth stays at 32. The clock tree,
hold buffers and fill will add to the count.

Not run here: clock tree, routing and everything after. The early sign-off on
the stitched placement passed lock, placement (taps), sdc, constrained and
exceptions in both modes.

Run 05: clock trunk layers on the routed database
=================================================

The first routed database passed the router's own checks, but the project's
manufacturability check found clock trunk wires below M6:

.. code-block:: text

   FAIL: clock trunk layers: 94 violations
   clknet_0__16441_: 55 of 262 shapes off the trunk layers away from a pin, first on M5
   _16526_: 1 of 15 shapes off the trunk layers away from a pin, first on M2

The router's clock layer setting binds only the nets that reach no clock pin of
a register or macro. It left out the nets behind clock gates and the nets into
them, because a gate's clock input counts as a register pin. The clock-tree
stage now finds the 344 trunk nets the way the rule reads (from the clock
ports through buffers, inverters and clock gates to the last driver above the
leaves), and global routing holds each of them to M6 and M7.

.. list-table::
   :header-rows: 1

   * - rule
     - before
     - after
   * - clock trunk layers
     - 94
     - 0
   * - padding
     - 0
     - 0
   * - reserved tracks
     - 0
     - 0

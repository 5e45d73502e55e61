==========================
Lane, First Placement
==========================

1 Run
-----

The first lane RTL was synthesized at SS and taken through floorplan, power grid, scan
swap and timing-driven global placement. Synthesis gave 13,328 cells, of them 2,367
registers and 4 SRAMs, against the plan's estimate of 24,000 cells. The outline was
derived from that netlist: cells times 1.10 for scan flops, port buffers and repair,
plus taps and the four SRAMs, over 52%, at 1:1.7.

.. code-block:: text

   Outline: cells 1992.5 um2 (x 1.10), macros 2809.0 um2, core 129.55 x 76.14 um
   Design area 5105 um^2 52% utilization.
   worst slack max 41.47
   worst slack min 19.07

2 Result
--------

The bank row (4 x (16.72 + 14.04) um = 123 um) fits the derived width of 129.5 um, so
the outline follows the netlist. Placed timing met the clock with 41 ps to spare, on
the interpolation's x multiply-add. Global routing ran without overflow.

The static drop at the M7 feed points failed the lane's limit of 0.5%, with 1.32% on
VDD and 1.63% on VSS. The run ``lane_grid_drop`` gives the fix.

3 Not Checked
-------------

The clock tree, hold at FF and routing are not built yet. The lane has only half of
the planned cell count, which moves the top's size.

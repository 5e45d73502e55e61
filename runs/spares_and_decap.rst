=======================
Spare Cells and Decap
=======================

1 Spare Anchors
---------------

The first layout with spares cut each level into squares of the spare pitch and put a cluster at the logic cell
nearest each square's centre, taking the cells of the first global placement. The spare check failed on both
levels.

.. code-block:: text

   lane: spares: 252 cells in 12 clusters, 1.65% of 15274 other logic cells
   lane: farthest logic cell: hold1945 at (110.94, 68.17) um, 34.9 um from cluster 8 (reach 25.0 um)
   top:  farthest logic cell: load_slew12973 at (3.43, 71.14) um, 40.0 um from cluster 1 (reach 40.0 um)
   top:  cluster 17: 26 cells over 43.20 x 37.53 um

In the lane the channel west of bank 3 held no logic after global placement, so its square got no cluster, and
the hold buffers that repair put there later lay 35 um from the nearest one. The share was also short, since the
check did not count the tie cells (class CORE TIELOW and TIEHIGH) as logic. At the top, anchors taken before
legalization could lie over a lane, and the legalizer spread that cluster over the spine and the east port
column.

The anchors now come from the tap cells as well as the logic, so every rectangle that holds rows gets a cluster,
and they are taken after a legalization. The top's pitch went from 45 um square to 40 by 62 um, which puts the
middle band on the spine, with 30 cells a cluster. The check counts the tie cells.

========= ======================= ================================ ================================
Level     Figure                  Before                           After
========= ======================= ================================ ================================
lane      clusters, spares        12, 252 (1.65%)                  14, 322 (2.10%)
lane      farthest logic cell     34.9 um                          22.3 um
top       clusters, spares        21, 546 (1.88%)                  18, 540 (1.94%)
top       farthest logic cell     40.0 um                          34.5 um
top       largest cluster         43.20 x 37.53 um                 6.59 x 1.89 um
========= ======================= ================================ ================================

2 Decap Stage
-------------

The decap stage first filled the rows with decap cells alone and stopped on the lane's first odd gap. The filler
placement could not fill a gap of 57 sites (3.08 x 0.27 um) at (0.65, 0.54) um, between ``PHY_EDGE_ROW_0_Left_800``
and ``input145``.

Every ASAP7 decap spans an even number of sites (4, 6, 10, 14 and 22), so the stage now lists the plain fillers
after the decaps, and an odd gap ends with a filler of one site. The decap check finds no run of filler or empty
row space that could hold a decap in either level.

3 Spare Flops in the Checks
---------------------------

The spare flops hold D, SI and SE on their cluster's tie net. Three of the project's checks counted them as
scan flops and had to leave them out.

* The top's clock tree stage checks that ``scan_en`` reaches every scan pin through buffers alone, and failed
  with ``scan_en: no buffer tree to its 3885 pins``. It now counts only flops whose SE is not a tie net.
* The floorplan check failed with ``lengths 591 591 591 591, 2364 of 2392 flops on a chain``. It now counts
  spare flops apart (28 in the lane), as the scan check does.
* The scan fault runs pick flops by their place among the netlist's scan flops. With the spares among them, the
  swap fault crossed two chains and failed with ``scan_in[2] reaches scan_out[3]``, not with flops on no chain.
  The runs now pass over the spare flops and pick the same flops as before.

4 Top Netlist
-------------

The top's synthesized netlist differs from release 1.1's, with the RTL unchanged. Synthesis times the top's
boundary from the lane's slow view, and the lane was laid out again. Synthesis with release 1.1's lane view
gives release 1.1's netlist byte for byte, and with the new view it does not, so the view alone makes the
difference. The lane's synthesized netlist is release 1.1's byte for byte. Sign-off's ``equiv`` and ``rtl``
checks pass on both levels' final netlists.

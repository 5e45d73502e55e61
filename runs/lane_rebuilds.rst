=====================
Lane, Stage Rebuilds
=====================

Each lane stage depends on a stamp that holds the SHA-256 of its inputs, rewritten only
when one of them changes, and each stage keeps its ODB, DEF and netlist. The runs
below show which stages make redid, from the routed lane.

=============================================== ===============================================
Change                                          Stages redone
=============================================== ===============================================
An RTL file of the top edited                   synthesis, with the same netlist
Comments edited in three scripts                clock tree, global route and final, not routing
Four inputs touched without a change            none (2.4 s)
=============================================== ===============================================

The three scripts were those of the clock tree, the global route and the final stage.
Global route gave the same database, so detailed routing was not redone. The final
DEF, netlist and GDS then had the same SHA-256 as before, so the GDS merge and the
picture were not redone.

The route stage's own check was run on a bad input, a route cut to one pass of the
router. It stopped the stage with exit status 1 and wrote no database.

.. code-block:: text

   Route: 1765 markers, 7 wiring faults
   Error: route.tcl, 23 route: 1765 markers and 7 wiring faults left

The GDS merge was run without the SLVT cell layouts and stopped with exit status 1.

.. code-block:: text

   merge_gds: no layout for 66 cells, such as AND2x2_ASAP7_75t_SL, AND2x4_ASAP7_75t_SL

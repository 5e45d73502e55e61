========================
Lane, Settled Interface
========================

The lane interface lost ``pulse_ready`` and ``status_armed``. The constraints named
them, so the layout tool warned of a port not found and the stage went on.
Each stage's log is now searched for such warnings, and the stage fails on one. The
lane constraints and pin groups no longer name the two ports.

The new netlist has 13,203 cells and 2,364 registers. Placed, the lane holds 13,895
cells besides the taps, 458 of them buffers, with 14.3% SLVT. The outline became
129.55 x 77.22 um (1:1.68) at 51.9%, and timing missed by 7.5 ps (TNS 9 ps), within
the placement target of -50 ps. The drop is 0.28% on VDD and 0.31% on VSS. The
equivalence check proved the placed netlist equal to the RTL (exit status 0).

.. code-block:: text

   Outline: cells 1984.5 um2 (x 1.10), taps about 1846, macros 2809.0 um2, core 128.47 x 76.14 um
   worst slack max -7.50
   worst slack min 8.00

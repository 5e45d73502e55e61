==================
Lane, First Route
==================

1 Run
-----

The placed lane was taken through the clock tree, global and detailed routing, fill
and the GDS merge, and timed by sign-off (slack, electrical, clocks, sdc, constrained,
exceptions). The tree builder made 124 buffers for 2,364 registers, behind the 20
clock gates, with 153 to 171 ps of latency and 18 ps of skew at SS. The four SRAM
clock pins were kept off the tree while it was built and then given a leaf buffer
each on the register tree. Global routing ended without overflow, and detailed
routing ended with no marker after six passes.

2 Failures
----------

Sign-off failed hold in the BIST mode at every corner, on the single path from the
``mbist_en`` port, and the port check found no buffer on that port.

.. code-block:: text

   fail port_buffers: 1 ports meet logic with no buffer or pad between: mbist_en
   fail hold/bist/TT: -0.013587 ns (at least 0), mbist_en to bist_active$_SDFF_PP0_/D

The layout read the functional constraints, where ``mbist_en`` is held at 0 by case
analysis. Its port was therefore skipped by port buffering, and its paths were never
timed or repaired.

3 Fix
-----

Layout now reads its own constraints (``flow.sdc``), which set the clock and hold
``test_mode`` and ``scan_en`` at 0 as before but leave ``mbist_en`` free, so the
functional and BIST paths are timed and repaired in one session. The sign-off modes
are unchanged. The next run is ``lane_port_hold``.

The figures of this run are given below, at SS with derates and uncertainty on the
extracted layout unless noted.

=========================== ==============
Figure                      Value
=========================== ==============
Setup WNS (sign-off)        +26.8 ps
Hold, func, FF (sign-off)   +8.6 ps
Hold, bist, TT (sign-off)   -13.6 ps
Clock latency, SS           177 ps
Clock skew (sign-off)       25.0 ps
Clock slew at TT (sign-off) 35.2 ps
Global route overflow       0
Router markers              0
=========================== ==============

4 Not Checked
-------------

Only the timing groups of sign-off were run. Placement, routing, drop, DRC and LVS
were left to the whole run.

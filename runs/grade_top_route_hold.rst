===================================================
1100 MHz Grade, Top Attempt 2: Hold on Routed Wires
===================================================

1 Cause and Try
---------------

After the first attempt (``grade_top_repair``) the worst port paths still carried
three to five hold buffers each, put in by the clock tree stage's hold repair on
placement estimates. The second attempt leaves hold to the global route's wires: the
top's tree stage repairs setup alone (``tree_hold_repair 0``), and the global route
stage repairs hold with ``-hold_missed_only`` at the effort ``top``.

2 Result
--------

The worst setup slack rose from -33.1 to -12.1 ps, and the TNS from -271.8 to
-68.6 ps, but the attempt missed: the ``pulse_valid`` paths still carried hold
buffers at their ends, and hold at FF was -1.8 ps on scan paths between the
distribution's registers of two lanes.

.. code-block:: text

   pulse_valid[0] to port_data[7]: hold21311 ... hold21315 (5 x BUFx2_R, 145 ps at SS)
   worst slack max -12.05   tns max -68.60
   hold, FF: u_distribution.g_lane[7].port_data[43] to g_lane[5].g_stage[1].data_q[42]: -1.80

============== ========== ========== ========== ============
Run            Setup (ps) TNS (ps)   Hold (ps)  Hold buffers
============== ========== ========== ========== ============
attempt 1      -33.1      -271.8     +2.1       1,092
attempt 2      -12.1      -68.6      -1.8       1,063
============== ========== ========== ========== ============

The run was made by hand on the trial's placement, as in attempt 1. Leaving hold to
the global route is kept.

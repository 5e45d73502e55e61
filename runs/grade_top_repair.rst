============================================
1100 MHz Grade, Top Attempt 1: Repair Effort
============================================

1 Cause and Try
---------------

The trial top (``grade_trial``) missed 0.909 ns by 36.2 ps. The failing ends were the
pulse ports' capture registers in the distribution (``port_data``, 97 ends), the
loader's registers behind the grid ports (``beat_start``, ``state``,
``ready_status``, ``loader_error``), the scan port of lane 0 and one drive output. The
layout tool's path summary put most of each path in buffers, not logic: on
``pulse_valid[0]`` to ``port_data[22]``, 270 ps of buffers against 69 ps of logic,
and -78 ps of clock skew from OCV on the 457 ps insertion. Of those buffers, 150 ps
were hold buffers, while the end kept +172 ps of hold slack at SS and +67 ps at FF.

The first attempt changed the repair settings alone, on the trial's placement: the
repair effort raised (``set_effort high``, then ``top``), and hold repair keeping
nothing in hand at ends that already meet the margin (``-hold_missed_only``).

.. code-block:: text

   trial, pulse_valid[0] to port_data[22]: logic 69.2, buffer 270.1, wire 8.7, skew -78.2 (ps)
   u_distribution.g_lane[0].port_data[22]/D hold: SS +172.68, FF +66.79

2 Result
--------

The attempt missed. The hold buffers fell from 2,097 to about 1,080, but the port
paths kept theirs, because the clock tree stage had already padded them on placement
estimates. The figures are the flow's, on extracted wires at SS (setup) and FF (hold).

================ ========== =========== ========== ============
Run              Setup (ps) TNS (ps)    Hold (ps)  Hold buffers
================ ========== =========== ========== ============
trial            -36.2      -472.0      +4.3       2,097
effort high      -35.6      -151.2      +3.6       1,071
effort top       -33.1      -271.8      +2.1       1,092
================ ========== =========== ========== ============

The effort ``top`` is kept. These runs were made by hand in ``/var/cache`` on the
trial's placement, through the stage scripts of the flow with the settings above, and
are not in the build.

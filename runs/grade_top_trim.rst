==================================================
1100 MHz Grade, Top Attempt 3: Timing ECO on Wires
==================================================

1 Cause and Fix
---------------

In the second attempt (``grade_top_route_hold``) the global route's hold repair still
padded the port paths far past need: on extracted wires, ``port_data[39]`` kept +44.6
ps of hold slack at FF behind three buffers of 16 ps each there and 40 ps at SS. The
global route's estimate read that end's hold slack 20 ps lower than extraction did.

The third attempt adds a stage between the route and the fill (``flow/timing_eco.tcl``
with ``flow/hold_trim.tcl``), run on the routed top's extracted wires:

* A hold buffer on a path under 15 ps of setup slack is taken off when, at SS and at
  FF, the hold slack through it exceeds the 10 ps margin by the delay that it adds.
  The nets of each buffer taken off are routed again.
* An end that the routed clock tree leaves under the hold margin gets a hold buffer.
  Every placed cell is locked, and the decap cells within 3 um and one row of the end
  make room, so the buffer stands beside it. A first run without that room put a
  buffer far from its end, and sign-off's slew check failed on it (0.340 ns against
  0.32 ns at ``hold23153/A``).
* Decap cells fill the freed row space again before the route. Where the placer left
  a run of plain filler that a decap fits, the run is filled again; without that, the
  project's decap check failed on 4 such runs, and on 43 before the row space was
  filled at all.

Hold is repaired at the global route with the full margin again (not
``-hold_missed_only``), since the trim now takes off what is not needed.

.. code-block:: text

   Hold trim: pass 1, 473 hold buffers on failing setup paths, 388 taken off
   Timing ECO: 394 hold buffers taken off, 0 added, 135 nets routed again
   Timing ECO route: 0 markers, 0 wiring faults
   worst slack max 4.18    worst slack min 0.72

2 Scan Ports
------------

Sign-off's timing of that build failed by 0.8 ps on ``scan_in[0]`` to lane 0's
``scan_in[0]`` in the functional mode, where the lane's timing view times its scan
input. Chain 0 runs 278 um from its north pin to lane 0 at the west end. The scan
ports are left to the team by the specification, at no less than the shortest budget
on ``clk``, so the grade's scan ports 0 to 3 take that budget, 450 ps, in place of
release 1.3's 500 ps (*Amherstia-BUC Interface*, section 7).

3 Result
--------

The figures are the flow's on extracted wires, setup at SS and hold at the worst
corner, except the last row, which is sign-off's timing check of the sign-off build.

======================================= ========== ========= ========== ============
Run                                     Setup (ps) TNS (ps)  Hold (ps)  Hold buffers
======================================= ========== ========= ========== ============
attempt 2                               -12.1      -68.6     -1.8       1,063
trim on the trial, before the ECO       -13.4      -442.3    +0.7       2,128
trim on the trial, after the ECO        +4.2       0         +0.7       1,734
trim and hold padding on the trial      +5.2       0         +10.3      1,980
sign-off build, scan ports at 450 ps    +15.1      0         +11.1      1,213
sign-off build, sign-off timing         +25.7      0         +11.4      1,213
======================================= ========== ========= ========== ============

The third attempt closes the grade's top in implementation. The spare latency cycles
are not spent, so the grade keeps 20 cycles at the ports and no RTL change is made.
The first four rows were made by hand on the trial's placement (the trim with the
global route's hold margin at 10 ps, then at 18 ps with the padding); the sign-off
build is ``make GRADE=1100 top-gds`` (``grade_signoff``).

==================================
1100 MHz Grade, Sign-off Build
==================================

1 Build
-------

The grade was built in the project's build folder beside release 1.3 by ``make GRADE=1100 lane-gds top-gds``
on commit ``f7f3346``, with release 1.3's layouts rebuilt in the same folder and their DEFs equal to release 1.2's
and 1.3's checksums (``aecb02c5…``, ``56982e91…`` for the changed lane, ``18e12143…``). Each level was then
signed off whole, once with ``--record`` to write its figures to ``runs/signoff.csv``, and the project's own
checks ran on the grade. The lane was laid out with release 1.3's settings and its fixed core; the top with the
settings of ``grade_top_trim``.

.. code-block:: text

   SIGNOFF PASS buc_lane_1100: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS buc_1100: 30 passed; not applicable: antenna, rebuilt, faults, record
   Timing ECO: 2 hold buffers taken off, 6 added, 13 nets routed again
   Timing ECO: fill round 1, 4 runs of plain filler that a decap fits
   Timing ECO: fill round 2, 0 runs of plain filler that a decap fits

These runs were made without ``--release``. The release run of both products is ``release_1_4``.

2 Figures
---------

The sign-off figures of each grade level are listed below against release 1.3's (``release_1_3``).

============================ ================== ================== ================== ==================
Figure                       ``buc_lane``       ``buc_lane_1100``  ``buc``            ``buc_1100``
============================ ================== ================== ================== ==================
period                       1.000 ns           0.909 ns           1.000 ns           0.909 ns
setup, worst mode and corner +26.5 ps           +23.1 ps           +52.5 ps           +25.7 ps
hold, worst mode and corner  +9.6 ps            +8.0 ps            +3.6 ps            +11.4 ps
port registers from mean     not judged         not judged         10.9 of 50 ps      16.3 of 45.5 ps
power on the workload        13.97 mW           15.26 mW           120.2 mW           131.2 mW
static drop VDD, VSS         0.071%, 0.065%     0.067%, 0.064%     0.497%, 0.287%     0.359%, 0.294%
synthesized cells            13,199             13,801             12,826             12,876
die                          10,004 um2         10,004 um2         103,942 um2        103,942 um2
============================ ================== ================== ================== ==================

The grade's worst setup paths are the pulse ports' capture registers at the top (``pulse_valid[4]`` to
``u_distribution.g_lane[4].port_data[40]``) and the lane's interpolation (``slope_fraction_x`` to
``top_value``). The top's worst hold is the ring reset synchronizer's output at ``ring_out_data[2]`` at FF.

Flat timing across the hierarchy gives +17.0 ps of setup at SS and +8.0 ps of hold at FF, in every mode. The
top's hand-off views and checks (``make GRADE=1100 handoff``) and their fault runs passed, as did scan shift
through every chain, with all 2,372 flops of each lane on a chain, ``fault_delay`` among them, the four-state
reset, BIST on the final netlists and its stuck-bit run, the Vt mix, utilization, spares, decap, floorplan and
drop-in checks. The grade's grid note (``make GRADE=1100 grid-note``) gives a worst sum of 0.45% at 1.25 times
its workload power (*Amherstia-BUC Grid Note*, section 7).

3 Pictures
----------

``runs/buc_lane_1100_final.png`` is the grade's routed lane and ``runs/buc_1100_final.png`` its top. The lane's
picture was drawn by ``flow/picture.tcl`` from ``build/buc_lane_1100/final.def`` with ``PICTURE_WIDTH=640`` and
``PICTURE_CELLS_ONLY=1``, the top's is the build's own ``build/buc_1100/final.png``.

4 Not Checked
-------------

DRC read the windows that sign-off drew (36 of 104 in the lane, 213 of 1,064 at the top). The kit has no LVS
deck, so LVS traced metal and vias to the cells' pins. SRAM timing and power are estimates from the macro's
typical view.

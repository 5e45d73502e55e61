================================
Top, Repaired Placement and Drop
================================

1 Cause and Fix
---------------

The first top placement (run ``top_first_place``) missed the clock by 52 ps on the
path to ``pulse_ready[7]``, after repair of slew and capacitance alone. The top's
placement stage now runs setup repair after that, before legal placement. Repair
removed 985 buffers, inserted 927 and resized 8,018 cells, and the worst path became
the loader's input from ``grid_tdata[16]``, with 61 ps to spare. Of the resized cells,
2,081 were sized up, 3,060 down and 2,877 to another threshold voltage, and none was
sized up to match.

.. code-block:: text

   worst slack max 61.30
   worst slack min 48.91

The figures before and after, at SS with derates and uncertainty on ideal clocks, are
given below.

================= ================ ================
Figure            First placement  Repaired
================= ================ ================
WNS               -52.4 ps         +61.3 ps
TNS               -52.4 ps         0
Hold              +41.6 ps         +48.9 ps
Overflow          0                0
Top cells         not counted      21,605 and 3,720 taps
SLVT cells        not counted      127
================= ================ ================

The top's own cells take 2,950 um2 and 8,662 of them are buffers or delay cells. With
the taps they come to 25,325 cells, against a planned size of 26,000. Global routing
is tightest at the pins of lane 1 (113% of what detailed routing can fill over 0.5%
of the die).

2 Grid and Drop
---------------

M8 and M9 straps of 0.44 um every 1.0 um per rail give each rail 43.4 to 43.8% of
each layer, since straps wider than 0.5 um would need 0.5 to 1.0 um of spacing. Each
of the 44 bumps feeds the 20 straps of its rail under its 20 um pad, at 5 points a
strap (4,400 points in all). The 104 vias that pdngen could not place are the lanes'
duplicate 32 nm pin pieces at their west edges; each of those straps is joined over
the full pin beside them.

The drop was computed at TT with the top's own trial power (input activity 0.2,
15.6 mW) and the placed lane's trial power of 44 mW for each lane, 368 mW in all, fed
at the bump points, with M8 and M9 at 8.4e-3 and 8.9e-3. The drop is linear in power,
so the 1.25 times figures are scaled. The lane figures are those of run
``lane_pins_settled``.

.. code-block:: text

   Rail    drop (mV)   at 1.0 (%)  at 1.25 (%)
   VDD          4.10         0.59         0.73
   VSS          5.78         0.83         1.03

The grid note figures are given below, against limits of 1.9% at the top and 0.5% in
a lane at the workload's power (3% in total at 1.25 times).

====== =========== =========== =========== ===========
Rail   Top at 1.0  Lane at 1.0 Sum at 1.0  Sum at 1.25
====== =========== =========== =========== ===========
VDD    0.59%       0.28%       0.87%       1.09%
VSS    0.83%       0.31%       1.14%       1.43%
====== =========== =========== =========== ===========

The worst drop lies in lanes 3 and 7, whose east part lies beyond the last bump column
(x = 525 um).

3 Not Checked
-------------

These figures are estimates. The lane views come from a placed lane with ideal clocks,
so no insertion delay is balanced yet, and the top's own power rests on an input
activity, not on the testbench's workload. The clock tree, hold at FF, routing and
the top's port-register skew are not built or measured. The analysis puts each lane's
power on its pins as the tool spreads it, not by the lane's own current map.

====================
Top, First Placement
====================

1 Run
-----

The lane's views were written from its placed database (``build/buc_lane/4_place.odb``),
one session a corner, from constraints without the driving cell. The abstract closes
M1 to M5 over the whole lane and M6 between its 14 bands, which stay open for the top.
The top was then synthesized against the slow view and taken through floorplan, power
grid, scan swap and placement. Synthesis gave the top 12,921 cells, 3,797 of them
registers, and met the clock of 1000 ps with 0 ps to spare.

.. code-block:: text

   Outline: lane 129.546 x 77.220 um, pitch 135.0 um, channel 5.454 um, spine 30.78 um, die 559.548 x 185.220 um
   Pins: west 560, step 0.331 um
   Pins: east 304, step 0.609 um
   Pins: north 123 from 268.624 to 290.896 um, clk at 279.504 um, channel centre 279.789 um
   Bumps: VDD 22, 2200 feed points

The lane pitch is the least multiple of 5 um that leaves a channel of 4 um or more, so
135 um with channels of 5.45 um. ``place_macro`` moves each lane by less than one M5
track so that its pins land on the top's tracks, so the pitches are 134.976 and
135.024 um. The M7 straps still cover every planned feed point of the lanes.

2 Faults
--------

The placement stage stopped on two unconstrained endpoints, the first stages of the
core and ring reset synchronizers. Their only bound is the set_max_delay of 1000 ps
from ``rst_n`` and ``ring_rst_n``, which the report shows as a path delay with
957 ps to spare, but ``check_setup`` counts such endpoints as unconstrained. The
stage now fails only on a listed endpoint to which no bounded path leads.

The global router warned that VSS had wires outside the die. The rows
reached the die's north and south edges, and the via stacks from the edge rails to
M7 stood 27 nm beyond them. The core now keeps one row of margin at both edges, and
the die became 185.76 um tall.

The first placement missed the clock by 52 ps on one path, from the register of
``pulse_ready[7]`` through an AND gate and six buffers to its west pin, against the
output budget of 450 ps. Timing repair after the placement, which the lane flow does
not run, is the fix (run ``top_place_repaired``).

.. code-block:: text

   Startpoint: u_distribution.ready_status[7]$_DFF_P_
   Endpoint: pulse_ready[7] (output port clocked by clk)
    -450.00  520.00   output external delay
             -52.41   slack (VIOLATED)

3 Figures
---------

The placed figures at SS, with derates and uncertainty on ideal clocks, are given
below.

================= ==============
Figure            Value
================= ==============
WNS, TNS          -52.4, -52.4 ps
Hold              +41.6 ps
Overflow          0
Layer use         M2 18%, M4 27%, M6 13%, M7 2%
================= ==============

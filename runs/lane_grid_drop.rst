====================
Lane, Grid and Drop
====================

1 Cause
-------

The first lane grid had M5 straps of 0.12 um at 4.32 um per pair and was fed every
10 um per rail. Its drop was 1.32% on VDD, against 0.5%. The drop sits in the logic
band, where the multiply-add cells draw 30 to 40 uW each, and the current report
showed 0.14 mA through single M2 to M5 via stacks. Such a stack has 3, 2 and 2 cuts of
17.2, 17.2 and 11.8 ohm, about 20 ohm, so one stack alone lost 2.8 mV. Spreading the
cells (placement density 0.42) moved the drop only from 0.85% to 0.79%.

2 Fix
-----

Denser and wider M5 straps give more stacks and more cuts per stack, and feeding at
5 um per rail halves the run along M6. The specification allows M7 over the lanes at up to
10 um per rail, so 5 um is within it. The grids tried are listed below (VDD drop,
trial power 44 mW).

================ ============ ============ ============
M5 width (um)    M5 pitch     Feed pitch   VDD drop
================ ============ ============ ============
0.12             4.32         10           1.32%
0.12             2.16         10           0.85%
0.312            2.16         10           0.57%
0.12             1.08         10           0.51%
0.216            1.08         10           0.37%
0.12             1.08         5            0.41%
0.216            1.08         5            0.27%
================ ============ ============ ============

The last row was taken. It costs 30% of the M5 tracks and 20% of M3, where the stacks
land, and global routing still ran without overflow (M3 24%, M5 6% used).

3 Open
------

The trial power puts an activity of 0.2 on every input. The workload's power from the
testbench is not known yet, and sign-off will judge the drop at that power with the
same feed points (``signoff/buc_lane_feed.toml``).

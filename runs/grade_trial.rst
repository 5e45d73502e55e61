=====================================
1100 MHz Grade, Trial at 0.909 ns
=====================================

1 Cause and Result
------------------

The lane and the top were synthesized at 0.909 ns from release 1.3's changed sources
and placed on release 1.3's floorplans, with scan flops, clock gates, 5% OCV and the
30 ps and 8 ps uncertainties in, then taken through the clock tree, routing and
extraction with release 1.3's settings. The lane keeps release 1.3's core of 2379
sites by 282 rows.

Synthesis of the same changed RTL at the shorter period gave the lane 595 more cells
and 42 um2 more than at 1.0 ns (13,805 cells, 2,372 of them registers, and 4,781.6 um2
against 13,210 and 4,739.3 um2). By its own estimate of the layout, synthesis met the
clock of 909 ps with 1 ps to spare, and the lane met 0.909 ns with no further measure:
+17.0 ps of setup and +8.0 ps of hold on the flow's extracted wires, and +23.1 ps and
+8.0 ps in sign-off's timing checks. The top missed by 36.2 ps after the tree, on the
paths from the pulse and grid ports to their first registers.

.. code-block:: text

   lane, final (flow):  setup ss +17.04  hold ff +7.97
   top, final (flow):   setup ss -36.19  tns -471.98  hold ff +4.33

2 Worst Slack by Stage at Placement
-----------------------------------

The worst setup slack of each pipeline register group at placement is given below
(ps, SS, ideal clocks and placement wires), for release 1.3's placement at 1.0 ns and
the trial placement timed at 1.0 and at 0.909 ns. The twelve worst groups of the
trial at 0.909 ns are shown. The full tables come from ``make stage-table``
(``scripts/stage_slack.tcl``, ``scripts/stage_table.py``) in ``build/stage_table``.

Lane:

================================ ========= =========== ============ ============
Group                            Endpoints 1.3, 1.0 ns 1100, 1.0 ns 1100, 0.909
================================ ========= =========== ============ ============
``u_gain.product``               51        +42.1       +93.1        +2.1
``u_coordinate.position_x``      21        +47.9       +100.7       +9.7
``u_interpolate.top_value``      72        +50.0       +102.0       +11.0
``u_interpolate.field_value``    72        +42.4       +104.0       +13.0
``u_gain.color_gain``            45        +43.1       +104.1       +13.1
``u_coordinate.partial_low_x``   17        +62.6       +104.8       +13.8
``u_coordinate.partial_high_x``  25        +47.7       +106.0       +15.0
``u_interpolate.bottom_value``   72        +40.6       +107.7       +16.7
``u_coordinate.partial_high_y``  25        +59.3       +107.8       +16.8
``u_gain.dwell_gain``            13        +51.0       +110.9       +19.9
``u_coordinate.partial_low_y``   17        +55.0       +111.3       +20.3
``u_gain.density_gain``          14        +45.8       +116.4       +25.4
worst, all endpoints                       +40.6       +93.1        +2.1
SLVT share                                 13.5%       12.4%        12.4%
utilization                                52.5%       52.8%        52.8%
================================ ========= =========== ============ ============

Top (the lanes by their slow views):

======================================== ========= =========== ============ ============
Group                                    Endpoints 1.3, 1.0 ns 1100, 1.0 ns 1100, 0.909
======================================== ========= =========== ============ ============
``u_loader.ready_status``                1         +92.5       +142.4       +51.4
output ports                             330       +96.3       +155.5       +64.5
``u_loader.loader_error``                1         +102.5      +159.6       +68.6
lane inputs                              1464      +106.6      +110.2       +69.2
``u_distribution.g_lane.port_data``      544       +99.6       +164.1       +73.1
``u_loader.state``                       2         +110.8      +175.3       +84.3
``u_loader.remaining``                   11        +159.4      +183.8       +92.8
``u_loader.lane``                        3         +173.5      +201.8       +110.8
``u_loader.beat_start``                  1         +137.2      +203.5       +112.5
``u_loader.spend_pending``               8         +197.1      +207.1       +116.1
``u_collection.g_lane.dropped``          8         +108.2      +218.7       +127.7
``u_ring.u_core_control.cfg_write``      8         +421.1      +233.9       +142.9
worst, all endpoints                               +92.5       +110.2       +51.4
SLVT share                                         2.6%        4.2%         4.2%
utilization (lanes counted as macros)              80.2%       80.2%        80.2%
======================================== ========= =========== ============ ============

The top's placement figures are those of the sign-off build (``grade_signoff``),
whose scan ports take 450 ps. On ideal clocks the top's port paths look safe. They
lose about 46 ps to OCV on the 457 ps clock insertion that matches the lanes'
registers (5% late on the launch reference, 5% early on the capture), and the trial's
hold repair then put up to 150 ps of buffers on them.

3 Area
------

The lane's placement grew by 37 um2 over release 1.2's base lane (5,169 against
5,132 um2), from the parity blanking logic and from synthesis at the grade's period,
against the budget of about 147 um2. No other measure spent lane area. The top's own measures are in ``grade_top_trim``.

4 Not Checked Here
------------------

The trial was timed by the flow alone. Sign-off ran only on the lane's timing
(``--only slack,electrical,clocks,sdc,constrained,exceptions,frozen``).

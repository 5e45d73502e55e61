==================================
Six-Lane Derivative, Trial of buc6
==================================

1 Synthesis
-----------

The derivative's top was synthesized from release 1.3's changed sources with the
derivative's patch (``make DERIVATIVE=buc6 build/buc6/synth/buc.v``), on the timing view
of release 1.3's delivered lane, which the top reuses as released. The plan's estimate
was about 11,000 cells: release 1.3's 12,826 less a quarter of the part that scales
with the lanes.

============================ ============ ============ ==========================
Figure                       Release 1.3  buc6         Plan for buc6
============================ ============ ============ ==========================
cells, lanes left out        12,826       9,737        about 11,000
registers                    3,797        2,863        --
cell area (um2)              43,006.6     32,267.6     --
worst slack, estimate (ps)   -27.5        -14.4        --
============================ ============ ============ ==========================

The count came out 1,263 cells under the estimate. The top lost 3,089 cells against
the 2,000 that the estimate took off, and 934 registers. Two lanes take with them their
port registers, spine stages, ring registers and drop counters, and synthesis also
sheds the logic that selects and decodes among eight lanes. The slack estimate is synthesis's own, on ideal clocks
and fan-out wires, before any repair. Synthesis reported 9,743 cells with the 6 lanes among them, 2,863 registers,
an area of 32,267.561 um2 and a worst slack of -14.3546 ps.

2 Placement
-----------

The top was placed on release 1.3's floorplan rules with six lanes (two mirrored rows
of three), with scan flops and their chains, clock gates, 5% OCV and the 30 ps and
8 ps uncertainties in.

.. code-block:: text

   Outline: lane 129.546 x 77.220 um, pitch 135.0 um, channel 5.454 um, spine 30.78 um,
            die 424.548 x 185.760 um
   Pins: west 420, east 228, north 123 from 133.520 to 155.920 um, clk at 144.528 um
   Bumps: VDD 16, VSS 16 (8 x 4)
   Scan chain scan_in[0] to scan_out[0]: 528 flops, 6 lane chains
   Scan chain scan_in[4] to scan_out[4]: 749 flops, 0 lane chains
   Spares: 450 cells in 15 clusters at a pitch of 40.0 by 62.0 um
   worst slack max 76.75, worst slack min 30.53, tns max 0.00 (placement, SS)

The worst setup slack of each pipeline register group at placement is given below
(ps, SS, ideal clocks, placement wires), against release 1.3's top at the same stage
(``scripts/stage_slack.tcl``). The ten worst groups of the derivative are shown.

======================================== ========= ============ ============
Group                                    Endpoints Release 1.3  buc6
======================================== ========= ============ ============
``u_loader.ready_status``                1         +92.5        +76.8
output ports                             254       +96.3        +87.3
``u_loader.state``                       2         +110.8       +106.5
``u_loader.beat_start``                  1         +137.2       +107.2
``u_distribution.g_lane.port_data``      408       +99.6        +109.7
``u_loader.loader_error``                1         +102.5       +110.0
``u_collection.g_lane.dropped``          6         +108.2       +113.0
``u_collection.g_lane.count``            96        --           +113.6
lane inputs                              1098      +106.6       +121.1
``u_loader.remaining``                   11        +159.4       +136.0
======================================== ========= ============ ============

The placed top holds 15,497 logic cells and 3,450 taps and end caps beside the six
lanes, at 79.2% of the core with the lanes counted as macros (release 1.3: 80.2%).
The SLVT share at placement is 0.2%.

3 Drop at the Floorplan
-----------------------

The static drop was run on the placed top before routing, at the trial power (every
input toggling at 0.2 and 44 mW a lane), and read by region. The east strip lies east
of the last bump column at 375 um and is 49.6 um wide. Release 1.3's placed top was
run the same way.

============== ========= ========= ========= =========
Region (mV)    buc6 VDD  buc6 VSS  1.3 VDD   1.3 VSS
============== ========= ========= ========= =========
west strip     3.354     4.293     3.135     4.295
rest           3.733     3.433     3.941     3.827
east strip     6.910     5.714     3.919     5.182
lane pins      7.154     6.216     4.098     5.774
============== ========= ========= ========= =========

The worst point of the east strip is the south-east corner (414.9, 0.5 um). At six
lanes the bump nearest that corner is a VSS bump, so VDD takes the rise; at eight lanes
it is VDD and VSS takes it. Rail for rail in that corner the ratio is 1.33 (6.910
against 5.182 mV), as the plan's sheet estimate of 1.34 gave. Against release 1.3's
worst anywhere it is 1.20 times, and the worst of the whole die (lane 5's pins) is
1.24 times. At the trial power the worst is 1.02% of 0.70 V on VDD (1.28% at 1.25
times), under the 1.9% share, so the grid was routed as built.

4 Clock Tree, Routing and Sign-off Timing
-----------------------------------------

The top then went through the clock tree, routing, spares, decap and fill with
release 1.3's settings, unchanged. Global routing left 11 overflowing gcell edges
(release 1.3: 75), and the router finished with no violation. Each lane pin and port
register was balanced to the lanes' register arrival.

.. code-block:: text

   ss  mean 344.4  ports 743  port_min -9.7  port_max +4.2  lane_min +5.3  lane_max +16.6
   sign-off (--only slack,...): setup +47.2 ps, hold +9.9 ps (FF)
   flat timing: func ss setup +21.3 hold +19.6, func ff hold +9.0 ps

The layout met timing on its first pass, so no second attempt was needed.

5 Not Checked Here
------------------

The trial's timing at placement comes from the flow alone. The drop figures use the
trial power, not the workload's. The whole sign-off of the routed top is recorded in
``buc6_signoff``.

==================================
Top, Clock Trees, Routing and GDS
==================================

1 Run
-----

The lane's views were written again from its routed database (``final.odb``) with its
extracted parasitics, one session a corner, from the lane's layout constraints without
the driving cell. The top was then synthesized against the new slow view and taken
through floorplan, grid, scan, placement, clock trees, global and detailed routing,
fill, GDS merge and the static drop at the bumps. The views follow the checksums of
the lane's final database and parasitics, and they were rebuilt once during the run
when the lane's database changed.

2 Faults and Fixes
------------------

**Lane insertion delay.** The lane's timing model gives its clock tree paths as the
earliest and latest clock pin inside the lane, and these are SRAM clock pins (106 and
196 ps at SS), not registers. The tree builder balanced the top's registers to the
longest path, so they were clocked about 45 ps after the lane registers that they talk
to. The views now carry the mean register arrival of the lane as both clock tree
paths, keeping the model's slope against the clock slew, and the top's registers and
the lanes' targets then agreed within a few ps.

.. code-block:: text

   Clock tree path: 2368 registers, mean 141.8 ps, model's longest 186.6 ps    (SS)
   Clock tree path: 2368 registers, mean 82.9 ps, model's longest 106.3 ps     (FF)

**Clock slew.** The first tree put the ring_clk root buffer in the middle of the
spine, 94 um of wire below its pin, and its input slew was 60.0 ps at TT. Both root
buffers now move to the spine's north row under their pins. The clk root then drove
two trunk buffers 130 um away (62.1 ps at TT), and the tree builder now places a
buffer at least every 60 um, which brought the worst clock pin to 40.1 ps.

**Port buffer.** Sign-off's electrical check found ``mbist_en`` meeting its
synchronizer with no buffer, since the placement's port buffering passes over inputs
under case analysis. Placement now buffers every such input (``mbist_en``,
``scan_en``, ``test_mode``).

.. code-block:: text

   fail port_buffers: 1 ports meet logic with no buffer or pad between: mbist_en

**Resets in shift.** Flat timing in the shift mode at SS missed by 221 ps from
``ring_rst_n``. Test mode bypasses the reset synchronizers, so the pin reached all 941
ring registers through the ring's reset tree, which the functional mode times over a
10 ns ring_clk period, against the one-period bound of the asynchronous inputs. The
scan shift test holds both resets off while the chains shift, and the shift
constraints now do the same by case analysis.

.. code-block:: text

   Startpoint: ring_rst_n (input port)
   Endpoint: u_ring.u_registers.g_lane[4].origin_x_q[8]$_DFFE_PP_
   1000.00 1000.00   max_delay
           -220.78   slack (VIOLATED)

**Scan outputs.** Synthesis drove each tied scan output through a buffer, which was
left driving a dead net named like the port once the chain was stitched, so the
netlist and the parasitics named two different nets alike. The stitch now removes
those buffers and their tie cell.

3 Figures
---------

The figures of the final run are given below. Flow slacks are from the final stage's
extracted report with the functional constraints. Flat slacks are from the flat
timing of the top and all eight lanes, with each lane copy's parasitics.

======================= ================ ================
Figure                  First route      Final
======================= ================ ================
Flow setup, SS          +30.8 ps         +29.5 ps
Flow hold, FF           +3.2 ps          +5.6 ps
Flat setup, SS          +19.8 ps         +18.0 ps
Flat hold, FF           +4.7 ps          +6.8 ps
Flat setup, shift SS    +123.7 ps        +728.7 ps
Clock slew, TT          60.0 ps          40.6 ps
Global route overflow   0                0
Router markers          0                0
Top cells, taps         not counted      23,569 and 3,720
Utilization             81%              81%
Drop VDD, VSS at 1.0    0.63%, 0.83%     0.67%, 0.83%
======================= ================ ================

The clock arrivals of the final run at each corner are given below, in ps from the
mean of the top's clk registers (the flow's extracted report). The lane target is the
arrival at a lane's clk pin plus the lane's mean register latency from its view.

====== ======== ================ ================ ================
Corner Mean     All registers    Port registers   Lane targets
====== ======== ================ ================ ================
SS     375.0    -5.8 to +8.2     -5.8 to +8.2     +3.6 to +15.5
TT     278.2    -4.8 to +4.5     -4.8 to +4.5     +2.7 to +12.3
FF     222.8    -6.3 to +5.2     -6.3 to +4.0     +2.7 to +12.8
====== ======== ================ ================ ================

In flat timing the 960 port registers arrive between -14.3 and -0.3 ps of the mean of
all 21,768 clk registers at SS (383.5 ps), and between -11.6 and -1.3 ps at FF
(228.1 ps), against a window of 30 ps.

.. code-block:: text

   PASS func  ss  setup     18.0 ps  hold     19.1 ps  unannotated 0
   PASS func  ff  setup    199.1 ps  hold      6.8 ps  unannotated 0
   PASS shift ss  setup    728.7 ps  hold     19.1 ps  unannotated 0
   PASS shift ff  setup    868.7 ps  hold      6.8 ps  unannotated 0
   PASS bist  ss  setup     18.0 ps  hold     19.1 ps  unannotated 0
   PASS bist  ff  setup    199.1 ps  hold      6.8 ps  unannotated 0

The flat check was run on two bad inputs and failed on both: the top's parasitics with
every capacitance twenty times over (setup -2794 ps), and the lane's parasitics
without their first 200 nets (1,600 loaded drivers unannotated).

The drop is at TT with the top's power from an input activity of 0.2 on the routed
parasitics (29.7 mW) and 44 mW for each lane, fed at the bump points.

.. code-block:: text

   Rail    drop (mV)   at 1.0 (%)  at 1.25 (%)
   VDD          4.71         0.67         0.84
   VSS          5.84         0.83         1.04

4 Not Checked
-------------

The drop rests on trial power, not on the testbench's workload, and each lane's power
is spread by the tool over its pins. The lanes' targets lie up to 16 ps after the
top's registers at SS, which the tree builder left after repair and routing. Global
routing repair inserted 8,028 buffers on long wires to the far lanes, which were not
examined one by one.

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

The figures of the final run, with the grid fix of run ``top_signoff``, are given
below. Flow slacks are from the final stage's extracted report with the functional
constraints, and sign-off's from its timing checks on the lane's views. Flat slacks are from the flat
timing of the top and all eight lanes, with each lane copy's parasitics.

======================= ================ ================
Figure                  First route      Final
======================= ================ ================
Flow setup, SS          +30.8 ps         +13.6 ps
Flow hold, FF           +3.2 ps          +5.4 ps
Sign-off setup, SS      not run          +21.1 ps
Sign-off hold           not run          +7.1 ps
Flat setup, SS          +19.8 ps         +3.3 ps
Flat hold, FF           +4.7 ps          +4.4 ps
Flat setup, shift SS    +123.7 ps        +729.0 ps
Clock slew, TT          60.0 ps          41.1 ps
Global route overflow   0                0
Router markers          0                0
Top cells, taps         not counted      27,344 and 3,720
Utilization             81%              81%
Drop VDD, VSS at 1.0    0.63%, 0.83%     0.67%, 0.83%
Sign-off port skew      not run          10.1 ps
======================= ================ ================

The clock arrivals of the final run at each corner are given below, in ps from the
mean of the top's clk registers (the flow's extracted report). The lane target is the
arrival at a lane's clk pin plus the lane's mean register latency from its view.

====== ======== ================ ================ ================
Corner Mean     All registers    Port registers   Lane targets
====== ======== ================ ================ ================
SS     394.4    -11.5 to +6.7    -11.5 to +6.0    +2.0 to +12.7
TT     292.3    -9.2 to +5.4     -9.2 to +4.7     +1.4 to +9.1
FF     233.8    -8.0 to +4.8     -8.0 to +4.1     +2.9 to +9.3
====== ======== ================ ================ ================

In flat timing the 960 port registers arrive between -18.5 and -1.1 ps of the mean of
all 21,768 clk registers at SS (401.4 ps), and between -13.7 and -1.6 ps at FF
(239.5 ps), against a window of 30 ps. The flat mean counts the lanes' registers, so
the input paths lose those 18 ps there against the top's own mean, which sets the
budgets at sign-off: the worst flat path at SS is the west port input
``pulse_valid[4]`` into ``u_distribution.g_lane[4].port_data[52]``.

.. code-block:: text

   PASS func  ss  setup      3.3 ps  hold     19.6 ps  unannotated 0
   PASS func  ff  setup    202.4 ps  hold      4.4 ps  unannotated 0
   PASS shift ss  setup    729.0 ps  hold     19.6 ps  unannotated 0
   PASS shift ff  setup    869.2 ps  hold      4.4 ps  unannotated 0
   PASS bist  ss  setup      3.3 ps  hold     19.6 ps  unannotated 0
   PASS bist  ff  setup    202.4 ps  hold      4.4 ps  unannotated 0

The flat check was run on two bad inputs and failed on both: the top's parasitics with
every capacitance twenty times over (setup -2794 ps), and the lane's parasitics
without their first 200 nets (1,600 loaded drivers unannotated).

The drop is at TT with the top's power from an input activity of 0.2 on the routed
parasitics (29.7 mW) and 44 mW for each lane, fed at the bump points.

.. code-block:: text

   Rail    drop (mV)   at 1.0 (%)  at 1.25 (%)
   VDD          4.70         0.67         0.84
   VSS          5.84         0.83         1.04

4 Not Checked
-------------

The drop rests on trial power, not on the testbench's workload, and each lane's power
is spread by the tool over its pins. Setup at SS has little to spare (3.3 ps flat,
13.6 ps in the flow), and it moved by 15 ps between rebuilds of the same netlist. The lanes' targets lie up to 16 ps after the
top's registers at SS, which the tree builder left after repair and routing. Global
routing repair inserted 8,028 buffers on long wires to the far lanes, which were not
examined one by one.

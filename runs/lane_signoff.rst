=====================
Lane, Whole Sign-off
=====================

1 First Run
-----------

The first whole sign-off of the routed lane (run ``lane_macro_clock``) passed timing,
placement, routing, grid, macros, equivalence, the RTL comparison, crossings, DRC and
LVS. It failed the structure check twice.

.. code-block:: text

   fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
   fail drivers: 4 nets with drivers that can fight not listed under [[allow]] what = "drivers":
        scan_out[0], scan_out[1], scan_out[2], scan_out[3]

The stitch gave each ``scan_out`` port the net of its chain's last flop but left the
port's old net behind, driven by the buffers of a tie cell and still named after the
port. Sign-off writes the netlist by name, so each port read as driven twice. The
stitch now removes the old net with the tie and the buffers that drove only it, and
the port nets keep the port names.

The lane's ``test_mode`` port drives nothing, because test mode only bypasses reset
synchronizers and the lane's reset arrives synchronous from the top. It is listed
under ``[[allow]]`` with that reason.

2 Second Run
------------

With both fixes the lane was built again from placement and signed off whole. Every
check that does not need a bench passed. The checks below could not run, because the
lane's design description names no bench yet; they stand in ``signoff/pending``.

.. code-block:: text

   ERROR design       9 of 10 items passed
           error bench: the design's bench needs "top" and "files"; for a hardened block see 'signoff help levels'
   ERROR bench, gatesim, coverage, mutants, power, ir: the same cause
   SIGNOFF FAIL buc_lane (not signed off): 20 passed; failed: design, bench, coverage, mutants, gatesim, power, ir

The figures of the second run are given below.

============================== ================
Figure                         Value
============================== ================
Setup WNS, SS                  +32.6 ps
Hold WNS, FF                   +9.2 ps
Hold WNS, SS / TT              +22.0 / +13.3 ps
Clock latency, SS              163 ps
Clock skew                     15.4 ps
Port register skew             8.2 ps
Register clock slew, TT        33.9 ps
Placed cells (no fill)         15,111
SLVT cells                     2,161 (14.3%)
Utilization                    53.1%
Wire length                    97,313 um
Router markers                 0
DRC markers judged             0 (77,074 in rules that stock blocks break)
LVS                            pass, SRAMs as black boxes
============================== ================

3 Not Checked
-------------

The bench, gate simulation, coverage, mutants, power and static drop were not run.
The drop at the trial power of 43.1 mW, on the placed lane and fed at the top's M7
crossings, is 0.26% on VDD and 0.28% on VSS against 0.5%. DRC ran on 36 of the die's
104 windows, as the kit's check does for a die of this size. Paths that touch the
SRAMs rest on their typical view and are estimates.

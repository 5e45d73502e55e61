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
check that needs no bench passed. The lane's design description named no bench yet,
so the design, bench, gate simulation, coverage, mutant, power and drop checks could
not run.

.. code-block:: text

   ERROR design       9 of 10 items passed
           error bench: the design's bench needs "top" and "files"; for a hardened block see 'signoff help levels'
   SIGNOFF FAIL buc_lane (not signed off): 20 passed; failed: design, bench, coverage, mutants, gatesim, power, ir

3 Third Run
-----------

The lane is tested where it stands, by the top's bench, which was then named in the
lane's design description. The same layout was signed off again. Bench, gate
simulation, coverage, mutants and power passed, with 13.9 mW for lane 0 in the
sustained workload. The drop failed to run on VSS.

.. code-block:: text

   error drop/VSS: power.sources: ['M6', 130.0, 10.058] lies on no wire of VSS

The committed feed points came from an earlier outline, 0.45 um wider, and the last
column of VSS crossings lay beyond the die. They were replaced by those that the drop
stage writes for the present outline (``make lane-power-sources``). With them the drop
at the workload's power is 0.082% on VDD and 0.077% on VSS, against 0.5%.

With the new feed points and no open items the same layout was signed off whole once
more, with its figures recorded in ``runs/signoff.csv``.

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1071 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS buc_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The figures of the signed-off layout are given below.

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
Power, workload                13.9 mW (SRAMs 11.3 mW)
Static drop, VDD / VSS         0.082% / 0.077%
============================== ================

4 Not Checked
-------------

DRC ran on 36 of the die's 104 windows, as the kit's check does for a die of this
size. Paths that touch the SRAMs, and the SRAMs' power, rest on their typical view
and are estimates. One mutant in the BIST collar's enable survived, within the bar.

5 Run on the Frozen RTL
-----------------------

After the RTL freeze and the testbench's additions the same layout was signed off whole once more, with the
same figures.

.. code-block:: text

   SIGNOFF PASS buc_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The top's full-die DRC later found the M4.W.3 markers on the lane's SRAM grid vias that this run's sampled
windows missed (``runs/top_signoff.rst``), so the lane's grid is open in fact, although its own run passes.

========================
Scan Enable, Rising Edge
========================

1 Cause
-------

Release 1.1 let ``scan_en`` change only in the low half of the shift clock, because layout never timed the net
and a change at the rising edge missed hold at the lane's gated flops. From release 1.2 ``scan_en`` is budgeted
like ``scan_in``, from the mean clock arrival on the rising edge, and the layout constraints leave it free, so
repair fixes its hold.

At the top ``scan_en`` reaches the flops of both clocks. Budgeted against ``clk`` alone, its path to a
``ring_clk`` flop is a crossing under the 1 ns bound of ``budgets.sdc``, which counts the launch from the
reference register's clock arrival. A trial on release 1.1's routed top, its ``scan_en`` tree never timed, gave
the figures below at SS.

.. code-block:: text

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: u_ring.u_snapshot.shadow[171]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by ring_clk)
    450.00  888.60 ^ input external delay
          1600.36   data arrival time
   1000.00 1000.00   max_delay
           -652.27   slack (VIOLATED)

The clock arrival (420 ps) and the budget (450 ps) alone leave about 110 ps of the 1 ns for the tree, so no
tree can meet that bound.

2 First Fix
-----------

``scan_en`` was budgeted against both clocks, the second delay with ``-add_delay``, and the copy launched by
one clock was cut by a false path at the other clock's flops, where the other copy times the same pin in full.
Sign-off's ``constrained`` check failed, since a crossing must keep a bound.

.. code-block:: text

   fail crossings/shift: clk to ring_clk: no bound on the paths to u_ring.u_core_reset_synchronizer.first_stage$_DFF_P_/SE,
        u_ring.u_core_reset_synchronizer.second_stage$_DFF_P_/SE and 939 more; ring_clk to clk: no bound on the paths
        to bist_reset_n$_DFF_P_/SE, collection_reset_n$_DFF_P_/SE and 2862 more

3 Fix
-----

The two cross copies are bounded by ``set_max_delay 2000 -ignore_clock_latency``, a fifth of the shift period,
in place of the false paths. Their hold is cut with every crossing's. The top's sign-off configuration allows a
bound of up to 2 ns for them, where it allowed 1 ns before. In layout ``scan_en`` has no outside delay, since it
changes only in scan shift at 10 ns, and its tree is still held to one functional cycle.

The timing groups of sign-off passed at both levels on the routed layouts with the spares and decap, before the
whole runs.

=========== ================ ================ ================ ================
Level       Setup, 1.1       Setup, 1.2       Hold, 1.1        Hold, 1.2
=========== ================ ================ ================ ================
lane        +32.6 ps         +26.1 ps         +9.2 ps          +9.6 ps
top         +49.0 ps         +52.5 ps         +3.5 ps          +3.6 ps
flat        +25.1 ps         +20.9 ps         +3.6 ps          +5.0 ps
=========== ================ ================ ================ ================

Because the lane's layout constraints now leave ``scan_en`` free, its timing views carry ``scan_en``'s setup and
hold arcs, and the top's sign-off times ``scan_en`` into the lanes' flops too. The hand-off SDC check matches
every case to 0.000 ps with the new constraints, and the shift views stay within 1.2 ps of flat timing (5 ps
allowed).

4 Not Checked
-------------

The project's scan shift simulation holds ``scan_en`` high and does not move it at the rising edge, so the
timing at the pins rests on sign-off's static timing alone.

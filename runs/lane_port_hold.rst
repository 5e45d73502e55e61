=====================
Lane, Port Hold
=====================

1 Cause
-------

With ``mbist_en`` free in layout, sign-off failed hold on 145 to 170 endpoints in every
mode and corner, all of them registers next to input pins, such as the knot inputs.
The layout's own report of the same database gave those endpoints +6 ps at SS and
+3 ps at FF.

.. code-block:: text

   fail hold/func/SS: -0.019464 ns (at least 0), knot_data[34] to u_knot_store.input_data[34]$_DFF_P_/D;
        145 of 5043 endpoints miss, by 1.366 ns in all
   fail hold/func/FF: -0.014812 ns (at least 0), knot_data[34] to u_knot_store.input_data[34]$_DFF_P_/D;
        170 of 5043 endpoints miss, by 1.756 ns in all

The port budgets count from the register whose clock arrival lies nearest the mean,
and that register is chosen when the constraints are read. Each stage read them
before any wire was estimated, so the chosen register was nearest the mean of a tree
without wires. With wires it arrived some 20 ps later than the mean, so every input
delay moved 20 ps later in layout than in sign-off, and hold repair left the input
paths that much short.

2 Fix
-----

Behind the tree, each stage reads the constraints again once its wires are estimated
(clock tree, global route) or extracted (final reports), and estimates or reads the
parasitics again after them. The hold repair then adds delay to the input paths.

The figures before and after are given below, from sign-off on the extracted layout.

=========================== ============== ==============
Figure                      Before         After
=========================== ============== ==============
Setup WNS, SS               +27.6 ps       +32.1 ps
Hold WNS, SS                -19.5 ps       +26.8 ps
Hold WNS, TT                -17.0 ps       +16.6 ps
Hold WNS, FF                -14.8 ps       +8.8 ps
Hold endpoints missed, FF   170            0
Clock skew                  not read       24.6 ps
Port register skew          not read       10.9 ps
Clock slew at TT            not read       33.4 ps
=========================== ============== ==============

With this fix the timing groups of sign-off (slack, electrical, clocks, sdc,
constrained and exceptions) passed. The layout's final report gave +25.0 ps of setup
at SS and +9.6 ps of hold at FF, within 7 ps of sign-off.

3 Not Checked
-------------

Placement, routing, drop, DRC and LVS were left to the whole run.

======================
Scan Enable Exceptions
======================

1 Scan Enable in Shift
----------------------

In scan shift ``scan_en`` reaches 3,805 endpoints at the top. These are the ``SE`` pins of 2,856 ``clk`` flops
and 941 ``ring_clk`` flops, and the ``scan_en`` pins of the eight lanes. The 54 spare flops have ``SE`` tied low.
From release 1.2 the top's shift constraints budget ``scan_en`` against both clocks, 450 ps after the mean clock
arrival on the rising edge, so two copies of ``scan_en`` reach each of these pins. The copy of the pin's own
clock is an ordinary transfer in that clock, checked for setup and hold against the 10 ns shift clock. The copy
of the other clock is a crossing. Its setup is bounded to 2 ns by the two ``set_max_delay`` lines of
``shift.sdc``, and its hold is cut by the crossing false paths of ``budgets.sdc`` (*Amherstia-BUC Integration
Notes*, section 7). In the lane ``scan_en`` has one clock, and no exception covers it.

2 How the Figure Is Counted
---------------------------

The sign-off command's ``exceptions`` check replays each path exception of a mode at the mode's first corner
(SS), with every ``set_max_delay`` in place and no false path yet, and counts the endpoints of the paths that
match its ``-from``, ``-through`` and ``-to``. ``excepted_endpoints`` is the sum of these counts over every
exception and mode. An endpoint that three exceptions match counts three times, so the figure is not a number of
distinct endpoints. The counts below are the ``covers`` lines of each mode's audit
(``build/signoff/buc/timing/MODE/SS/audit.tsv``) in the sign-off builds of releases 1.1 and 1.2.

3 Breakdown
-----------

The endpoints that each exception of the top covers are listed below by mode. Lines are those of release 1.2's
constraint files. ``budgets.sdc`` is the same in both releases, and the two ``shift.sdc`` lines are new in 1.2.

=================== ==================================================== ====== ====== ====== ====== ====== ======
Line                Exception                                            func   func   bist   bist   shift  shift
                                                                         1.1    1.2    1.1    1.2    1.1    1.2
=================== ==================================================== ====== ====== ====== ====== ====== ======
``shift.sdc:36``    ``set_max_delay 2000`` ``clk`` through ``scan_en``   n/a    n/a    n/a    n/a    n/a    941
                    to ``ring_clk``
``shift.sdc:38``    ``set_max_delay 2000`` ``ring_clk`` through          n/a    n/a    n/a    n/a    n/a    2,864
                    ``scan_en`` to ``clk``
``budgets.sdc:96``  ``set_max_delay 1000`` from ``rst_n``                1      1      1      1      0      0
``budgets.sdc:98``  ``set_false_path -hold`` from ``rst_n``              1      1      1      1      0      0
``budgets.sdc:102`` ``set_max_delay 1000`` from ``ring_rst_n``           1      1      1      1      0      0
``budgets.sdc:104`` ``set_false_path -hold`` from ``ring_rst_n``         1      1      1      1      0      0
``budgets.sdc:107`` ``set_max_delay 1000`` from ``mbist_en``             0      0      1      1      0      0
``budgets.sdc:109`` ``set_false_path -hold`` from ``mbist_en``           0      0      1      1      0      0
``budgets.sdc:117`` ``set_max_delay 1000`` ``clk`` to ``ring_clk``       190    190    190    190    190    1,131
``budgets.sdc:119`` ``set_false_path -hold`` ``clk`` to ``ring_clk``     190    190    190    190    190    1,131
``budgets.sdc:121`` ``set_max_delay 1000`` ``ring_clk`` to ``clk``       24     24     24     24     24     2,888
``budgets.sdc:123`` ``set_false_path -hold`` ``ring_clk`` to ``clk``     24     24     24     24     24     2,888
Sum                                                                      432    432    434    434    428    11,843
=================== ==================================================== ====== ====== ====== ====== ====== ======

The totals are 1,294 for release 1.1 and 12,709 for release 1.2, the figures of the two releases' sign-off
reports. The functional and BIST modes did not change. The shift endpoints of release 1.2 fall into the kinds below.

====================================== =========== ============ ============ =========== ========
Exception                              ``clk``     ``ring_clk`` lane         other       Total
                                       flop ``SE`` flop ``SE``  ``scan_en``  (``D``)
====================================== =========== ============ ============ =========== ========
``shift.sdc:36``                       0           941          0            0           941
``shift.sdc:38``                       2,856       0            8            0           2,864
``budgets.sdc:117`` and ``:119``, each 0           941          0            190         1,131
``budgets.sdc:121`` and ``:123``, each 2,856       0            8            24          2,888
====================================== =========== ============ ============ =========== ========

The ``D`` pins are the 214 functional crossings (190 into ``ring_clk``, 24 into ``clk``), which every mode of both
releases has. The rise of 11,415 is each of the 3,805 ``scan_en`` endpoints counted three times, because its
cross copy matches the ``shift.sdc`` bound, the crossing ``set_max_delay`` of ``budgets.sdc`` and the crossing
false path. The ``shift.sdc`` bound names ``scan_en`` and is the more specific, so it sets the limit, and the
reports show ``max_delay`` 2000 on these paths. The distinct excepted endpoints in shift are 4,019 (3,805 and
214), against 214 in release 1.1. In release 1.1 ``scan_en`` was launched from the virtual clock ``scan_clk``,
whose paths to both clocks were ordinary transfers under no exception.

4 Own-Clock Checks
------------------

The worst ``scan_en`` setup and hold of each kind of pin, timed by the copy of the pin's own clock, are listed
below. They were taken by ``scripts/scan_en_paths.tcl`` on the layouts and sign-off parasitics of the release 1.2
run (commit ``6c7fccd``, *Release 1.2*, section 1), loaded as the sign-off command loads them, in the shift
constraints of each level. Loaded so, the top gave the sign-off command's worst shift slacks at SS, +465.9 ps
setup and +14.3 ps hold.

=========================== ========= ========= ========= ========= =================================================
Pins                        Setup, SS Setup, FF Hold, SS  Hold, FF  Worst hold pin
=========================== ========= ========= ========= ========= =================================================
top, 2,856 ``clk`` flops    +8688.7   +9090.4   +131.4    +61.6     ``u_ring.u_core_control.snapshot_data[81]``
top, 8 lane ``scan_en``     +8673.2   +9046.2   +326.3    +181.9    ``g_lane[2].u_lane``
top, 941 ``ring_clk`` flops +8847.5   +9168.5   +112.7    +57.1     ``u_ring.u_registers.g_lane[0].scale_x_q[8]``
lane, 2,364 flops           +9088.4   +9261.8   +54.2     +29.2     ``u_interpolate.column_fraction_y[2]``
lane, 20 clock gates        +9106.5   +9266.2   +176.2    +98.0     ``u_coordinate.u_position_gate.u_cell``
=========================== ========= ========= ========= ========= =================================================

Slacks are in ps. Every one of the 3,805 endpoints at the top and 2,384 in the lane has a setup and a hold check
by its own clock, in that clock's path group, with no path delay. The hold figures equal the sign-off command's
own slack at these pins to 0.1 ps, since no other copy has a hold check there. The lane's figures equal those of
its own sign-off sessions to 0.1 ps. Both copies of ``scan_en`` at the worst ``ring_clk`` pin for setup at SS are
shown below, the cross copy under its bound and the own copy as a full setup check.

.. code-block:: text

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: u_ring.u_snapshot.shadow[53]$_DFFE_PP_
   Path Group: path delay
    450.0  885.2 v input external delay
          1472.5   data arrival time
   2000.0 2000.0   max_delay
    -61.6 1938.4   library setup time
           465.9   slack (MET)

   Startpoint: scan_en (input port clocked by ring_clk)
   Endpoint: u_ring.u_snapshot.shadow[53]$_DFFE_PP_
   Path Group: ring_clk
    450.0  607.2 v input external delay
          1194.6   data arrival time
   10000.0 10000.0   clock ring_clk (rise edge)
    133.7 10133.7   clock network delay (propagated)
    -30.0 10103.7   clock uncertainty
    -61.6 10042.1   library setup time
          8847.5   slack (MET)

The worst hold at the top is a full hold check by ``clk``.

.. code-block:: text

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: u_ring.u_core_control.snapshot_data[81]$_DFFE_PP_
   Path Group: clk
   Path Type: min
      0.0  378.9 v input external delay
           587.5   data arrival time
    435.2  435.2   clock network delay (propagated)
      8.0  443.2   clock uncertainty
     12.9  456.1   library hold time
           131.4   slack (MET)

5 Commands
----------

The script was run from the project's root, once for each level and corner, with ``SCAN_BUILD`` naming the build
folder of the release 1.2 run. A top session takes about 70 s and a lane session 4 s.

.. code-block:: text

   PLATFORM_DIR=$FLOW_HOME/platforms/asap7 SCAN_LEVEL=buc SCAN_CORNER=ss SCAN_BUILD=build \
       openroad -no_splash -no_init -threads 4 -exit scripts/scan_en_paths.tcl > scan_en_buc_ss.log

The runs with ``SCAN_CORNER=ff`` and ``SCAN_LEVEL=buc_lane`` are alike. The script also counts the endpoints
between each two clocks and reproduces the shift column of the tables in section 3 at SS and at FF.

.. code-block:: text

   from      to        endpoints  scan_en   flop   gate   lane  other  bounded   hold
   clk       clk           10339     2864   2856      0   1464   6019        0  10339
   clk       ring_clk       1131      941    941      0      0    190     1131      0
   ring_clk  clk            2888     2864   2856      0      8     24     2888      0
   ring_clk  ring_clk       2838      941    941      0      0   1897        0   2838
   PASS  buc shift ss: every scan_en endpoint has setup and hold by its own clock

Its queries never join ``-from`` a clock to ``-through``. After a ``-from`` query without ``-through`` the timer
answered the next query with that ``-from`` from stale arrivals and found no path, so the script asks
``-through scan_en`` and selects the launching clock itself.

6 Bad Input
-----------

The script was run twice on bad inputs, and both runs exited with status 1. A copy of the top's ``shift.sdc``
without the two input delays of ``scan_en`` against ``clk`` left the ``clk`` flops and the lanes with only the
``ring_clk`` copy, under its bound.

.. code-block:: text

   FAIL  2864 of 3805 scan_en endpoints lack setup by their own clock: {bist_reset_n$_DFF_P_/SE} ...
   FAIL  2864 of 3805 scan_en endpoints lack hold by their own clock: {bist_reset_n$_DFF_P_/SE} ...
   FAIL  clk: no flop pin has a scan_en check by its own clock
   FAIL  clk: no lane pin has a scan_en check by its own clock

A build folder without the lane's views stopped with an error at the first missing file
(``.../buc/lane_views/buc_lane.lef``).

7 Not Checked
-------------

* The script counts endpoints by pair of clocks, and splits each pair by its ``scan_en`` copy. The mapping of
  these counts to single lines rests on the exceptions' filters. The counts of the asynchronous inputs' exceptions
  come from the sign-off audit alone, and in shift they cover nothing because ``rst_n`` and ``ring_rst_n`` are
  held by case analysis and ``mbist_en`` is 0.
* The typical corner was not run.
* At the top each lane is timed through its view. The lane's flops and clock gates were checked in the lane's own
  shift constraints only, and flat timing in shift gives its worst slack alone.
* The lane sessions read the kit's sequential libraries, where the sign-off command reads a copy whose clock gate
  arcs have no ``when`` condition. The figures agree at every worst pin all the same.
* Whether the cross copies need a bound at all was not examined, and no constraint was changed.

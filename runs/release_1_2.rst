===========
Release 1.2
===========

1 Run
-----

The release run is ``make release`` on commit ``6c7fccd``, in a fresh clone of the repository with an empty
build folder, on 2026-12-26 with eight layout threads. It synthesized both levels, laid out the lane and then the
top on the lane's views to GDS, ran the whole sign-off of each level at the sign-off command's release bars
(``signoff run --release``), built and checked every hand-off view, ran every hand-off check once on a bad input,
and ran the project's own checks, the spare and decap checks with their fault runs among them. It took
75 minutes. Every step passed, as its summary lists.

.. code-block:: text

   PASS  signoff-lane-whole
   PASS  signoff-top-whole
   PASS  handoff
   PASS  check-handoff-faults
   PASS  bench
   PASS  checks-lane
   PASS  check-bist-fault
   PASS  check-scan-top
   PASS  check-cell-mix-top
   PASS  check-spares-top
   PASS  check-decap-top
   PASS  check-spares-fault
   PASS  check-decap-fault
   PASS  flat-timing
   PASS  check-floorplan
   PASS  check-floorplan-top
   sign-off at the release bars (--release)
   commit 6c7fccd

Release 1.2 changes no RTL. Both levels were laid out again from the frozen RTL, with spare clusters placed
after global placement, decap cells in the free row space ahead of detailed routing, and ``scan_en`` launched
on the rising edge of the shift clock. The lane's synthesized netlist is release 1.1's byte for byte. The top's
differs, because synthesis times the top's boundary from the lane's new view (``runs/spares_and_decap.rst``).
The DEF files of the release run equal those of the working build on which the documents' figures were taken.

================ ==================================================================== =================
File             SHA-256 of the release run                                           Working build
================ ==================================================================== =================
lane DEF         ``aecb02c52f5cff39c8b8d43b26fc796a2d9323ce8c6311c44db2b3880db6e816`` equal
top DEF          ``18e12143debd393280efc2568f27a5542f0507b15c77c12b66c20215bfd50b72`` equal
================ ==================================================================== =================

2 Sign-off at the Release Bars
------------------------------

Both levels gave SIGNOFF PASS in whole runs with ``--release``, every check on the same build, DRC included.
``signoff/pending`` is empty. The clone stood beside the locked limits, so ``lock`` ran and passed at both
levels, and ``record`` found every figure within 2% of ``runs/signoff.csv``. The deck drew 36 of the lane's 104
windows and 213 of the top's 1,064. The verdict lines are below.

.. code-block:: text

   signoff 1.6d: buc_lane (block, asap7)
   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 858 s
   PASS  mutants      2 of 2 items passed, 930 s
   PASS  ir           2 of 2 items passed, 966 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... power_mw=13.974 period_ns=1 setup_slack_ns=0.026066 hold_slack_ns=0.009613 timed_endpoints=17655 ...
   SIGNOFF PASS buc_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff 1.6d: buc (block, asap7)
   PASS  lock         2 of 2 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 789 s
   PASS  drc          3 of 3 items passed, 2361 s
   PASS  ir           2 of 2 items passed, 2366 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... power_mw=120.18 period_ns=1 setup_slack_ns=0.052467 hold_slack_ns=0.003635 timed_endpoints=31941 ...
   SIGNOFF PASS buc: 30 passed; not applicable: frozen, antenna, rebuilt, faults

3 Margins against Release 1.1
-----------------------------

The sign-off and flat timing margins are compared with release 1.1's below. None fell by more than 10 ps.

================================ ============== ============== ==============
Margin                           Release 1.1    Release 1.2    Change
================================ ============== ============== ==============
lane setup, SS                   +32.6 ps       +26.1 ps       -6.5 ps
lane hold                        +9.2 ps        +9.6 ps        +0.4 ps
top setup, SS                    +49.0 ps       +52.5 ps       +3.5 ps
top hold                         +3.5 ps        +3.6 ps        +0.1 ps
flat timing setup, SS            +25.1 ps       +20.9 ps       -4.2 ps
flat timing hold                 +3.6 ps        +5.0 ps        +1.4 ps
================================ ============== ============== ==============

The lane's setup fell by 6.5 ps. Its worst path moved from the interpolation (``bottom_slope`` to
``bottom_value``, +32.6 ps) to the gain chain (``density_color`` to ``color_gain``, +26.1 ps). The layouts differ
from the spares' placement on, after global placement, so repair ends on another worst path. The top's hold rose
by 0.1 ps and stays the design's thinnest margin.

4 Spares, Decap and Scan Enable
-------------------------------

The spare and decap checks of the release run are summarized below.

.. code-block:: text

   buc_lane: spares: 322 cells in 14 clusters, 2.10% of 15325 other logic cells
   buc_lane: farthest logic cell: _25284_ at (1.13, 30.11) um, 22.3 um from cluster 0 (reach 25.0 um)
   buc_lane: pins with an access point: 1008 of 1008
   buc:      spares: 540 cells in 18 clusters, 1.94% of 27822 other logic cells
   buc:      farthest logic cell: rebuffer2645 at (0.38, 66.83) um, 34.5 um from cluster 1 (reach 40.0 um)
   buc:      pins with an access point: 1638 of 1638
   buc_lane: decap cells: 17517, 3929.7 um2; decap estimate at TT: 46.9 pF, leakage 0.247 uW
   buc:      decap cells: 55696, 15091.5 um2; decap estimate at TT: 184.9 pF, leakage 1.002 uW
   both:     row space as wide as a decap without one: 0 runs, 0.00 um2
   spare fault (lane without cluster 3):  FAIL  hold2550 lies 33.4 um from the nearest cluster
   decap fault (lane before the decap stage):  FAIL  no decap cell in 6_global_route.odb
                                               FAIL  7811 runs of filler or empty row space fit a decap

``scan_en`` is now budgeted from the rising edge at both levels. The hand-off SDC check matched all 12 cases to
0.000 ps with the new constraints, and the block's shift views stayed within 1.2 ps of flat timing (5 ps allowed).

.. code-block:: text

   PASS  case buc shift ss  worst slack difference 0.000 ps, 0 unconstrained endpoints
   PASS  case buc shift ff  worst slack difference 0.000 ps, 0 unconstrained endpoints
   PASS  case buc_lane shift ss  worst slack difference 0.000 ps, 0 unconstrained endpoints
   PASS  case buc_lane shift ff  worst slack difference 0.000 ps, 0 unconstrained endpoints
   shift view, SS:  PASS  late arrival   660 figures,    0 off, worst    +1.2 ps at pulse_ready[0] late fall
   shift view, FF:  PASS  setup slack   1302 figures,    0 off, worst    -0.4 ps at grid_tdata[23] setup rise

5 Not Checked
-------------

* The scan shift simulation holds ``scan_en`` high, so its rising-edge timing at the pins rests on static timing.
* The decap cells' capacitance and leakage are estimates, and no dynamic drop analysis was run.
* DRC ran on the windows that sign-off drew (36 of 104 in the lane and 213 of 1,064 at the top), and the kit has
  no LVS deck.
* SRAM figures rest on the macro's typical-only view and are estimates.

6 Grid Note and CI
------------------

``make grid-note`` ran on the release build after the release run. Its drop and power tables equal those of the
working build, which *Amherstia-BUC Grid Note* gives: the worst sum is 0.41% at 1.25 times the workload's power.

CI on the release commit failed one step. The top's early sign-off ran on its synthesized netlist, where no scan
flop stands yet, so ``scan_en`` reaches no ``ring_clk`` flop and its 2 ns bound from ``clk`` matched no path
(``1 of 20 exceptions match no path in any mode: set_max_delay at constraints/buc/shift.sdc:36``). Commit
``84fcdcb`` places the top in CI and runs its early sign-off on the placed DEF, where every exception matches. It
changes neither the layout nor any sign-off input. CI on that commit, in a fresh clone with an empty HOME, gave
11 passed and 0 failed in 12 minutes.

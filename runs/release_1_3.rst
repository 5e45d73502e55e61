===========
Release 1.3
===========

1 Run
-----

The release run is ``make release`` on commit ``bd70045``, in a fresh clone of the repository with an empty build
folder, on 2026-12-26 with eight layout threads. It rebuilt release 1.2's lane and top from the released sources
and checked both final DEFs against release 1.2's, made the parity blanking change in metal on the routed lane,
ran the whole sign-off of each level at the sign-off command's release bars (``signoff run --release``), built
and checked every hand-off view, ran every hand-off check once on a bad input, and ran the project's own checks
with their fault runs. It took 65 minutes. Every step passed, as its summary lists.

.. code-block:: text

   PASS  check-base-lane
   PASS  check-base-top
   PASS  check-base-faults
   PASS  signoff-lane-whole
   PASS  signoff-top-whole
   PASS  handoff
   PASS  check-handoff-faults
   PASS  bench
   PASS  checks-lane
   PASS  check-bist-fault
   PASS  check-blank-fault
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
   commit bd70045

The final DEFs of the release run are listed below. The rebuilt base lane and the top equal release 1.2's, and
the changed lane equals that of the sign-off build on which the documents' figures were taken (run
``eco_parity_blank``). The GDS files differ from that build's only in their header dates.

================ ==================================================================== ====================
File             SHA-256 of the release run                                           Equal to
================ ==================================================================== ====================
base lane DEF    ``aecb02c52f5cff39c8b8d43b26fc796a2d9323ce8c6311c44db2b3880db6e816`` release 1.2
changed lane DEF ``56982e911b216a792278677e3d1fe1076d06ba9c78481d420cf376d3af845131`` ``eco_parity_blank``
top DEF          ``18e12143debd393280efc2568f27a5542f0507b15c77c12b66c20215bfd50b72`` release 1.2
================ ==================================================================== ====================

2 Sign-off at the Release Bars
------------------------------

Both levels gave SIGNOFF PASS in whole runs with ``--release``, every check on the same build, DRC included.
``signoff/pending`` is empty. The clone stood beside the locked limits, so ``lock`` ran and passed at both
levels, and ``record`` found every figure within 2% of ``runs/signoff.csv``. The lane's ``frozen`` check held the
change to metal against the rebuilt base lane, and its ``equiv`` and ``rtl`` checks ran against the resynthesized
changed RTL and the changed RTL. The verdict lines are below.

.. code-block:: text

   signoff 1.6d: buc_lane (block, asap7)
   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 175 s
   PASS  equiv        6 of 6 items passed, 246 s
   PASS  rtl          7 of 7 items passed, 566 s
   PASS  drc          3 of 3 items passed, 686 s
   PASS  mutants      2 of 2 items passed, 732 s
   PASS  ir           2 of 2 items passed, 803 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... power_mw=13.974 period_ns=1 setup_slack_ns=0.026462 hold_slack_ns=0.009613 timed_endpoints=17679 ...
   SIGNOFF PASS buc_lane: 30 passed; not applicable: antenna, rebuilt, levels, faults

   signoff 1.6d: buc (block, asap7)
   PASS  lock         2 of 2 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 92 s
   PASS  rtl          6 of 6 items passed, 356 s
   PASS  mutants      2 of 2 items passed, 602 s
   PASS  drc          3 of 3 items passed, 1826 s
   PASS  ir           2 of 2 items passed, 2058 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... power_mw=120.18 period_ns=1 setup_slack_ns=0.052467 hold_slack_ns=0.003635 timed_endpoints=31941 ...
   SIGNOFF PASS buc: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The ``frozen`` figures were cells added, removed, resized and moved 0, and nets rerouted 31. The deck drew 36 of
the lane's 104 windows and 213 of the top's 1,064. Mutants left the same survivors as release 1.2, 110 in the
lane and 95, 104 and 107 at the top.

3 Margins against Release 1.2
-----------------------------

The sign-off and flat timing margins are compared with release 1.2's below. None fell.

================================ ============== ============== ==============
Margin                           Release 1.2    Release 1.3    Change
================================ ============== ============== ==============
lane setup, SS                   +26.1 ps       +26.5 ps       +0.4 ps
lane hold                        +9.6 ps        +9.6 ps        0.0 ps
top setup, SS                    +52.5 ps       +52.5 ps       0.0 ps
top hold                         +3.6 ps        +3.6 ps        0.0 ps
flat timing setup, SS            +20.9 ps       +21.3 ps       +0.4 ps
flat timing hold                 +5.0 ps        +5.0 ps        0.0 ps
================================ ============== ============== ==============

The worst paths through the pins that the change joined are those of ``runs/eco_parity_blank.rst``, section 5:
+163.9 ps setup at SS and +21.0 ps hold at FF.

4 Checks of the Change
----------------------

The project's checks of the change in the release run are summarized below.

.. code-block:: text

   check-base-lane:  PASS  buc_lane DEF build/buc_lane/final.def is release 1.2's, aecb02c5...
   check-base-top:   PASS  buc DEF build/buc/final.def is release 1.2's, 18e12143...
   check-base-faults: FAIL  buc_lane DEF build/buc_lane_eco/final.def is 56982e91..., release 1.2's is aecb02c5...
                      FAIL  buc DEF build/checks/base_def_fault/buc.def is 37b0e516..., release 1.2's is 18e12143...
   check-blank-fault: parity_blank on the released RTL: ... holds a knot that fails parity and is not blanked
   check-scan-lane:  scan flops: 2364, on a chain: 2364, plain flops: 0, spare flops: 20 idle, 8 in use (off the chains)
   check-spares-lane: spares used by the change: 18, left unused: 304 of 322; pins joined by the change: 39 of 39

5 Not Checked
-------------

* The eight fault flag flops are off the scan chains, so scan patterns do not reach them.
* The bench injects single flipped bits only.
* The scan shift simulation holds ``scan_en`` high, so its rising-edge timing at the pins rests on static timing.
* The decap cells' capacitance and leakage are estimates, and no dynamic drop analysis was run.
* DRC ran on the windows that sign-off drew, and the kit has no LVS deck.
* SRAM figures rest on the macro's typical-only view and are estimates.

6 CI
----

CI on the release commit ``bd70045``, in a fresh clone with an empty HOME, gave 14 passed and 0 failed in 11
minutes, with the base lane's DEF check and the change in metal among its steps. ``make grid-note`` ran on the
sign-off build (run ``eco_parity_blank``), whose layouts the release run equalled: the worst sum is 0.41% at
1.25 times the workload's power, as in release 1.2.

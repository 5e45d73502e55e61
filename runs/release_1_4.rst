===========
Release 1.4
===========

1 Run
-----

The release run is ``make release`` on commit ``a5c274f``, in a fresh clone of the repository with an empty build
folder, on 2026-12-26 with eight layout threads. It built both products in one build folder: release 1.3, with
release 1.2's lane and top rebuilt from the released sources and the parity blanking change made in metal, and
the 1100 MHz grade, laid out afresh from release 1.3's changed sources. The two products' layouts were built side
by side, then each product's steps ran beside the other's: the whole sign-off of each level at the sign-off
command's release bars (``signoff run --release``), every hand-off view with its checks and their fault runs, and
the project's own checks with their fault runs. It took 106 minutes, with a CI run on the same commit beside it
for 22 of them. Every step of both products passed, as their summaries list.

.. code-block:: text

   release 1.3 (build/signoff_summary.txt)     1100 MHz grade (build/signoff_summary_1100.txt)
   PASS  check-base-lane
   PASS  check-base-top
   PASS  check-base-faults
   PASS  signoff-lane-whole                    PASS  signoff-lane-whole
   PASS  signoff-top-whole                     PASS  signoff-top-whole
   PASS  handoff                               PASS  handoff
   PASS  check-handoff-faults                  PASS  check-handoff-faults
   PASS  bench                                 PASS  bench
   PASS  checks-lane                           PASS  checks-lane
   PASS  check-bist-fault                      PASS  check-bist-fault
   PASS  check-blank-fault
   PASS  check-scan-top                        PASS  check-scan-top
   PASS  check-cell-mix-top                    PASS  check-cell-mix-top
   PASS  check-spares-top                      PASS  check-spares-top
   PASS  check-decap-top                       PASS  check-decap-top
   PASS  check-spares-fault                    PASS  check-spares-fault
   PASS  check-decap-fault                     PASS  check-decap-fault
   PASS  flat-timing                           PASS  flat-timing
   PASS  check-floorplan                       PASS  check-floorplan
   PASS  check-floorplan-top                   PASS  check-floorplan-top
                                               PASS  check-drop-in
                                               PASS  check-drop-in-fault
   sign-off at the release bars (--release)    sign-off at the release bars (--release)
   commit a5c274f                              commit a5c274f

The final DEFs of the release run are listed below. Release 1.3's base lane and top equal release 1.2's, and its
changed lane equals release 1.3's. The grade's equal those of its sign-off build (run ``grade_signoff``), on which
the documents' figures were taken.

================== ==================================================================== ====================
File               SHA-256 of the release run                                           Equal to
================== ==================================================================== ====================
base lane DEF      ``aecb02c52f5cff39c8b8d43b26fc796a2d9323ce8c6311c44db2b3880db6e816`` release 1.2
changed lane DEF   ``56982e911b216a792278677e3d1fe1076d06ba9c78481d420cf376d3af845131`` release 1.3
top DEF            ``18e12143debd393280efc2568f27a5542f0507b15c77c12b66c20215bfd50b72`` release 1.2
grade lane DEF     ``600ba7b0baccae1fe02313059f0da067659d56f666e47d65bcf478731efd8646`` ``grade_signoff``
grade top DEF      ``c5821e9b6db3bc344fbc4952dbb0f92996e5586489d3319d93f9713500e5f448`` ``grade_signoff``
================== ==================================================================== ====================

2 Sign-off at the Release Bars
------------------------------

All four levels gave SIGNOFF PASS in whole runs with ``--release``, every check on the same build, DRC included.
The pending list ``tb/pending`` is empty, and the clone stood beside the locked limits, so ``lock`` ran and
passed at every level. ``record`` found every figure within 2% of ``runs/signoff.csv``. The grade's ``frozen``
checks held ports, pin shapes, pin order and outline to release 1.3's final DEFs of the same build, and the top's
``levels`` check read the grade's lane run. The verdict lines are below.

.. code-block:: text

   SIGNOFF PASS buc_lane: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS buc: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS buc_lane_1100: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS buc_1100: 31 passed; not applicable: antenna, rebuilt, faults

   buc_lane_1100: PASS  frozen  4 of 4 items passed; PASS  record  18 of 18 items passed
   buc_1100:      PASS  frozen  4 of 4 items passed; PASS  levels  1 of 1 items passed;
                  PASS  record  19 of 19 items passed
   figures (buc_lane_1100): power_mw=15.26 period_ns=0.909 setup_slack_ns=0.023134 hold_slack_ns=0.008016
   figures (buc_1100): power_mw=131.22 period_ns=0.909 setup_slack_ns=0.025667 hold_slack_ns=0.011435

The deck drew 36 of each lane's 104 windows and 213 of each top's 1,064. Mutants left the same survivors at both
products, 110 in the lane and 95, 104 and 107 at the top.

3 Timing, Release 1.3 against the Grade
---------------------------------------

The worst setup (at SS) and hold (at any corner) of each level and of flat timing across the hierarchy are given
below, all from the release run, for release 1.3 at 1.0 ns and the grade at 0.909 ns.

======================= ================= ================= ================= =================
Timing                  Release 1.3 setup Release 1.3 hold  Grade setup       Grade hold
======================= ================= ================= ================= =================
lane, sign-off          +26.5 ps          +9.6 ps           +23.1 ps          +8.0 ps
top, sign-off           +52.5 ps          +3.6 ps           +25.7 ps          +11.4 ps
flat, func and bist     +21.3 ps          +5.0 ps           +17.0 ps          +8.0 ps
flat, shift             +467.2 ps         +5.0 ps           +470.9 ps         +8.0 ps
======================= ================= ================= ================= =================

The bench's ``latency_cycles`` is 20 at both products, on the RTL and on the final netlists, so the grade keeps
release 1.3's latency at the ports (review case G1). Each lane offers one pulse a cycle at both.

4 Power and Drop
----------------

The figures of each level's sign-off are listed below.

=================== ===================== =====================
Figure              Release 1.3           Grade
=================== ===================== =====================
top power           120.18 mW             131.22 mW
lane power          13.97 mW              15.26 mW
lane drop           0.071%, 0.065%        0.067%, 0.064%
top drop            0.497%, 0.288%        0.359%, 0.294%
=================== ===================== =====================

``make GRADE=1100 grid-note`` on the release build gives a worst sum of both levels' drops of 0.45% at 1.25
times the grade's workload power, on VSS at lane copy 7, as in the grid note.

5 Not Checked
-------------

* DRC ran on the windows that sign-off drew, and the kit has no LVS deck.
* SRAM figures rest on the macro's typical-only view and are estimates.
* The decap cells' capacitance and leakage are estimates, and no dynamic drop analysis was run.
* The scan shift simulation holds ``scan_en`` high, and the scan shift and BIST simulations are zero-delay, so the
  grade's period is checked by static timing alone.
* In release 1.3 the eight fault flag flops are off the scan chains; in the grade they are on them.
* The bench injects single flipped bits only.

6 CI
----

CI on the release commit ``a5c274f``, in a fresh clone with an empty HOME, gave 15 passed and 0 failed in 22
minutes, with the release run beside it. On commit ``65d3d24``, which adds only this record and README text, CI
in a fresh clone with an empty HOME and nothing beside it gave 15 passed and 0 failed in 9.4 minutes. The grade's
lane and top through placement and the early sign-off of both grade levels are among its steps.

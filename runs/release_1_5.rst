===========
Release 1.5
===========

1 Run
-----

The release run is ``make release`` on commit ``105aa50``, in a fresh clone of the repository with an empty build
folder, on 2026-12-27 with eight layout threads. It built all three products in one build folder: release 1.3,
with release 1.2's lane and top rebuilt from the released sources and the parity blanking change made in metal;
the 1100 MHz grade, laid out afresh from release 1.3's changed sources; and the six-lane derivative ``buc6``,
whose top was laid out on release 1.3's delivered lane. The layouts were built side by side, release 1.3's lane
first, and then each product's steps ran beside the others'. A CI run on the same commit ran beside it for 23 of
its minutes.

The run did not finish as one. The derivative's step list ended with two failing steps (``bench``, which the
locked bench fails at six lanes and which is a listed miss, and ``check-floorplan-top``, which stopped on a
defect of the floorplan check). Its make target then failed, and make, without ``-k``, started no further job
after the jobs running then had ended. So release 1.3's steps after its whole runs and the derivative's whole run
never started, and ``make release`` stopped after 1 h 49 min. The four levels of releases 1.3 and 1.4 had then
passed at the release bars, with every step of the grade.

Two commits mended the cause. ``bff3f7d`` makes the floorplan check read the design path of the settings with
their ``[vars]`` entries: the derivative's settings name their design file through ``$source``, and the check had
opened the literal path. ``5d10997`` lets a failing step fail only its part's summary, so that every part runs, and
makes the release fail at its end if any summary holds a failing step. The missing parts were then run in the same
build folder, on commit ``5d10997`` and by the same make targets and variables that the release target gives them:
release 1.3's remaining steps, the derivative's whole run at the release bars, and the derivative's floorplan
check. Those two commits change no layout and no other step. No later ``make release`` ran from an empty build
folder, so the release run of release 1.5 is this run and its continuation, not one run.

2 Verdicts
----------

The steps of each part and their verdicts are listed below, from the summaries in the build folder.

.. code-block:: text

   release 1.3, first part        release 1.3, rest              1100 MHz grade
   (signoff_summary_first.txt)    (signoff_summary.txt,          (signoff_summary_1100.txt)
                                  continuation)
   PASS  check-base-lane          PASS  handoff                  PASS  signoff-lane-whole
   PASS  check-base-top           PASS  check-handoff-faults     PASS  signoff-top-whole
   PASS  check-base-faults        PASS  bench                    PASS  handoff
   PASS  signoff-lane-whole       PASS  checks-lane              PASS  check-handoff-faults
   PASS  signoff-top-whole        PASS  check-bist-fault         PASS  bench
                                  PASS  check-blank-fault        PASS  checks-lane
                                  PASS  check-scan-top           PASS  check-bist-fault
                                  PASS  check-cell-mix-top       PASS  check-scan-top
                                  PASS  check-spares-top         PASS  check-cell-mix-top
                                  PASS  check-decap-top          PASS  check-spares-top
                                  PASS  check-spares-fault       PASS  check-decap-top
                                  PASS  check-decap-fault        PASS  check-spares-fault
                                  PASS  flat-timing              PASS  check-decap-fault
                                  PASS  check-floorplan          PASS  flat-timing
                                  PASS  check-floorplan-top      PASS  check-floorplan
                                                                 PASS  check-floorplan-top
                                                                 PASS  check-drop-in
                                                                 PASS  check-drop-in-fault

   six-lane derivative            derivative, continuation
   (signoff_summary_buc6.txt)
   PASS  check-lane-reuse         FAIL  signoff-top-whole
   PASS  check-lane-reuse-fault   PASS  check-floorplan-top (make DERIVATIVE=buc6 check-floorplan-top, 0 failed)
   PASS  handoff
   PASS  check-handoff-faults
   FAIL  bench
   PASS  bench-standin
   PASS  signoff-standin
   PASS  bench-directed
   PASS  bench-directed-fault
   PASS  check-reset-rtl
   PASS  check-reset-gates
   PASS  check-bist
   PASS  check-bist-fault
   PASS  check-scan-top
   PASS  check-cell-mix-top
   PASS  check-spares-top
   PASS  check-decap-top
   PASS  flat-timing
   FAIL  check-floorplan-top

Every level's verdict line is below. The four levels of releases 1.3 and 1.4 passed at the release bars, with
``lock``, ``record``, the grade's ``frozen`` and the tops' ``levels`` checks among them.

.. code-block:: text

   SIGNOFF PASS buc_lane: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS buc: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS buc_lane_1100: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS buc_1100: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF FAIL buc6 (not signed off): 23 passed; failed: bench, coverage, mutants, gatesim, power, ir, goals;
                not applicable: frozen, antenna, rebuilt, faults

The derivative's whole run at the release bars fails on the seven checks that run the bench, which are the rows
of ``tb/pending``: the locked bench does not build at six lanes (``buc6_signoff``). Its other 23 checks passed,
``lock``, ``record`` (14 figures within 2% of ``runs/signoff.csv``), DRC and ``levels`` (release 1.3's lane run
of the same build) among them. On the
stand-in bench, ``signoff-standin`` ran sign-off's bench, gatesim, coverage, mutants, power, ir, placement and
goals checks, and every item passed except the pending rows themselves:

.. code-block:: text

   PASS  placement  4 of 4      PASS  design   14 of 14    bench    16 of 17    coverage 3 of 4
   gatesim  24 of 25            power    4 of 5            mutants  2 of 3      ir       2 of 3      goals 3 of 5
   each missing item: "nothing fails under the pending row"
   figures: bench_pulses_per_lane_cycle=1 bench_latency_cycles=20 die_area_um2=78864 power_mw=90.044

3 Layouts
---------

The final DEFs of the release run are listed below. Release 1.3's base lane and top equal release 1.2's, its
changed lane equals release 1.3's, the grade's equal release 1.4's, and the derivative's top equals that of its
sign-off build (``buc6_signoff``), on which the documents' figures were taken.

================== ==================================================================== ====================
File               SHA-256 of the release run                                           Equal to
================== ==================================================================== ====================
base lane DEF      ``aecb02c52f5cff39c8b8d43b26fc796a2d9323ce8c6311c44db2b3880db6e816`` release 1.2
changed lane DEF   ``56982e911b216a792278677e3d1fe1076d06ba9c78481d420cf376d3af845131`` release 1.3
top DEF            ``18e12143debd393280efc2568f27a5542f0507b15c77c12b66c20215bfd50b72`` release 1.2
grade lane DEF     ``600ba7b0baccae1fe02313059f0da067659d56f666e47d65bcf478731efd8646`` release 1.4
grade top DEF      ``c5821e9b6db3bc344fbc4952dbb0f92996e5586489d3319d93f9713500e5f448`` release 1.4
derivative top DEF ``4777335931dd71873bcb01f2cbd7102daa43fec010e65e4792b0c91b2d1b0286`` ``buc6_signoff``
================== ==================================================================== ====================

The first three are checked by ``check-base-lane``, ``check-base-top`` and ``check-lane-reuse`` in the run; the
grade's and the derivative's were compared after it with ``sha256sum``.

4 CI
----

CI ran in fresh clones with an empty ``HOME``. On the release commit ``105aa50``, beside the release run, it gave
21 steps passed and none failed in 23 minutes. On ``5d10997``, with nothing beside it, it gave 21 passed and none
failed in 12.0 minutes (717 s). The derivative's steps are its sources and stand-in copy, its function checks on
the locked bench (the open items, with every other item passing) and on the stand-in, its directed test, its
placed top and its early sign-off.

5 Not Checked
-------------

The derivative's latency, throughput, power and drop at sign-off come from the stand-in bench, not from the
locked one. The run took 1 h 49 min before it stopped, and its continuation 28 minutes; with
``5d10997`` the release runs every part to its end, which no run has shown yet from an empty build folder.

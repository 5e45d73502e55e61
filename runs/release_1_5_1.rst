=============
Release 1.5.1
=============

1 Run
-----

The release run is one ``make release`` on commit ``affb26a``, in a fresh clone of the repository whose build
folder was a link to an empty folder, on 2026-12-27 from 06:04:45 to 08:01:57 (1 h 57 min), with eight layout
threads. It built all three products in one build folder, release 1.3, the 1100 MHz grade and the six-lane
derivative ``buc6``, and signed every level at the release bars. Nothing was run again or continued by hand: the
summaries and logs below are that run's.

Two earlier starts of the release were stopped and are not part of this record:

* On ``75d253c`` (04:51), the derivative's reuse check's fault run ran make with the lane folder overridden. Once
  the derivative's rules were read after ``tools/``, that sent make into the lane's rules with the derivative's
  source list, and it synthesized release 1.3's base lane netlist again from the derivative's copy. The run was
  stopped at once. ``cd66037`` gives the lane its own synthesis variables, which the derivative sets to release
  1.3's, and ``430d79a`` makes the fault run call the check directly.
* On ``430d79a`` (05:16), in a clone placed where sign-off finds no lock to compare, so that both lane levels gave
  SIGNOFF PASS with ``lock`` not applicable. It was stopped at 06:02 and started again, on ``affb26a`` (which adds
  a comment in ``tools/top.mk`` only), in a clone where sign-off compares the lock.

2 Verdicts
----------

The steps of each part and their verdicts are listed below, from the summaries in the build folder. Each summary
ends with ``sign-off at the release bars (--release)`` and ``commit affb26a``.

.. code-block:: text

   release 1.3, first part        release 1.3, rest              1100 MHz grade
   (signoff_summary_first.txt)    (signoff_summary.txt)          (signoff_summary_1100.txt)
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

   six-lane derivative            derivative, whole run          released DEFs
   (signoff_summary_buc6.txt)     (signoff_summary_buc6_top.txt) (signoff_summary_defs.txt)
   PASS  check-lane-reuse         PASS  signoff-top-whole        PASS  check-released-defs
   PASS  check-lane-reuse-fault                                  PASS  check-released-defs-fault
   PASS  handoff
   PASS  check-handoff-faults
   PASS  bench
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
   PASS  check-floorplan-top

Every level's verdict line is below. All five passed at the release bars, each in one whole run with DRC, and each
with ``lock`` (the nine locked files equal, no pending row off the locked list, the locked limits included) and
``record`` among its checks.

.. code-block:: text

   SIGNOFF PASS buc_lane: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS buc: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS buc_lane_1100: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS buc_1100: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS buc6: 30 passed; not applicable: frozen, antenna, rebuilt, faults

3 Layouts
---------

``check-released-defs`` compared every final DEF of the build with ``release.sha256``, and its fault run failed on a
changed checksum and on an empty list, as it must.

================== ======================================= ==================================================
File               SHA-256 (first 8), all equal            Released in
================== ======================================= ==================================================
base lane DEF      ``aecb02c5…``                           release 1.2, and release 1.3's base
changed lane DEF   ``56982e91…``                           release 1.3, and the derivative's lane
top DEF            ``18e12143…``                           release 1.2, and release 1.3's top
grade lane DEF     ``600ba7b0…``                           release 1.4
grade top DEF      ``c5821e9b…``                           release 1.4
derivative top DEF ``47773359…``                           release 1.5 (run ``buc6_signoff``)
================== ======================================= ==================================================

4 The Mended Bench
------------------

Every level ran on the locked bench as mended for this release (section 12.1 of *Amherstia-BUC Verification*).
Sign-off's bench figures of each level are listed below; the mutant figures are those that bind at the release
bars, by each level's own bench alone.

========================= ============== ============== ============== ============== ==============
Figure                    buc_lane       buc            buc_lane_1100  buc_1100       buc6
========================= ============== ============== ============== ============== ==============
latency (cycles)          20             20             20             20             20
pulses per lane per cycle 1              1              1              1              1
lines, branches covered   100%, 100%     99.7%, 99.4%   100%, 100%     99.7%, 99.4%   99.7%, 99.4%
mutants, all modules      30 of 30       30 of 30       30 of 30       30 of 30       30 of 30
mutants, control          19 of 20       17 of 20       19 of 20       17 of 20       16 of 20
power on the workload     13.97 mW       120.2 mW       15.26 mW       131.2 mW       90.04 mW
static drop VDD, VSS      0.071, 0.065%  0.497, 0.288%  0.067, 0.064%  0.359, 0.294%  0.352, 0.269%
========================= ============== ============== ============== ============== ==============

The derivative's control survivors by the bench alone are 95, 103, 107 and 109. Mutant 107 (lane 4's BIST write
bit) is caught by the directed test, which sign-off counts beside the bench outside the release bars: run
``buc6_locked_bench`` gives 17 of 20. The other three are release 1.3's kinds (*Amherstia-BUC Verification*,
sections 7 and 12.3). Release 1.3's and the grade's power and mutant survivors (110 in the lane; 95, 104 and 107
at the top) equal those of release 1.4's release run, on the bench as it was then.

Flat timing across the hierarchy gave, at SS setup and FF hold in the functional mode: release 1.3 +21.3 and
+5.0 ps, the grade +17.0 and +8.0 ps, the derivative +21.3 and +9.0 ps.

5 Derivative Targets from a Fresh Clone
---------------------------------------

In a fresh clone of ``affb26a`` with no build folder, each of these targets was run alone, the build folder removed
before each:

.. code-block:: text

   make DERIVATIVE=buc6 buc6-sources: rc=0 2 s
   make DERIVATIVE=buc6 check-reset-rtl: rc=0 3 s
   make DERIVATIVE=buc6 bench-directed: rc=0 32 s
   make GRADE=1100 check-reset-rtl: rc=0 3 s

On release 1.5's last commit ``e460319``, ``make DERIVATIVE=buc6 buc6-sources`` fails in a fresh clone as the
fault said (``cp: cannot stat 'build/eco/src/tb'``, ``make: *** [derivatives/buc6.mk:46:
/buc6_src/applied.txt] Error 1``). A dry run of ``make DERIVATIVE=buc6 top`` in a fresh clone synthesizes the
base lane from ``build/flow/sources.f``, the released RTL, on ``affb26a``, and from
``build/flow/sources_buc6.f`` on ``75d253c``. CI makes the derivative's sources first, from its empty build
folder.

6 CI
----

CI ran in fresh clones with an empty ``HOME``. On ``430d79a`` beside the second, stopped start of the release it
gave 20 steps passed and none failed in 25 minutes (1,502 s). Alone, on ``affb26a``, after the release run: 20 passed
and none failed in 12.5 minutes (749 s). The derivative's steps are its sources from the empty build folder, its
function checks on the locked bench, its directed test, its placed top and its early sign-off.

7 Not Checked
-------------

DRC reads the windows that sign-off draws, and the kit has no LVS deck, as in earlier releases. The derivative's
grid note was made again after the run, from its build (*Amherstia-BUC Grid Note*, section 8); it is not a step of
``make release``.

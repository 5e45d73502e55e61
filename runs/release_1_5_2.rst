=============
Release 1.5.2
=============

1 Run
-----

The release run is one ``make release`` on commit ``a14034b``, in a fresh clone of the repository whose build
folder was a link to an empty folder, on 2026-12-27 from 09:15:40 to 11:29:50 (2 h 14 min), with eight layout
threads. It built all three products in one build folder, release 1.3, the 1100 MHz grade and the six-lane
derivative ``buc6``, and signed every level at the release bars. Nothing was run again or continued by hand, and
no earlier start was stopped: the summaries and logs below are that run's.

The commit puts the top's layout stages of the three products on content stamps (``runs/top_content_stamps.rst``)
and holds the README and the release notes as rewritten, with the design tools' names kept to ``tools/``. No RTL,
model, bench, constraint or layout script changed since release 1.5.1. CI ran beside the run for its first 26
minutes, and the clock tree runs of ``runs/top_content_stamps.rst``, section 2, went beside it in another build
folder, so the run took 17 minutes more than release 1.5.1's.

2 Verdicts
----------

The steps of each part and their verdicts are listed below, from the summaries in the build folder. Each summary
ends with ``sign-off at the release bars (--release)`` and ``commit a14034b``.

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
with ``lock`` (3 of 3 items) and ``record`` among its checks.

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

4 Figures
---------

Sign-off's figures of every level equal those of release 1.5.1's release run, compared figure by figure in each
level's report, but for the bench's simulation time. The main ones are listed below.

========================= ============== ============== ============== ============== ==============
Figure                    buc_lane       buc            buc_lane_1100  buc_1100       buc6
========================= ============== ============== ============== ============== ==============
setup slack at SS         +26.5 ps       +52.5 ps       +23.1 ps       +25.7 ps       +47.2 ps
hold slack, any corner    +9.6 ps        +3.6 ps        +8.0 ps        +11.4 ps       +9.9 ps
latency (cycles)          20             20             20             20             20
pulses per lane per cycle 1              1              1              1              1
lines, branches covered   100%, 100%     99.7%, 99.4%   100%, 100%     99.7%, 99.4%   99.7%, 99.4%
mutants, all modules      30 of 30       30 of 30       30 of 30       30 of 30       30 of 30
mutants, control          19 of 20       17 of 20       19 of 20       17 of 20       16 of 20
power on the workload     13.97 mW       120.2 mW       15.26 mW       131.2 mW       90.04 mW
static drop VDD           0.071%         0.497%         0.067%         0.359%         0.352%
========================= ============== ============== ============== ============== ==============

The control survivors are 110 in both lanes, 95, 104 and 107 at release 1.3's and the grade's tops, and 95, 103,
107 and 109 at the derivative's top, as in release 1.5.1. Flat timing across the hierarchy gave, at SS setup and FF
hold in the functional mode: release 1.3 +21.3 and +5.0 ps, the grade +17.0 and +8.0 ps, the derivative +21.3 and
+9.0 ps. ``runs/signoff.csv`` is unchanged by the run's ``record`` checks.

5 Not Checked
-------------

DRC reads the windows that sign-off draws, and the kit has no LVS deck, as in earlier releases. The grid note was
not made again; its figures are those of release 1.5.1's build, whose layouts and power are equal.

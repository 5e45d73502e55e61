===========
Release 1.6
===========

1 Run
-----

The release run is one ``make release`` on commit ``7e77c3e``, in a fresh clone of the repository whose build
folder was a link to an empty folder, on 2026-12-28 from 01:12:25 to 03:17:46 (2 h 5 min), with eight layout threads. It
built all three products in one build folder, release 1.3, the 1100 MHz grade and the six-lane derivative
``buc6``, and signed every level at the release bars. Nothing was run again or continued by hand: the summaries
and logs below are that run's.

The commit mends the BIST controller of all three products (``runs/bist_drain_stop.rst``), takes every level's
power over the workload's sustained window, and keeps the port buffers that setup repair took out at placement.
The three tops are laid out again, and the lanes' DEFs are unchanged.

2 Earlier Starts
----------------

The first release run, on commit ``de9dcce``, started at 23:48 and was stopped at 00:38. Both lanes had passed
at the release bars (30 checks each) and the derivative's project steps had all passed, but release 1.3's top
failed sign-off's ``electrical`` check:

.. code-block:: text

   FAIL  electrical   18 of 19 items passed, 256 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: ring_rst_n

The placement stage buffers every input port, and its setup repair then took out 1,495 buffers, among them that
of ``ring_rst_n``, whose synchronizer stands by the pin. A script over the final netlists found the same at the
derivative's top on ``grid_tvalid`` (an AND2 on the port), and none at the grade. The pass that buffers bare
inputs now runs again after setup repair, and the buffers it adds are ``dont_touch`` (commit ``bc302f1``, review
case B3). The grade's final DEF kept its checksum.

The new layouts moved sign-off's setup slack at SS from +48.3 to +24.6 ps at release 1.3's top and from +50.1 to
+29.9 ps at the derivative's, more than the ``record`` check's 2% of the period, so both tops were signed again
with ``--record`` on the build that laid them out (commit ``7e77c3e``). A second start on ``bc302f1`` was stopped
for that reason before its sign-off steps ended.

3 Verdicts
----------

The steps of each part and their verdicts are listed below, from the summaries in the build folder. Each summary
ends with ``sign-off at the release bars (--release)`` and ``commit 7e77c3e``.

.. code-block:: text

   release 1.3, first part        release 1.3, rest              1100 MHz grade
   (signoff_summary_first.txt)    (signoff_summary.txt)          (signoff_summary_1100.txt)
   PASS  check-base-lane          PASS  handoff                  PASS  signoff-lane-whole
   PASS  check-base-faults        PASS  check-handoff-faults     PASS  signoff-top-whole
   PASS  signoff-lane-whole       PASS  bench                    PASS  handoff
   PASS  signoff-top-whole        PASS  bench-bist-stop-fault    PASS  check-handoff-faults
                                  PASS  checks-lane              PASS  bench
                                  PASS  check-bist-fault         PASS  bench-bist-stop-fault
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
   PASS  bench-bist-stop-fault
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
with ``lock`` and ``record`` among its checks.

.. code-block:: text

   SIGNOFF PASS buc_lane: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS buc: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS buc_lane_1100: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS buc_1100: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS buc6: 30 passed; not applicable: frozen, antenna, rebuilt, faults

4 Layouts
---------

``check-released-defs`` compared every final DEF of the build with ``release.sha256``, and its fault run failed on a
changed checksum and on an empty list, as it must.

================== ======================================= ==================================================
File               SHA-256 (first 8), all equal            Released in
================== ======================================= ==================================================
base lane DEF      ``aecb02c5…``                           release 1.2, and release 1.3's base
changed lane DEF   ``56982e91…``                           release 1.3, and the derivative's lane
top DEF            ``44c232ef…``                           release 1.6
grade lane DEF     ``600ba7b0…``                           release 1.4
grade top DEF      ``fd13c927…``                           release 1.6
derivative top DEF ``88c4e8bd…``                           release 1.6
================== ======================================= ==================================================

5 Figures
---------

The main figures of sign-off are listed below against release 1.5.2's. Power and drop are now taken over the
workload's sustained window. Every figure that ``runs/signoff.csv`` records equalled its recorded value.

========================= ============== ============== ============== ============== ==============
Figure                    buc_lane       buc            buc_lane_1100  buc_1100       buc6
========================= ============== ============== ============== ============== ==============
setup slack at SS         +26.5 ps       +24.6 ps       +23.1 ps       +20.3 ps       +29.9 ps
(release 1.5.2)           +26.5          +52.5          +23.1          +25.7          +47.2
hold slack, any corner    +9.6 ps        +7.8 ps        +8.0 ps        +9.6 ps        +11.0 ps
(release 1.5.2)           +9.6           +3.6           +8.0           +11.4          +9.9
lines, branches covered   100%, 100%     99.7%, 99.4%   100%, 100%     99.7%, 99.4%   99.7%, 99.4%
mutants, all modules      30 of 30       30 of 30       30 of 30       30 of 30       30 of 30
mutants, control          19 of 20       17 of 20       19 of 20       17 of 20       16 of 20
power on the workload     22.98 mW       201.0 mW       25.30 mW       221.4 mW       149.0 mW
(release 1.5.2)           13.97          120.2          15.26          131.2          90.04
static drop VDD           0.073%         0.572%         0.078%         0.474%         0.517%
(release 1.5.2)           0.071%         0.497%         0.067%         0.359%         0.352%
static drop VSS           0.079%         0.441%         0.078%         0.423%         0.350%
========================= ============== ============== ============== ============== ==============

The control survivors are 110 in both lanes, 95, 104 and 107 at release 1.3's and the grade's tops, and 95, 103,
107 and 109 at the derivative's top, as in release 1.5.2. Flat timing across the hierarchy gave, at SS setup and
FF hold in the functional mode: release 1.3 +7.8 and +8.4 ps, the grade +7.8 and +6.6 ps, the derivative +11.2
and +9.0 ps. ``make grid-note`` on the release build gave the tables of *Amherstia-BUC Grid Note*, sections 2, 7
and 8, equal to those of the build that first laid out these layouts: a worst sum of both levels at 1.25 times the
workload's power of 0.66% (release 1.3), 0.72% (grade) and 0.79% (derivative), against 3%.

CI on ``7e77c3e`` passed 23 steps in 27 minutes, beside the release run's last part.

6 Not Checked
-------------

DRC reads the windows that sign-off draws, and the kit has no LVS deck, as in earlier releases. The BIST stop test
runs on RTL alone, and the release bars judge mutants by the locked bench alone. ``runs/signoff.csv`` holds the
figures of the ``--record`` runs on the build that first laid out these layouts; the release run's ``record``
checks compared its figures with them.

===========================
Amherstia-BUC Release Notes
===========================

Amherstia-BUC is the scan brightness uniformity compensator of a laser-scanning AR display processor, built in
ASAP7 as one top level and eight copies of a hardened lane partition. Each lane takes one pulse per cycle,
interpolates six calibration fields from its 32 x 32 knot lattice in four 256 x 64 SRAMs, and sends the pulse's
drive codes out exactly 20 cycles after it entered. Three products are built from one repository: release 1.3 at
1.0 GHz (``buc_lane`` and ``buc``), the 1100 MHz grade (``buc_lane_1100`` and ``buc_1100``) and the six-lane
derivative (``buc6``) on release 1.3's lane.

Every release is named by its commit and recorded by the run that built and signed it. The releases are listed
below.

======= ============== ============================ ===================================================
Release Commit         Record                       Products and levels
======= ============== ============================ ===================================================
1.0     ``335b92e``    ``runs/release_1_0.rst``     ``buc_lane``, ``buc``
1.1     ``4036b0b``    ``runs/release_1_1.rst``     ``buc_lane``, ``buc``
1.2     ``6c7fccd``    ``runs/release_1_2.rst``     ``buc_lane``, ``buc``
1.3     ``bd70045``    ``runs/release_1_3.rst``     ``buc_lane``, ``buc``
1.4     ``a5c274f``    ``runs/release_1_4.rst``     release 1.3, and the grade ``buc_lane_1100``,
                                                    ``buc_1100``
1.5     ``105aa50``    ``runs/release_1_5.rst``     releases 1.3 and 1.4, and the derivative ``buc6``
1.5.1   ``affb26a``    ``runs/release_1_5_1.rst``   release 1.3, the grade and the derivative
1.5.2   ``a14034b``    ``runs/release_1_5_2.rst``   release 1.3, the grade and the derivative
1.6     ``7e77c3e``    ``runs/release_1_6.rst``     release 1.3, the grade and the derivative
======= ============== ============================ ===================================================

Figures that rest on the SRAM macro's typical-only view are estimates in every release. The kit has no LVS deck,
and DRC reads the windows that sign-off draws, in every release as well.

1 Release 1.0
-------------

Release 1.0 is commit ``335b92e``, the first release of the design at 1.0 GHz. Its RTL is the RTL frozen at
commit ``9984dff`` (``runs/rtl_freeze.rst``). The release run, recorded in ``runs/release_1_0.rst``, was one
``make signoff`` from a clean checkout with an empty build folder. It synthesized both levels, laid out the lane
and then the top on the lane's views to GDS, ran the whole sign-off of each level, built and checked the hand-off
views and ran the project's own checks, with a summary in ``build/signoff_summary.txt``. It took 63 minutes, and
every step passed. Both levels gave SIGNOFF PASS in whole runs with DRC, ``buc_lane`` with 29 checks and ``buc``
with 30, and ``signoff/pending`` was empty.

A first release run on commit ``6013de1`` had passed every step too. The bench's defect run then gained a second
defective bank, which catches mutant 30, and a BIST stop in the drain (design review cases P4 and P8), so the
release was run again. The two runs gave equal layouts and equal figures, but for the top's mutant count. The
layouts equal those of runs ``grid_vias`` and ``top_signoff``.

The sign-off figures of the release run are listed below.

=========================== ===================== =====================
Figure                      ``buc_lane``          ``buc``
=========================== ===================== =====================
setup slack, SS             +32.6 ps              +49.0 ps
hold slack, any corner      +9.2 ps               +3.5 ps
power, workload at TT       13.88 mW              119.19 mW
static drop VDD, VSS        0.082%, 0.077%        0.264%, 0.307%
die area, utilization       10,004 um2, 53.1%     103,942 um2, 80.6%
mutants caught, control     19 of 20              17 of 20
=========================== ===================== =====================

Flat timing across the hierarchy gave +25.1 ps of setup at SS and +3.6 ps of hold at FF. Memory BIST on the
final netlist ended 2,643 cycles after ``mbist_en`` with no fail. Mutants 95, 104 and 107 survive at the top and
110 in the lane. None of them changes a port under the rules of the specification, for the reasons in
*Amherstia-BUC Verification*, section 7. The grid carries about a third of the current that it was sized for,
and its M5 straps take half of the lane's M5 tracks (*Amherstia-BUC Grid Note*, section 5). Sign-off's bench
takes no ``bind``, so the knot store's credit checker runs in the project's bench and CI, not in gate simulation
or mutant runs (design review case P10). Repair leaves about 20 buffers on ``test_mode``, which drives nothing
(design review case P11).

No CI run on this commit is recorded.

2 Release 1.1
-------------

Release 1.1 is commit ``4036b0b``. It changes no RTL and no layout, and its DEF files are byte for byte those of
release 1.0. It completes the hand-off views that ``make handoff`` builds and checks in ``build/handoff/``. Besides
the GDS, LEF, Liberty at SS, TT and FF, netlist and SPEF of each level, they now hold each level's database and
DEF, one SDC file for each mode (``func``, ``shift``, ``bist``) and corner (``ss``, ``ff``) that reads with the
hand-off files alone, and the block's Liberty in scan shift. No shift view of the lane is handed off, since the
lane's shift views serve to build the block's. The kit has one set of extraction rules, so one SPEF per level
serves all three corners. Every hand-off check gained a fault run on a bad input (``make check-handoff-faults``).
``make release`` runs each level's sign-off at the release bars (``RELEASE=1``, ``signoff run --release``), where
nothing may be open. ``scan_en`` is now timed in scan shift at both levels (*Amherstia-BUC Interface*, section
1).

The release run, one ``make release`` from a clean checkout with an empty build folder, is recorded in
``runs/release_1_1.rst``. It took 81 minutes, and every step passed. Both levels gave SIGNOFF PASS at the release
bars, ``buc_lane`` with 28 checks and ``buc`` with 29. ``lock`` had nothing to judge in the clean clone and passed
in the working tree. Setup and hold slack are release 1.0's.

The release leaves these points open:

* The hand-off SDC files serve SS and FF, one file a corner, and their reference pins are those that the
  constraints take in OpenSTA on the hand-off SPEF (*Amherstia-BUC Integration Notes*, section 10.2).
* The hand-off SDC check and the shift views' check read the kit's sequential Liberty with the clock gates'
  ``when`` condition removed, as sign-off does.
* The kit has no LVS deck, so sign-off traced the GDS's metal and vias to the cells' pins and extracted no
  device. At the top it traced the lanes to their pins and did not check inside them.

No CI run on this commit is recorded.

3 Release 1.2
-------------

Release 1.2 is commit ``6c7fccd``. It changes no RTL. Both levels were laid out again from the frozen RTL with
spare clusters placed after global placement, decap cells in the free row space ahead of detailed routing, and
``scan_en`` launched on the rising edge of the shift clock. The spares let a later change be made in metal. At
the top the copy of ``scan_en`` launched by one clock at the other clock's flops is bounded to 2 ns, and the top's
sign-off allows that bound where it allowed 1 ns before. ``make decap-table`` gives the decap cells' estimated
capacitance and leakage from the kit's transistor netlists, simulated in ngspice.

The release run, one ``make release`` from a clean checkout with an empty build folder, is recorded in
``runs/release_1_2.rst``. It took 75 minutes, and every step passed. Both levels gave SIGNOFF PASS at the release
bars, ``buc_lane`` with 29 checks and ``buc`` with 30, and ``lock`` ran and passed in the release clone. The final
DEFs are ``aecb02c5…`` (lane) and ``18e12143…`` (top), which every later release rebuilds. The lane's setup fell
to +26.1 ps, as its worst path moved from the interpolation to the gain chain, and the top's hold rose to +3.6 ps.
Flat timing gave +20.9 ps of setup and +5.0 ps of hold. The lane holds 322 spares in 14 clusters and the top 540
in 18. ``make grid-note`` gives a worst sum of both levels' drops of 0.41% at 1.25 times the workload's power.

The release leaves these points open:

* The project's scan shift simulation holds ``scan_en`` high, so the rising-edge timing of ``scan_en`` rests on
  static timing alone.
* The decap cells' capacitance and leakage are estimates from the kit's transistor netlists, which sign-off's power
  and drop do not see, and no dynamic drop analysis was run (*Amherstia-BUC Grid Note*, section 6).
* The top's synthesized netlist differs from release 1.1's, the RTL unchanged, because synthesis times the top's
  boundary from the lane's view and the lane was laid out again (``runs/spares_and_decap.rst``).

CI fails on ``6c7fccd``, in the top's early sign-off on its synthesized netlist: the 2 ns bound on ``scan_en`` from
``clk`` to ``ring_clk`` matched no path before scan flops exist. Commit ``84fcdcb`` moved that run to the placed
top and mends CI. It changes nothing in the layouts or their sign-off. CI on ``84fcdcb`` passed, 11 steps in 12
minutes.

4 Release 1.3
-------------

Release 1.3 is commit ``bd70045``. It changes one rule of the lane and makes the change in metal alone, on release
1.2's spare cells and routed lane. A pulse whose corner knots fail the parity check now leaves at its fixed latency
with ``drive_valid`` high and zero drive codes, where release 1.2 processed it with the fields as read and could
drive a pulse brighter than its calibration (*Amherstia-BUC Specification*, section 2.3). The change is built as
follows:

* The released RTL, model and bench stay as they are, and the change to them is the patch
  ``eco/parity_blank.diff``, which ``make eco-sources`` applies to a copy in ``build/eco/src``.
* ``build/buc_lane`` rebuilds release 1.2's lane from the released sources, and its final DEF must equal release
  1.2's (``aecb02c5…``). The top's DEF stays release 1.2's (``18e12143…``). The top is not laid out again, but is
  merged and signed with the changed lane's views. Both checksums are checked in ``make signoff``.
* ``make lane-gds`` takes release 1.2's lane to GDS and then makes the change in metal on it, to the changed
  lane's GDS. ``make top-gds`` lays the top out on the base lane's views and merges it with the changed lane.
* The stage ``flow/buc_lane/eco.tcl`` joins 18 spares of four clusters and moves two pins, as the patch table
  ``eco/parity_blank_spares.tsv`` gives, and routes again only the nets that it touched, on M1 to M5, leaving M6
  and the supply grid as they were (``runs/eco_parity_blank.rst``). It routes 31 nets again, 4 of them only moved
  aside by the router.
* The lane's sign-off configuration holds the change to metal with a ``[frozen]`` table against the rebuilt base
  lane, and its ``equiv`` and ``rtl`` checks run against the changed RTL.

The RTL stays frozen at ``9984dff``, and release 1.3 changes it only through the patch in ``eco/``
(``runs/rtl_freeze.rst``). The eight flops of the change are spare flops off the scan chains, so scan patterns do
not reach them, and the bench injects single flipped bits only (*Amherstia-BUC Verification*, sections 10 and 11).

The release run, ``make release`` from a clean checkout with an empty build folder, is recorded in
``runs/release_1_3.rst``. It took 65 minutes. It gave SIGNOFF PASS at both levels at the sign-off command's
release bars, ``buc_lane`` with 30 checks and ``buc`` with 30, and every project check passed in the same run, so
the design is signed off. The targets of the requirements are listed below against the figures of that run
(``release_1_3``), which rebuilt release 1.2's lane and top from the released sources, made the change in metal,
and ran the sign-off of each level and the project's own checks. A figure from another run names it.
``eco_parity_blank`` is the sign-off build whose layouts the release run equalled (``runs/eco_parity_blank.rst``).

=============================== =========================== ====================================== ================
Target                          Limit                       Measured                               Run
=============================== =========================== ====================================== ================
core clock at SS with OCV,      1.0 GHz, slack >= 0         lane +26.5 ps, top +52.5 ps,           release_1_3
setup                                                       flat +21.3 ps                          (flat-timing)
hold, every corner              slack >= 0                  lane +9.6 ps, top +3.6 ps,             release_1_3
                                                            flat +5.0 ps
modes                           func, shift, bist closed    every check in each mode passed        release_1_3
latency, equal on every lane    <= 25 cycles                20 cycles on every pulse               release_1_3
throughput                      1 pulse per lane per cycle  1.0000                                 release_1_3
SLVT share                      <= 28% of cells             lane 13.5%, top 12.6%                  release_1_3
                                                                                                   (check-cell-mix)
lane outline                    about 1:1.7 at 52%          129.55 x 77.22 um (1:1.68), 10,004     release_1_3
                                                            um2, 52.5% placed, 53.4% routed,
                                                            spares counted, decap and filler not
top outline                     <= 107,000 um2              559.55 x 185.76 um, 103,942 um2        release_1_3
channels between lanes          <= 10 um                    5.43 to 5.48 um                        release_1_3
                                                                                                   (check-floorplan)
lane static IR drop             <= 0.5% at peak power       0.071% (VDD), 0.065% (VSS)             release_1_3
top static IR drop              <= 1.9% at peak power       0.497% (VDD), 0.287% (VSS)             release_1_3
static IR drop, both levels     <= 3% at 1.25 x peak power  0.41% at the worst lane copy           eco_parity_blank
                                                                                                   (grid-note)
power, peak workload            2.5 mW per SRAM counted     120.2 mW, lane 13.97 mW (copy 0),      release_1_3
                                                            SRAMs 2.84 mW each (estimates)
size                            about 205,000 cells         171,930 placed with taps and spares,   release_1_3
                                                            118,474 synthesized, the lane from
                                                            its changed RTL
memory BIST on the final        passes                      done at 2,643 cycles, no fail, and a   release_1_3
netlist                                                     stuck bit flags lane 6 bank 3 alone    (check-bist)
DRC                             no class beyond a stock     no marker at both levels, on the       release_1_3
                                block's                     windows that sign-off drew, 36 of
                                                            104 (lane) and 213 of 1,064 (top)
LVS                             clean                       not run as LVS, since the kit has no   release_1_3
                                                            LVS deck. The GDS's metal and vias
                                                            were traced to the cells' pins and
                                                            no device was extracted. At the top
                                                            the lanes were traced to their pins
                                                            and not checked inside.
=============================== =========================== ====================================== ================

The size stays under the planned 205,000 cells because the lane's arithmetic needs about 13,000 cells, not
24,000, and no logic is added to reach a size (*Amherstia-BUC Specification*, section 12). The top's hold margin
of +3.6 ps at FF, and +5.0 ps in flat timing, is positive at every corner and is the design's thinnest margin.

CI on ``bd70045`` passed, 14 steps in 11 minutes, with the base lane's DEF check and the change in metal among its
steps.

5 Release 1.4
-------------

Release 1.4 is commit ``a5c274f``. It keeps release 1.3, the 1.0 GHz product, as it was released, and adds a
second product, the 1100 MHz grade (levels ``buc_lane_1100`` and ``buc_1100``), which is a drop-in for release
1.3. The grade runs ``clk`` at 0.909 ns at SS, 0.63 V and 100 C with 5% OCV and the same uncertainties, and keeps
``ring_clk`` and scan shift at 100 MHz. It has release 1.3's function, parity blanking included, and is built
afresh from release 1.3's changed sources by the same rules (``make GRADE=1100``, in build folders of its own), so
its ``fault_delay`` registers are scan flops on the chains and all its spares are free.

* The grade is a drop-in for release 1.3, with the same outlines, pins, pin edges and order at both levels, SRAM
  and lane places, die and bump array (sign-off's ``[frozen]`` at both levels and ``make GRADE=1100
  check-drop-in``), and the same latency of 20 cycles at the ports. The only change at the pins is the budget of
  the scan ports 0 to 3, 450 ps in place of 500 ps (*Amherstia-BUC Interface*, section 7).
* Its constraints bound every core period at 909 ps and keep the absolute port budgets
  (``constraints/buc_lane_1100``, ``constraints/buc_1100``).
* It is closed in implementation, with no RTL change and no spare latency cycle spent. The lane met 0.909 ns on
  synthesis at that period (``runs/grade_trial.rst``). The top took three attempts (``runs/grade_top_repair.rst``,
  ``runs/grade_top_route_hold.rst``, ``runs/grade_top_trim.rst``). The third adds a timing ECO stage between routing
  and fill that takes needless hold buffers off port paths on extracted wires (``flow/timing_eco.tcl``), and the
  top's setup margin is +25.7 ps against release 1.3's +52.5 ps.
* ``make release`` builds and signs off both products from one build folder. ``make stage-table`` gives the worst
  slack of each register group at placement, release 1.3 against the grade.

The grade's scan shift and BIST simulations are zero-delay, so its 0.909 ns period rests on static timing. The
grade's hold margins are +11.4 ps at the top and +8.0 ps in flat timing.

The release run, ``make release`` from a clean checkout with an empty build folder, is recorded in
``runs/release_1_4.rst``. It took 106 minutes. It gave SIGNOFF PASS at the release bars for ``buc_lane`` and
``buc_lane_1100`` (30 checks passed each, ``frozen`` among them), ``buc`` (30) and ``buc_1100`` (31, ``frozen``
among them), each in one whole run with DRC, with release 1.2's and 1.3's DEF checksums checked. Every hand-off
check with its fault run and the project's base DEF, drop-in, scan shift, four-state reset, BIST, Vt mix,
utilization, spare, decap, floorplan and flat timing checks passed in the same run, so both products are signed
off. ``lock`` ran and passed in the release clone, and the pending list ``tb/pending`` holds no row of theirs.
Release 1.3's figures of section 4 are also those of this run, which rebuilt it to the same DEFs.

The targets of the grade are listed below against the figures of the release run (``release_1_4``), whose grade
layouts equal those of the grade's sign-off build (``grade_signoff``, ``runs/grade_signoff.rst``), where a target
differs from release 1.3's or the grade's figure does. Every other target of section 4 holds for the grade too,
with the figures of that record.

=============================== =========================== ====================================== ================
Target                          Limit                       Measured                               Run
=============================== =========================== ====================================== ================
core clock at SS with OCV,      1100 MHz, slack >= 0        lane +23.1 ps, top +25.7 ps,           release_1_4
setup                                                       flat +17.0 ps                          (flat-timing)
hold, every corner              slack >= 0                  lane +8.0 ps, top +11.4 ps,            release_1_4
                                                            flat +8.0 ps
latency, equal on every lane    20 cycles, as release 1.3   20 cycles on every pulse               release_1_4
drop-in for release 1.3         outline, pins, SRAMs, bumps equal, and scan ports 0 to 3 at 450    release_1_4
                                                            ps in place of 500 ps                  (check-drop-in)
SLVT share                      <= 28% of cells             lane 13.8%, top 14.7% (final)          release_1_4
lane utilization at placement   52 +/- 2%                   52.8%, 37 um2 of the 147 um2 budget    grade_trial
lane static IR drop             <= 0.5% at the grade's peak 0.067% (VDD), 0.064% (VSS)             release_1_4
top static IR drop              <= 1.9% at the grade's peak 0.359% (VDD), 0.294% (VSS)             release_1_4
static IR drop, both levels     <= 3% at 1.25 x peak power  0.45% at the worst lane copy           release_1_4
                                                                                                   (grid-note)
power, peak workload            2.5 mW per SRAM counted     131.2 mW, lane 15.26 mW (copy 0)       release_1_4
=============================== =========================== ====================================== ================

CI on ``a5c274f`` passed, 15 steps in 22 minutes beside the release run, and 15 steps in 9.4 minutes alone on the
commit after it (``65d3d24``), which adds only the record and README text. The grade's lane and top through
placement and the early sign-off of both grade levels are among its steps.

6 Release 1.5
-------------

Release 1.5 is commit ``105aa50``. It keeps releases 1.3 and 1.4 as they were released, their sources byte for
byte, and adds a third product, the six-lane derivative ``buc6``, for a display of two projectors of three
emitter clusters each. It takes six pulses per cycle and holds 24 SRAMs. It has release 1.3's function, parity
blanking included, and its clocks, modes, port prefixes, port budgets and latency of 20 cycles at the ports.

* Its sources are release 1.3's changed sources with the patch ``derivatives/buc6.diff``, which
  ``make DERIVATIVE=buc6 buc6-sources`` applies to a copy in ``build/buc6_src``. The patch takes the lane count from
  the macro ``BUC_LANES=6`` of the derivative's design file and puts lane ``l`` in column ``l mod 3``, with ``c``
  spine stages in the pulse distribution and ``3 - c`` in the drive collection, so every lane keeps 20 cycles.
  The identity reads 0x42554306, the bits of lanes 6 and 7 read as zero and ignore writes, and a grid header
  naming them is a bad header.
* The lane is release 1.3's delivered lane, reused as released under a top of its own: its DEF (``56982e91…``),
  abstract, timing views and sign-off, checked by ``make DERIVATIVE=buc6 check-lane-reuse``. Only the top is laid
  out afresh, in two mirrored rows of three lanes, 424.548 x 185.760 um with 8 x 4 bumps (*Amherstia-BUC
  Integration Notes*, section 13).
* It closed on its first layout (``runs/buc6_trial.rst``, ``runs/buc6_signoff.rst``). Every sign-off check that
  does not run the bench passes, and so do flat timing and every project check. Its planned size is about 128,000
  placed cells, corrected from a first estimate of 145,000, and its top synthesized to 9,737 cells against about
  11,000 (``buc6_trial``).
* The locked bench did not build at six lanes. Sign-off's bench, gatesim, coverage, mutants, power, ir and goals
  checks of ``buc6`` were therefore open in release 1.5, listed in ``tb/pending``, and a stand-in copy of the bench
  passed all of them as the project's own evidence. Release 1.5.1 closes them on the mended lock. A directed
  test (``tests/buc6_directed_tb.sv``, ``make DERIVATIVE=buc6 bench-directed``) covers the six-lane cases that the
  locked runs do not reach.
* The derivative's GDS top cell is ``buc``, as release 1.3's, because the locked bench instantiates ``buc``, so a
  chip cannot hold both products under their own names.
* ``make release`` builds and signs all three products from one build folder, and ``make DERIVATIVE=buc6`` gives
  the derivative the same top targets as the other products.

The release run, ``make release`` from a clean checkout with an empty build folder, is recorded in
``runs/release_1_5.rst``. It stopped after the derivative's step list failed, and its missing parts (release
1.3's steps after its whole runs, and the derivative's whole run and floorplan check) ran in the same build folder
on commit ``5d10997``, which mends the floorplan check's reading of the derivative's settings and lets every part
of a release run to its end. In that run all four levels of releases 1.3 and 1.4 gave SIGNOFF PASS at the release
bars, every step of theirs passed, and all five released DEFs kept their checksums. The derivative's top equals its
sign-off build. Its whole run passed 23 checks and failed the seven that run the bench, its open items.

CI passed on ``105aa50``, 21 steps in 23 minutes beside the release run, and on ``5d10997``, 21 steps in 12.0
minutes (717 s) alone.

7 Release 1.5.1
---------------

Release 1.5.1 is commit ``affb26a``. It signs off the six-lane derivative on the locked bench and repeats the
release run of all three products end to end. It changes no RTL, model or layout.

* The locked bench and the parity blanking patch now size the parity blanking tables and the three per-lane queue
  arrays eight and start the locals of ``push_history`` at zero. These eleven declaration lines are the whole
  change to the released bench and patch. No RTL or model line changes, and at eight lanes the bench behaves as
  before (*Amherstia-BUC Verification*, section 12.1). Releases 1.3 and 1.4 are signed again on the mended bench.
* The derivative's whole sign-off ran on the locked bench at release 1.5's layout (top DEF ``47773359…``) and gave
  SIGNOFF PASS, 29 checks (``runs/buc6_signoff.rst``, section 7, run ``buc6_locked_bench``, commit ``75d253c``).
  Its bench, gate simulation, coverage, mutants, power, drop and bench goals are sign-off's own, with a latency of
  20 cycles on every lane on the RTL and the final netlist, and 90.04 mW on the workload. The stand-in copy of
  release 1.5 and its targets are removed, and ``tb/pending`` is empty.
* A derivative's rules are read after ``tools/``, so that every derivative target works alone from a clean
  checkout. ``make DERIVATIVE=buc6 buc6-sources`` failed there in release 1.5, because its rules were expanded
  before the build folder's name was set. The lane's synthesis reads its own source variables, which the
  derivative sets to release 1.3's, so a derivative build that has to make the lane makes release 1.3's.
* ``make release`` also checks every final DEF against ``release.sha256``, the derivative's top included
  (``make check-released-defs``, with its fault run).

The release run, one ``make release`` from a clean checkout with an empty build folder and no continuation, built
and signed all three products in 1 h 57 min (``runs/release_1_5_1.rst``). All five levels gave SIGNOFF PASS at
the release bars, ``buc_lane`` 30, ``buc`` 30, ``buc_lane_1100`` 30, ``buc_1100`` 31 and ``buc6`` 30 checks, each
with ``lock`` and ``record``. Every project step of the three products passed, and all six final DEFs matched
``release.sha256``: ``aecb02c5…``, ``56982e91…``, ``18e12143…``, ``600ba7b0…``, ``c5821e9b…`` and the derivative's
top ``47773359…``. The run rebuilt release 1.3 and the grade to the same DEFs again and signed both on the mended
locked bench, with the same slacks, power, drop and mutant survivors as release 1.4's run
(``runs/release_1_5_1.rst``, section 4).

The targets of the derivative are listed below against the figures of this release run (``release_1_5_1``),
whose derivative top equals that of the derivative's sign-off build (``buc6_signoff``) and of its sign-off on the
locked bench (``buc6_locked_bench``).

=============================== =========================== ====================================== ==================
Target                          Limit                       Measured                               Run
=============================== =========================== ====================================== ==================
core clock at SS with OCV,      1.0 GHz, slack >= 0         top +47.2 ps, flat +21.3 ps, lane as   release_1_5_1
setup                                                       released (+26.5 ps)                    (flat-timing)
hold, every corner              slack >= 0                  top +9.9 ps, flat +9.0 ps              release_1_5_1
latency, equal on every lane    20 cycles, as release 1.3   20 cycles on every pulse of every      buc6_locked_bench,
                                                            lane, RTL and final netlist            release_1_5_1
throughput                      1 pulse per lane per cycle  1.0000                                 buc6_locked_bench,
                                                                                                   release_1_5_1
SLVT share                      <= 28% of cells             top 5.6% (final), lane as released     release_1_5_1
top outline                     <= 81,000 um2, widths 425   424.548 x 185.760 um, 78,864 um2       release_1_5_1
                                to 435 um avoided                                                  (check-floorplan)
channels between lanes          <= 10 um                    5.454 um                               release_1_5_1
top static IR drop              <= 1.9% at peak power       0.352% (VDD), 0.269% (VSS)             release_1_5_1
static IR drop, both levels     <= 3% at 1.25 x peak power  0.50% at the worst lane copy           release_1_5_1
                                                                                                   (grid-note)
power, peak workload            2.5 mW per SRAM counted     90.0 mW, lane 13.97 mW as released     release_1_5_1
size                            a product of its own, about 128,350 placed with taps and spares,   buc6_trial,
                                128,000 cells (first        88,937 synthesized, top 9,737          release_1_5_1
                                estimate 145,000)           synthesized against about 11,000
memory BIST on the final        passes, 24 collars          done at 2,643 cycles, no fail, and a   release_1_5_1
netlist                                                     stuck bit flags lane 4 bank 2 alone    (check-bist)
sign-off at the release bars    SIGNOFF PASS                SIGNOFF PASS, 30 checks                release_1_5_1
=============================== =========================== ====================================== ==================

The derivative's mutants leave 95, 103 and 109 (release 1.3's kinds 95, 104 and 107) on the locked bench, and 107
is caught by the directed test, which runs on RTL only. The derivative's east strip, beyond the last bump column,
takes its worst top drop (2.80 mV against 2.08 mV in the rest of the die), as its review case D1 expected. The
derivative's grid note was made from this run's build after the run, and is not a step of ``make release``.

The top's layout stages, from the floorplan to the final database, follow their inputs by date, where the lane's
stages, synthesis and the views follow content. A fresh checkout in an existing build folder, whose files all
carry the checkout's time, therefore lays every top out again. A release run, which starts from an empty build
folder, is not affected. Release 1.5.2 puts the top's stages on content.

CI on ``affb26a`` passed alone, 20 steps in 12.5 minutes (749 s), after the release run. On ``430d79a``, beside a
stopped start of the release, it passed 20 steps in 25 minutes (1,502 s). The derivative's steps are its sources
from an empty build folder, its function checks on the locked bench, its directed test, its placed top and its
early sign-off.

8 Release 1.5.2
---------------

Release 1.5.2 is commit ``a14034b``. It changes no RTL, model, bench, constraint or layout, and each of its six
final DEFs is byte for byte that of release 1.5.1. Its changes are listed below:

* The README is rewritten for hand-off: the design, its picture, one table of targets against the results of the
  three products, their status with one line per open item, and the make targets. The release history moves to
  these notes.
* The names of the synthesis, layout, simulation and equivalence tools and their message ids are taken out of
  every file outside ``tools/``. The run records give those figures in the project's own words, and the tools'
  lines are kept among the log excerpts of *Amherstia-BUC Tools*, section 3. A check in CI fails on any such name
  or id outside ``tools/``, and its fault run shows it failing on a copy of the tree with one of each added.
* The top's layout stages of all three products (``buc``, ``buc_1100`` and ``buc6``), from the floorplan to the
  final database, now follow the content of their inputs through stamps, as the lane's do. A stage's stamp holds
  the checksums of its scripts and settings, the constraints, the lane's views and abstract, the database before
  it and the kit's files, and the variables that reach its command. The top's drops, pictures, floorplan check,
  GDS, hand-off views and scan shift views follow the same rule, and the top's synthesis stamp now holds the
  lane's slow view. The commands of the stages and their order are unchanged (``runs/top_content_stamps.rst``).

The release run, one ``make release`` from a clean checkout with an empty build folder and no continuation, took
2 h 14 min, with CI beside it for its first 26 minutes (``runs/release_1_5_2.rst``). Its verdicts are listed
below, each at the release bars with ``lock`` and ``record``.

=================== ================== ==============================
Level               Verdict            Checks passed
=================== ================== ==============================
``buc_lane``        SIGNOFF PASS       30
``buc``             SIGNOFF PASS       30
``buc_lane_1100``   SIGNOFF PASS       30
``buc_1100``        SIGNOFF PASS       31
``buc6``            SIGNOFF PASS       30
=================== ================== ==============================

Every project step of the three products passed, and all six final DEFs matched ``release.sha256``. Sign-off's
figures of every level equal those of release 1.5.1's run, but for the bench's simulation time.

A fresh checkout of the release commit over a copy of the release run's whole build folder, every tracked file
newer than every built one, then ran ``make signoff`` of each product. No stamp changed and no layout stage ran,
lane or top, and every level gave SIGNOFF PASS again. What still follows dates (the source copies, the hand-off SDC
files, the delivered lane's picture and change-cone report, and the checks) was made again in minutes. A changed
input of the top's clock tree stage redid that stage and those after it in each top, and no earlier stage
(``runs/top_content_stamps.rst``).

CI on ``a14034b`` passed 22 steps, the two new ones among them, in 26 minutes (1,585 s) beside the release run.
Alone, after the runs of ``runs/top_content_stamps.rst``, it passed 22 steps in 16 minutes (970 s).

9 Release 1.6
-------------

Release 1.6 is commit ``7e77c3e``. It mends the BIST controller of all three products, takes every level's sign-off
power on the peak workload, and states ten timings at the ports that the documents had left open. The three tops
are laid out again, and the lanes keep their release 1.2 base, release 1.3's change in metal and release 1.4's
grade lane, with their DEFs unchanged. Its changes are listed below:

* A BIST run stopped in its drain handed the banks to the lanes' collars at once, while pulses taken just before
  the ports closed had still to read them, so those pulses left valid with wrong codes (review case B1). Such a
  stop now waits the same 16 retire cycles in a state of its own, and the collars take the banks only for the
  last 8 of them, which still clears the fail bits. The lattice stays, and the ports reopen at the same edge as
  before (``runs/bist_drain_stop.rst``).
* A directed test, ``tests/buc_bist_stop_tb.sv``, holds ``mbist_en`` high for 1 to 12 edges under full pulse
  traffic and checks every drive code, on all three products in both simulators. ``make bench`` runs it, and its
  fault run, which puts the old handover back, fails the stops of 1 to 6 edges at eight lanes in every product's
  steps and in CI.
* Sign-off took power as the average of the whole 23.1 us workload run, of which the sustained window is 17%.
  Every level's ``[power]`` table now takes the window that the bench prints (``steady_start_ns`` to
  ``steady_end_ns``), with all pins annotated (review case B2). The lane draws 22.98 mW against 13.97 mW before,
  and the block 201.0 mW against 120.2 mW.
* *Specification*, *Interface* and *Integration Notes* give the edges at which BIST closes the ports and
  completes (``b0 + 2``, ``b0 + 2643``, restarts and resets), the edges of a ring reset and of the first frame after
  it, the latency of ``ARM``, ``DISARM`` and ``ENABLE`` at ``pulse_ready``, the first capture of each status event,
  the credit round trip of the loader (7 cycles), the copy order, and a served write frame.
* Release 1.3's top is no longer release 1.2's, so ``check-base-top`` is no step of the release. It holds up to
  release 1.5.2 (commit ``a14034b``).
* The placement stage of every top buffers an input again where setup repair took its port buffer out, and keeps
  that buffer. The first release run of the changed tops failed sign-off's ``electrical`` check on ``ring_rst_n``
  at release 1.3's top, and the derivative's ``grid_tvalid`` met logic in the same way (review case B3). The
  grade lost no port buffer and keeps its layout.

The release run, one ``make release`` from a clean checkout with an empty build folder and no continuation, took
2 h 5 min (``runs/release_1_6.rst``). Its verdicts are listed below, each at the release bars with ``lock`` and
``record``.

=================== ================== ==============================
Level               Verdict            Checks passed
=================== ================== ==============================
``buc_lane``        SIGNOFF PASS       30
``buc``             SIGNOFF PASS       30
``buc_lane_1100``   SIGNOFF PASS       30
``buc_1100``        SIGNOFF PASS       31
``buc6``            SIGNOFF PASS       30
=================== ================== ==============================

Every project step of the three products passed, and all six final DEFs matched ``release.sha256``. The main
figures are listed below against the limits of the specification.

=============================== =========================== ====================================== ================
Target                          Limit                       Result                                 Run
=============================== =========================== ====================================== ================
setup at SS, top                >= 0                        +24.6 ps (1.3), +20.3 ps (grade),      release_1_6
                                                            +29.9 ps (buc6)
hold, top                       >= 0                        +7.8 ps, +9.6 ps, +11.0 ps             release_1_6
flat timing, setup and hold     >= 0                        1.3 +7.8 and +8.4 ps, grade +7.8 and   release_1_6
                                                            +6.6 ps, buc6 +11.2 and +9.0 ps
power, peak workload            2.5 mW per SRAM counted     201.0 mW (1.3), 221.4 mW (grade),      release_1_6
                                                            149.0 mW (buc6), lane 22.98 mW
top static IR drop              <= 1.9% at peak power       0.572% (1.3), 0.474% (grade), 0.517%   release_1_6
                                                            (buc6), on VDD
static IR drop, both levels     <= 3% at 1.25 x peak power  0.66% (1.3), 0.72% (grade), 0.79%      release_1_6
                                                            (buc6)
=============================== =========================== ====================================== ================

An earlier release run on commit ``de9dcce`` was stopped once release 1.3's top failed sign-off's ``electrical``
check on ``ring_rst_n``, which led to the port buffer change above. CI on ``7e77c3e`` passed 23 steps in 27
minutes, beside the release run's last part.


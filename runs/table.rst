==================
Amherstia-BUC Runs
==================

The runs that decided something are listed below, newest last. Slacks are at SS with
ideal clocks, derates and uncertainty, on placement wires. Overflow is the global
route's at the placement stage. Area is cells, taps and macros over the core.

==================== ============ ========== ========= ========= ======== ===== ==================
Run                  Stage        WNS (ps)   TNS (ps)  Hold (ps) Overflow DRC   Area (um2, util)
==================== ============ ========== ========= ========= ======== ===== ==================
lane_first_place     placement    +41.5      0         +19.1     0        n/a   5105 (52%)
lane_grid_drop       placement    +41.5      0         +19.1     0        n/a   5105 (52%)
lane_pins_settled    placement    -7.5       -9.0      +8.0      0        n/a   5077 (52%)
top_first_place      placement    -52.4      -52.4     +41.6     0        n/a   83085 (80%)
top_place_repaired   placement    +61.3      0         +48.9     0        n/a   83087 (80%)
top_clock_tree_route final        +29.5      0         +5.6      0        0     83527 (81%)
top_signoff          final        +21.1      0         +7.1      0        0     83527 (81%)
grid_vias (lane)     final        +32.6      0         +9.2      0        0     5195 (53%)
grid_vias (top)      final        +49.0      0         +3.5      0        0     83504 (81%)
release_1_0 (lane)   final        +32.6      0         +9.2      0        0     5195 (53%)
release_1_0 (top)    final        +49.0      0         +3.5      0        0     83504 (81%)
release_1_1 (lane)   final        +32.6      0         +9.2      0        0     5195 (53%)
release_1_1 (top)    final        +49.0      0         +3.5      0        0     83504 (81%)
spares_and_decap     final        +26.1      0         +9.6      6        0     5251 (54%)
  (lane)
spares_and_decap     final        +52.5      0         +3.6      75       0     83665 (81%)
  (top)
release_1_2 (lane)   final        +26.1      0         +9.6      6        0     5251 (54%)
release_1_2 (top)    final        +52.5      0         +3.6      75       0     83665 (81%)
eco_parity_blank     ECO          +26.5      0         +9.6      6        0     5251 (54%)
  (lane)
eco_parity_blank     final        +52.5      0         +3.6      75       0     83665 (81%)
  (top)
release_1_3 (lane)   ECO          +26.5      0         +9.6      6        0     5251 (54%)
release_1_3 (top)    final        +52.5      0         +3.6      75       0     83665 (81%)
grade_trial (lane)   final        +17.0      0         +8.0      0        0     5254 (54%)
grade_trial (top)    final        -36.2      -472.0    +4.3      0        0     83714 (81%)
grade_top_repair     final        -33.1      -271.8    +2.1      0        0     83619 (81%)
grade_top_route_hold final        -12.1      -68.6     -1.8      0        0     83632 (81%)
grade_top_trim       timing ECO   +15.1      0         +11.1     0        0     83664 (81%)
grade_signoff (lane) final        +23.1      0         +8.0      1        0     5254 (54%)
grade_signoff (top)  final        +25.7      0         +11.4     4        0     83664 (81%)
release_1_4 (lane)   ECO          +26.5      0         +9.6      6        0     5251 (54%)
release_1_4 (top)    final        +52.5      0         +3.6      75       0     83665 (81%)
release_1_4          final        +23.1      0         +8.0      1        0     5254 (54%)
  (grade lane)
release_1_4          final        +25.7      0         +11.4     4        0     83664 (81%)
  (grade top)
buc6_trial           placement    +76.8      0         +30.5     11       n/a   62314 (79%)
buc6_signoff         final        +47.2      0         +9.9      11       0     62670 (80%)
buc6_locked_bench    final        +47.2      0         +9.9      11       0     62670 (80%)
release_1_5_1        ECO          +26.5      0         +9.6      6        0     5251 (54%)
  (lane)
release_1_5_1 (top)  final        +52.5      0         +3.6      75       0     83665 (81%)
release_1_5_1        final        +23.1      0         +8.0      1        0     5254 (54%)
  (grade lane)
release_1_5_1        final        +25.7      0         +11.4     4        0     83664 (81%)
  (grade top)
release_1_5_1        final        +47.2      0         +9.9      11       0     62670 (80%)
  (buc6)
release_1_5_2        ECO          +26.5      0         +9.6      6        0     5251 (54%)
  (lane)
release_1_5_2 (top)  final        +52.5      0         +3.6      75       0     83665 (81%)
release_1_5_2        final        +23.1      0         +8.0      1        0     5254 (54%)
  (grade lane)
release_1_5_2        final        +25.7      0         +11.4     4        0     83664 (81%)
  (grade top)
release_1_5_2        final        +47.2      0         +9.9      11       0     62670 (80%)
  (buc6)
release_1_6_first    final        +48.3      0         +7.3      2        0     83680 (81%)
  (top)
release_1_6_first    final        +50.1      0         +4.9      10       0     62646 (80%)
  (buc6)
release_1_6          ECO          +26.5      0         +9.6      6        0     5251 (54%)
  (lane)
release_1_6 (top)    final        +24.6      0         +7.8      7        0     83675 (81%)
release_1_6          final        +23.1      0         +8.0      1        0     5254 (54%)
  (grade lane)
release_1_6          final        +20.3      0         +9.6      19       0     83655 (81%)
  (grade top)
release_1_6          final        +29.9      0         +11.0     3        0     62653 (80%)
  (buc6)
==================== ============ ========== ========= ========= ======== ===== ==================

From run ``top_clock_tree_route`` on, the routed rows give setup at SS and hold at FF
with propagated clocks on extracted parasitics, and DRC is the router's marker count.
The rows of ``grid_vias``, ``release_1_0`` and ``release_1_1`` are sign-off's figures, and
their layouts are equal. The rows of ``spares_and_decap`` and ``release_1_2`` are sign-off's
figures of the layouts with spares and decap, which are equal; their area counts the spares
and not the decap. The rows of ``eco_parity_blank`` are sign-off's figures of the lane changed
in metal on those spares and of the top laid out as in release 1.2, whose area is unchanged
since no cell was added. Those of ``release_1_3`` are the release run's, on equal layouts. The ``grade_`` rows
are the 1100 MHz grade's at 0.909 ns: the flow's figures on extracted wires for the trial and the top's three
attempts (the last on the sign-off build's top), and sign-off's for ``grade_signoff`` and ``release_1_4``, whose layouts are equal.
The ``buc6_`` rows are the six-lane derivative's top: the flow's figures at placement, and sign-off's on the
routed top; ``buc6_locked_bench`` is sign-off's run of the same layout on the mended locked bench. The
``release_1_5_1`` rows are sign-off's figures of release 1.5.1's release run, whose layouts equal those of the
rows of ``release_1_3``, ``release_1_4`` and ``buc6_signoff`` by their DEF checksums. The ``release_1_5_2`` rows
are release 1.5.2's release run's, on the same layouts again. The ``release_1_6_first`` rows are sign-off's figures of the two
tops first laid out with the mended BIST controller, whose release run failed sign-off's ``electrical`` check on a
lost port buffer (``runs/release_1_6.rst``). The ``release_1_6`` rows are release 1.6's release run's: the lanes
and the grade's top keep their layouts, and release 1.3's and the derivative's tops are laid out with their port
buffers kept.

On a final or ECO row, the overflow is the count of gcell edges short of tracks that the global route stage left,
all of which the detailed router cleared (DRC 0). The rows of the layouts that the release 1.5 run rebuilt give
the figure of that run's global route logs: release 1.2's and 1.3's lane 6 and top 75 (the ECO rows take the
global route of the base lane, which the change in metal keeps), the grade's lane 1 and top 4, and the
derivative's top 11 (also on ``buc6_trial``, whose layout is the same). Those rows gave 0 until release 1.5.1.
The earlier rows give the figure that each run recorded; their layouts are not rebuilt, so those figures were not
read again.

The static drop of each run is listed below, at the trial power of 44 mW and the feed
points of the top's M7 straps, against the lane's limit of 0.5%.

==================== ============ =========== ===========
Run                  Grid         VDD drop    VSS drop
==================== ============ =========== ===========
lane_first_place     M5 4.32 um   1.32%       1.63%
lane_grid_drop       M5 1.08 um   0.27%       0.33%
lane_pins_settled    M5 1.08 um   0.28%       0.31%
==================== ============ =========== ===========

The static drop of the top is listed below, fed at the bump points, at the top's own
trial power and 44 mW for each lane (368 mW), against the top's limit of 1.9%.

==================== ================== =========== ===========
Run                  Grid               VDD drop    VSS drop
==================== ================== =========== ===========
top_place_repaired   M8, M9 0.44/1.0 um 0.59%       0.83%
top_clock_tree_route M8, M9 0.44/1.0 um 0.67%       0.83%
top_signoff          M8, M9 0.44/1.0 um 0.263%      0.260%
==================== ================== =========== ===========

The last row is sign-off's, at the workload's power of 119.3 mW, with each lane at its own run's 13.9 mW.

The routed runs of the lane are listed below. Slacks are sign-off's on the extracted
layout, worst over the modes, setup at SS and hold at any corner. Overflow is the
global route's, DRC counts the router's markers, and area is cells, taps and macros
over the core before fill. Sign-off's own DRC ran in the whole runs alone.

==================== ============ ========== ========= ========= ======== ===== ==================
Run                  Stage        WNS (ps)   TNS (ps)  Hold (ps) Overflow DRC   Area (um2, util)
==================== ============ ========== ========= ========= ======== ===== ==================
lane_first_route     final        +26.8      0         -13.6     0        0     5216 (53%)
lane_port_hold       final        +27.6      0         -19.5     0        0     5173 (53%)
lane_port_hold       final        +32.1      0         +8.8      0        0     5192 (53%)
lane_macro_clock     final        +30.0      0         +9.8      0        0     5185 (53%)
lane_signoff         final        +32.6      0         +9.2      0        0     5195 (53%)
==================== ============ ========== ========= ========= ======== ===== ==================

The runs of the build rules are listed below, with the stages that make redid.

==================== ============================================================= ==========================
Run                  Change                                                        Stages redone
==================== ============================================================= ==========================
lane_rebuilds        comments edited in three lane stage scripts                   clock tree, global route,
                                                                                   final
top_content_stamps   the top's clock buffer distance changed in a scratch commit   clock tree to final, each
                                                                                   top
top_content_stamps   a fresh checkout over release 1.5.2's whole build folder,     no layout stage, lane or
                     then ``make signoff`` of each product                         top
==================== ============================================================= ==========================

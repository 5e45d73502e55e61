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
==================== ============ ========== ========= ========= ======== ===== ==================

The static drop of each run is listed below, at the trial power of 44 mW and the feed
points of the top's M7 straps, against the lane's limit of 0.5%.

==================== ============ =========== ===========
Run                  Grid         VDD drop    VSS drop
==================== ============ =========== ===========
lane_first_place     M5 4.32 um   1.32%       1.63%
lane_grid_drop       M5 1.08 um   0.27%       0.33%
lane_pins_settled    M5 1.08 um   0.28%       0.31%
==================== ============ =========== ===========

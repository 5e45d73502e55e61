===========================
Amherstia-BUC Grid Note
===========================

1 Static Drop
-------------

The block's supplies come from package bumps at a 50 um pitch over its whole area, VDD and VSS in a
checkerboard. The top's M9 and M8 straps spread each bump's current over the die, M7 straps cross every lane's
M6 power pins at a pitch of 5 um per rail, and each lane carries it down to its cells over M6, M5 and the M1 and
M2 rails. The drop of each level was measured by sign-off at the power of the peak workload, the testbench's
sustained run with all eight lanes taking a pulse every cycle, at the typical corner.

The worst drop of each level is listed below, at the workload's power and at 1.25 times that power. Static drop
is linear in current, so the second column is the first times 1.25.

============================= ========== =========== =========== ================================
Level and rail                Limit      At 1.0 x    At 1.25 x   Run
============================= ========== =========== =========== ================================
lane, VDD                     0.5%       0.082%      0.103%      ``lane_signoff``
lane, VSS                     0.5%       0.077%      0.097%      ``lane_signoff``
top, VDD                      1.9%       0.263%      0.329%      ``top_signoff``
top, VSS                      1.9%       0.260%      0.325%      ``top_signoff``
sum, VDD                      2.4%       0.345%      0.431%
sum, VSS                      2.4%       0.337%      0.421%
============================= ========== =========== =========== ================================

The drops of the two levels add, because the top's figure ends at the lane's M6 pins and the lane's figure starts
at the M7 crossing points on those pins. The worst sum at 1.25 times the workload's power is 0.43%, against the
specification's 3% per rail.

2 Power
-------

The workload draws 119.3 mW in sign-off of the top, of which 111.0 mW is in the eight lanes and 8.3 mW in the
top's own cells. A lane draws 13.9 mW, of which 11.3 mW is its four SRAMs at the Liberty's 2.8 mW each, more
than the 2.5 mW per SRAM that the specification counts. The SRAM figures rest on the macro's typical-only view
and are estimates. The plan's first estimate of 40 to 50 mW per lane was high, so the grid carries about a
quarter of the current that it was sized for.

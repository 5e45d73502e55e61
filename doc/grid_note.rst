===========================
Amherstia-BUC Grid Note
===========================

1 Grid
------

The block's supplies come from package bumps at a 50 um pitch over its whole area, VDD and VSS in a
checkerboard. The top's M9 and M8 straps spread each bump's current over the die, M7 straps cross every lane's
M6 power pins every 5 um per rail, and each lane carries the current down to its cells over M6, M5 and the M1
and M2 rails. The drops of the two levels add, because the top's figure ends at the lane's M6 pins and the
lane's figure starts at the M7 crossings on those pins. The specification's limit of 3% per rail at 1.25 times
the workload's power is shared as 0.5% in a lane and 1.9% at the top, both at the workload's own power.

2 Drop per Lane Copy
--------------------

The table below gives, for each lane copy and rail, the top's worst drop at that copy's M6 pins, the lane's own
drop at that copy's power, and their sum at 1.0 and 1.25 times the workload's power (supply 0.70 V). The top's
figures come from the ``grid-note`` run on the routed top, with the top's own cells at the per-instance power of
the top's sign-off run (run ``top_signoff``) and each lane copy at its power from section 3. The voltage that the
analysis reports for a lane's supply pin is the lowest over the nodes on its M6 pin shapes; this was checked once
on VDD against a direct solution of the written network, which gave the same value for every copy. The lane's
figures are the drop of the lane's sign-off run (run ``lane_signoff``), scaled to the copy's power, since static
drop is linear in current.

======= ===== ============ ============= ============= ============ =============
Copy    Rail  Lane (mW)    Top (mV)      Lane (mV)     Sum, 1.0 x   Sum, 1.25 x
======= ===== ============ ============= ============= ============ =============
0       VDD   13.88        1.101         0.575         0.239%       0.299%
0       VSS   13.88        1.116         0.540         0.237%       0.296%
1       VDD   13.88        1.066         0.575         0.234%       0.293%
1       VSS   13.88        1.121         0.540         0.237%       0.297%
2       VDD   13.88        1.064         0.575         0.234%       0.293%
2       VSS   13.88        1.139         0.540         0.240%       0.300%
3       VDD   13.88        1.294         0.575         0.267%       0.334%
3       VSS   13.88        1.124         0.540         0.238%       0.297%
4       VDD   13.88        1.198         0.575         0.253%       0.317%
4       VSS   13.88        1.453         0.540         0.285%       0.356%
5       VDD   13.88        1.199         0.575         0.253%       0.317%
5       VSS   13.88        1.294         0.540         0.262%       0.328%
6       VDD   13.88        1.216         0.575         0.256%       0.320%
6       VSS   13.88        1.288         0.540         0.261%       0.326%
7       VDD   13.88        1.201         0.575         0.254%       0.317%
7       VSS   13.88        1.863         0.540         0.343%       0.429%
======= ===== ============ ============= ============= ============ =============

The worst sum is 0.43% at 1.25 times the workload's power, on VSS at copy 7, against the specification's 3%.
The top's worst drop anywhere, its own cells included, is 2.05 mV on VDD and 2.24 mV on VSS (0.29% and 0.32% of
the supply), against the top's share of 1.9%. The lane's worst is 0.082% on VDD and 0.077% on VSS against 0.5%.

3 Power
-------

Sign-off of the top draws 119.3 mW on the workload, of which 8.2 mW is in the top's own cells. Each lane copy
counts there with the 13.88 mW that the lane's sign-off run measured on copy 0, of which 11.34 mW is its four
SRAMs at 2.83 to 2.84 mW each. The SRAM figures rest on the macro's typical-only view and are estimates. They
are above the 2.5 mW per SRAM that the specification counts, so nothing is added for the SRAMs. The other seven
copies have not been measured on their own activity, so every row of section 2 takes copy 0's power.

4 Feed Points
-------------

The lane's analysis is fed at the planned M7 crossings, VDD at 2.5 um plus multiples of 5 um and VSS at 5.0 um
plus multiples of 5 um from the lane's west edge. In the routed top the M7 strap centres lie 4 nm (columns 1 and
3) or 28 nm (columns 0 and 2) west of those points in every copy, R0 and MX alike, so the crossings are the same
for all copies and the lane's drop holds for each. Each copy also has a VSS strap over its west edge, which the
lane's analysis leaves out, so that analysis is fed at fewer points than the layout has.

5 Margin
--------

The grid was sized for a trial power of 44 mW per lane, and the workload draws 13.9 mW, so the grid carries
about a third of the current it was sized for (119 mW of 360 mW for the block). The worst sum of 0.43% at 1.25
times leaves about seven times the drop before the 3% limit. The routing tracks that the grid takes on each
layer (M1 and M2 rails, M5 and M6 straps in the lane, M7 to M9 at the top) have not been counted yet.

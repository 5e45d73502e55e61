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
drop at that copy's power, and their sum at 1.0 and 1.25 times the workload's power (supply 0.70 V). All figures
come from the ``grid-note`` run on the layouts of the release run (``release_1_0``). The top's figures are the
top's drop analysis at the bump points, with the top's own cells at the per-instance power of the release run's
top sign-off and each lane copy at its power from section 3. The voltage that the analysis reports for a lane's
supply pin is the lowest over the nodes on its M6 pin shapes, which was checked once on VDD against a direct
solution of the written network. The lane's figures are the drop of the release run's lane sign-off, scaled to
the copy's power, since static drop is linear in current.

======= ===== ============ ============= ============= ============ =============
Copy    Rail  Lane (mW)    Top (mV)      Lane (mV)     Sum, 1.0 x   Sum, 1.25 x
======= ===== ============ ============= ============= ============ =============
0       VDD   13.88        1.100         0.575         0.239%       0.299%
0       VSS   13.88        1.116         0.540         0.237%       0.296%
1       VDD   13.90        1.067         0.576         0.235%       0.293%
1       VSS   13.90        1.123         0.541         0.238%       0.297%
2       VDD   13.93        1.068         0.577         0.235%       0.294%
2       VSS   13.93        1.144         0.542         0.241%       0.301%
3       VDD   13.93        1.299         0.577         0.268%       0.335%
3       VSS   13.93        1.128         0.542         0.239%       0.298%
4       VDD   13.88        1.197         0.575         0.253%       0.316%
4       VSS   13.88        1.453         0.540         0.285%       0.356%
5       VDD   13.90        1.200         0.576         0.254%       0.317%
5       VSS   13.90        1.296         0.541         0.262%       0.328%
6       VDD   13.93        1.221         0.577         0.257%       0.321%
6       VSS   13.93        1.293         0.542         0.262%       0.328%
7       VDD   13.96        1.207         0.578         0.255%       0.319%
7       VSS   13.96        1.873         0.543         0.345%       0.431%
======= ===== ============ ============= ============= ============ =============

The worst sum is 0.43% at 1.25 times the workload's power, on VSS at copy 7, against the specification's 3%. The
top's worst drop anywhere in this analysis, its own cells included, is 2.25 mV on VDD and 3.01 mV on VSS (0.32% and
0.43% of the supply), against the top's share of 1.9%. The analysis takes the flow's M8 and M9 resistances, and
sign-off's own figures for each level are given in the README. The lane's worst is 0.576 mV on VDD and 0.540 mV on
VSS (0.082% and 0.077%) against 0.5%.

3 Power
-------

Sign-off of the release run gives each lane 13.88 mW on the workload, measured on copy 0, of which 11.34 mW is its
four SRAMs at 2.83 to 2.84 mW each. The SRAM figures rest on the macro's typical-only view and are estimates.
They are above the 2.5 mW per SRAM that the specification counts, so nothing is added for the SRAMs. The other
copies take their power from their own activity on the same workload. Every bit change under each copy is counted
on the RTL from the start of the workload's steady window, and the lane's power outside the SRAMs is scaled by
the copy's count against copy 0's. The SRAMs read in every cycle in every copy, so their power is the same. The
power of each copy is listed below.

======= ============== ==============
Copy    Toggle ratio   Power (mW)
======= ============== ==============
0       1.0000         13.881
1       1.0060         13.896
2       1.0200         13.932
3       1.0210         13.934
4       0.9974         13.875
5       1.0077         13.901
6       1.0193         13.930
7       1.0310         13.960
======= ============== ==============

The copies differ by 0.6% at most, since every lane takes random positions from one distribution. The release
run's top sign-off gives 119.2 mW for the whole block on the workload, of which 111.0 mW is the eight lanes, each
at copy 0's power, and 8.1 mW the top's own cells.

4 Feed Points
-------------

The lane's analysis is fed at the planned M7 crossings, VDD at 2.5 um plus multiples of 5 um and VSS at 5.0 um
plus multiples of 5 um from the lane's west edge. In the routed top the M7 strap centres lie 4 nm (columns 1 and
3) or 28 nm (columns 0 and 2) west of those points in every copy, R0 and MX alike, so the crossings are the same
for all copies and the lane's drop holds for each, the worst copy included. Each copy also has a VSS strap over
its west edge, which the lane's analysis leaves out, so that analysis is fed at fewer points than the layout has.

5 Margin and Cost
-----------------

The grid was sized for a trial power of 44 mW per lane, and the workload draws 13.9 mW, so the grid carries
about a third of the current it was sized for. The worst sum of 0.43% at 1.25 times leaves about seven times the
drop before the 3% limit. The grid is kept as sized in release 1.0.

The share of each layer's routing tracks that the supply wires take, counted over the tracks' length on the
release run's DEFs, is listed below. A track counts as taken where a wire of minimum width on it would stand
closer than the minimum spacing to a strap or rail. Via stacks and the cells' own rails are not counted.

======= ============== ==============
Layer   Lane           Top
======= ============== ==============
M2      9.4%           2.6%
M5      50.4%          0.0%
M6      21.5%          0.0%
M7      0.0%           25.1%
M8      0.0%           99.4%
M9      0.0%           99.7%
======= ============== ==============

In the lane the M5 straps take half of M5, where the grid was widened to reach 0.27% at the trial power, and the
M6 straps take a fifth of M6, inside the two thirds that the top leaves to the lane. At the top the M7 straps
take a quarter of M7, and M8 and M9 carry power alone. M1, M3 and M4 carry no supply wire of the grid. At a third
of the sized current, narrower M5 straps in the lane would still keep its drop under 0.5% and give back part of
M5. That trade is not made in 1.0.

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
come from the ``grid-note`` run on the layouts of the release run (``release_1_2``). The top's figures are the
top's drop analysis at the bump points, with the top's own cells at the per-instance power of the release run's
top sign-off and each lane copy at its power from section 3. The voltage that the analysis reports for a lane's
supply pin is the lowest over the nodes on its M6 pin shapes, which was checked once on VDD against a direct
solution of the written network. The lane's figures are the drop of the release run's lane sign-off, scaled to
the copy's power, since static drop is linear in current.

======= ===== ============ ============= ============= ============ =============
Copy    Rail  Lane (mW)    Top (mV)      Lane (mV)     Sum, 1.0 x   Sum, 1.25 x
======= ===== ============ ============= ============= ============ =============
0       VDD   13.97        1.117         0.493         0.230%       0.288%
0       VSS   13.97        1.125         0.452         0.225%       0.282%
1       VDD   13.99        1.075         0.494         0.224%       0.280%
1       VSS   13.99        1.130         0.453         0.226%       0.283%
2       VDD   14.03        1.076         0.495         0.224%       0.281%
2       VSS   14.03        1.150         0.454         0.229%       0.286%
3       VDD   14.03        1.311         0.495         0.258%       0.323%
3       VSS   14.03        1.136         0.454         0.227%       0.284%
4       VDD   13.97        1.205         0.493         0.243%       0.303%
4       VSS   13.97        1.465         0.452         0.274%       0.342%
5       VDD   13.99        1.206         0.494         0.243%       0.304%
5       VSS   13.99        1.306         0.453         0.251%       0.314%
6       VDD   14.03        1.232         0.495         0.247%       0.308%
6       VSS   14.03        1.301         0.454         0.251%       0.313%
7       VDD   14.06        1.219         0.496         0.245%       0.306%
7       VSS   14.06        1.866         0.455         0.332%       0.414%
======= ===== ============ ============= ============= ============ =============

The worst sum is 0.41% at 1.25 times the workload's power, on VSS at copy 7, against the specification's 3%. The
top's worst drop anywhere in this analysis, its own cells included, is 3.65 mV on VDD and 2.37 mV on VSS (0.52% and
0.34% of the supply), against the top's share of 1.9%. The worst VDD point lies at a clock buffer (BUFx12f) in the
west port column, where releases 1.0 and 1.1 had their worst at a leaf buffer of the spine (1.85 mV in
sign-off). The
analysis takes the flow's M8 and M9 resistances, and sign-off's own figures for each level are given in the
README. The lane's worst is 0.493 mV on VDD and 0.452 mV on VSS (0.070% and 0.065%) against 0.5%.

3 Power
-------

Sign-off of the release run (``release_1_2``) gives each lane 13.97 mW on the workload, measured on copy 0, of
which 11.34 mW is its four SRAMs at 2.84 mW each. The SRAM figures rest on the macro's typical-only view and are
estimates. They are above the 2.5 mW per SRAM that the specification counts, so nothing is added for the SRAMs.
The other copies take their power from their own activity on the same workload. Every bit change under each copy
is counted on the RTL from the start of the workload's steady window, and the lane's power outside the SRAMs is
scaled by the copy's count against copy 0's. The SRAMs read in every cycle in every copy, so their power is the
same. The power of each copy is listed below.

======= ============== ==============
Copy    Toggle ratio   Power (mW)
======= ============== ==============
0       1.0000         13.974
1       1.0060         13.990
2       1.0200         14.027
3       1.0210         14.029
4       0.9974         13.967
5       1.0077         13.994
6       1.0193         14.025
7       1.0310         14.056
======= ============== ==============

The copies differ by 0.6% at most, since every lane takes random positions from one distribution. The release
run's top sign-off gives 120.2 mW for the whole block on the workload, of which 111.8 mW is the eight lanes, each
at copy 0's power, and 8.4 mW the top's own cells. The spare flops, which the clock tree drives, take 35 uW in
each lane and 68 uW in the top's own logic. The decap cells' estimated leakage (section 6) is not in these
figures.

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
about a third of the current it was sized for. The worst sum of 0.41% at 1.25 times leaves about seven times the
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

6 Decoupling Capacitance
------------------------

From release 1.2 the free row space of both levels holds the kit's decap cells, placed before detailed routing,
and plain filler only in gaps narrower than the smallest decap (four sites). The kit's Liberty has no decap
cell, so each cell's capacitance and leakage are estimated from the kit's transistor netlist (CDL) of the cell.
Each cell is simulated in ngspice with the kit's BSIM-CMG models at the supply and temperature of each corner's
Liberty. The capacitance is the imaginary part of the supply current at 1 GHz over 2 pi f V, and the leakage is
the supply current at the DC operating point. The figures are in ``doc/decap_cells.csv``, which
``make decap-table`` writes. A DECAPx10 gives 4.02 fF and 22 pW at TT (LVT). Each decap is a cross-coupled pair,
so its capacitance is reached through the other transistor's channel (231 ohm for a DECAPx10), and its leakage is
gate tunnelling alone. The netlists hold no layout parasitics, so the estimates leave out the cells' own wiring.

The decap of each level in the final layouts of run ``release_1_2`` is listed below against the charge that the
level switches in one cycle at the workload's power, P / (VDD x f) at 0.70 V and 1 GHz, with P from the same
run's sign-off at TT. The top's row counts its own rows and cells alone, and the block's adds the eight lanes to them.

======= ======== ========== =============== ============ ============== ================ ===========
Level   Decap    Area (um2) Capacitance at  Charge at    Power (mW)     Charge per cycle Ratio
        cells               TT (pF)         0.70 V (pC)                 (pC)
======= ======== ========== =============== ============ ============== ================ ===========
lane    17,517   3,929.7    46.9            32.8         13.974         20.0             1.6
top     55,696   15,091.5   184.9           129.4        8.39 (own)     12.0             10.8
block   195,832  46,529     560.1           392.1        120.18         171.7            2.3
======= ======== ========== =============== ============ ============== ================ ===========

The lane's decap holds 1.6 times the charge that it switches in a cycle at peak. The top's own rows are mostly
the end columns and the spine's free space, so they hold far more than the top's own cells switch, and that
charge also sits on the top's grid between the bumps and the lanes' pins.

The estimated leakage of the decap cells at TT is added to the sign-off power below, as an estimate. It moves
no figure by as much as 0.01%, so the drop of section 2 stands.

======= ================= ================== =================
Level   Sign-off (mW)     Decap leakage (uW) Sum (mW)
======= ================= ================== =================
lane    13.974            0.247              13.974
top     8.388 (own)       1.002              8.389
block   120.181           2.978              120.184
======= ================= ================== =================

No dynamic drop analysis was run. The sign-off command and OpenROAD's grid analysis compute static drop alone,
and no tool on this machine takes switching current waveforms with the grid's capacitance and inductance. The
comparison with the charge per cycle above is the only figure for the decap's effect.

The tools treat the decap cells as listed below.

==================== ==========================================================================================
Step                 Treatment of the decap cells
==================== ==========================================================================================
netlists             The final and hand-off netlists list them, with supply pins alone, as they list filler.
equivalence          The flow's check compares the placed netlist, before any decap. Sign-off's ``equiv`` and
                     ``rtl`` read the final netlist with them and pass, since they have no signal pin.
sign-off power       Not seen. They have no Liberty cell, so each counts 0 W, and their leakage is added by
                     hand above.
sign-off drop        Not seen. The static analysis draws each instance's current from its power, so they
                     draw none, and their capacitance plays no part in a static analysis.
placement figures    Sign-off's placed cells, cell area and utilization leave them out, as they leave out fill.
GDS                  The GDS merge takes each one's layout from the kit's GDS, as for filler.
DRC                  The deck checks their shapes in the windows that it samples, and both levels pass.
LVS                  Sign-off traces metal and vias to the cells' pins. A decap has only supply pins, joined by
                     the rails, and no device is extracted.
==================== ==========================================================================================

7 The 1100 MHz Grade
--------------------

The 1100 MHz grade keeps the grid, the feed points and the bump array of sections 1 and 4, and draws more current
at its shorter period. The table below gives its drop per lane copy in the form of section 2, from the
``grid-note`` run of the grade (``make GRADE=1100 grid-note``) on the layouts and sign-off runs of the grade's
sign-off build (``grade_signoff``), with each copy's power from the grade's workload at 0.909 ns.

======= ===== ============ ============= ============= ============ =============
Copy    Rail  Lane (mW)    Top (mV)      Lane (mV)     Sum, 1.0 x   Sum, 1.25 x
======= ===== ============ ============= ============= ============ =============
0       VDD   15.26        1.239         0.466         0.244%       0.304%
0       VSS   15.26        1.229         0.444         0.239%       0.299%
1       VDD   15.29        1.175         0.467         0.235%       0.293%
1       VSS   15.29        1.236         0.445         0.240%       0.300%
2       VDD   15.33        1.175         0.468         0.235%       0.293%
2       VSS   15.33        1.257         0.446         0.243%       0.304%
3       VDD   15.33        1.444         0.468         0.273%       0.341%
3       VSS   15.33        1.241         0.446         0.241%       0.301%
4       VDD   15.26        1.315         0.466         0.254%       0.318%
4       VSS   15.26        1.600         0.444         0.292%       0.365%
5       VDD   15.29        1.317         0.467         0.255%       0.319%
5       VSS   15.29        1.427         0.445         0.267%       0.334%
6       VDD   15.32        1.345         0.468         0.259%       0.324%
6       VSS   15.32        1.420         0.446         0.267%       0.333%
7       VDD   15.35        1.331         0.469         0.257%       0.321%
7       VSS   15.35        2.052         0.447         0.357%       0.446%
======= ===== ============ ============= ============= ============ =============

The worst sum is 0.45% at 1.25 times the grade's workload power, on VSS at copy 7, against the specification's
3%. The top's worst drop anywhere in this analysis is 2.76 mV on VDD and 2.53 mV on VSS (0.39% and 0.36% of the
supply). Sign-off gives the grade's top 131.2 mW on the workload, against 120.2 mW for release 1.3, and drops of
0.359% (VDD) and 0.294% (VSS) against 1.9%, and the grade's lane 15.26 mW and 0.067% and 0.064% against 0.5%.

8 The Six-Lane Derivative
-------------------------

The six-lane derivative (level ``buc6``) keeps the grid of section 1 on its own die of 424.548 x 185.760 um. The
top's grid is built by release 1.3's rules, and its supply wires take the same shares of M7, M8 and M9 as in
section 5 (25.1%, 99.4% and 99.7%). The bump array holds 8 x 4 bumps, 16 of each rail, with the last column at 375
um, and feeds 3,200 points. Each lane copy is release 1.3's lane, fed at the same M7 crossings (section 4), so the
lane's drop scales with the copy's power as in section 2. The shares of 0.5% in a lane and 1.9% at the top hold at
the derivative's own peak workload, with six lanes taking one pulse per cycle.

The figures below come from ``make DERIVATIVE=buc6 grid-note`` in the build of release 1.5.1's release run
(``release_1_5_1``), whose derivative top equals that of run ``buc6_signoff``. Their power comes from the locked
bench's workload (*Amherstia-BUC Verification*, section 12.1): the top's own cells take their per-instance power
from the derivative's top sign-off at the release bars in the same run (6.20 mW in all), and each copy takes its
power from its own activity in the workload's steady window, which starts at 13,711 ns since a six-lane lattice
load is shorter. Release 1.5 gave the same figures from the stand-in bench, whose bench file the locked one now
equals. The copies' toggle counts lie
between 0.990 and 1.020 times copy 0's, and copy 0 draws the lane's 13.97 mW, of which 11.34 mW is its SRAMs.

The table below gives the drop per lane copy in the form of section 2, at 1.0 and 1.25 times the derivative's own
peak power (supply 0.70 V).

======== ===== ============ ============= ============= ============ =============
Copy     Rail  Lane (mW)    Top (mV)      Lane (mV)     Sum, 1.0 x   Sum, 1.25 x
======== ===== ============ ============= ============= ============ =============
0        VDD   13.97        1.111         0.493         0.229%       0.286%
0        VSS   13.97        1.128         0.452         0.226%       0.282%
1        VDD   14.00        1.071         0.494         0.224%       0.279%
1        VSS   14.00        1.127         0.453         0.226%       0.282%
2        VDD   14.03        1.505         0.495         0.286%       0.357%
2        VSS   14.03        2.017         0.454         0.353%       0.441%
3        VDD   13.95        1.205         0.492         0.242%       0.303%
3        VSS   13.95        1.463         0.451         0.273%       0.342%
4        VDD   14.00        1.214         0.494         0.244%       0.305%
4        VSS   14.00        1.301         0.453         0.251%       0.313%
5        VDD   14.03        2.327         0.495         0.403%       0.504%
5        VSS   14.03        1.421         0.454         0.268%       0.335%
======== ===== ============ ============= ============= ============ =============

The worst sum is 0.50% at 1.25 times the workload's power, on ``VDD`` at copy 5, and 0.44% on ``VSS`` at copy 2,
against the specification's 3%. Copies 2 and 5 stand in the east column, next to the strip beyond the last bump
column.

The top's drop by region is listed below, from the same analysis. The west strip lies west of the first bump column
at 25 um and takes in the west port column. The east strip lies beyond the last bump column at 375 um and takes in
the east port column and the east ends of copies 2 and 5. The rest lies between them. A lane copy's figure is the
worst over its M6 pins.

============ ===== ================= ========== ======= ======== ================================
Region       Rail  x (um)            Drop (mV)  1.0 x   1.25 x   Worst at
============ ===== ================= ========== ======= ======== ================================
west strip   VDD   0 to 25           1.691      0.242%  0.302%   clock buffer at (5.94, 119.34)
rest         VDD   25 to 375         2.084      0.298%  0.372%   clock buffer at (133.33, 96.12)
east strip   VDD   375 to 424.548    2.803      0.400%  0.501%   clock buffer at (417.69, 42.12)
lane pins    VDD   lane copies       2.327      0.332%  0.416%   M6 pins of copy 5
west strip   VSS   0 to 25           2.054      0.293%  0.367%   clock buffer at (5.94, 119.61)
rest         VSS   25 to 375         2.100      0.300%  0.375%   clock buffer at (154.33, 90.99)
east strip   VSS   375 to 424.548    2.655      0.379%  0.474%   clock buffer at (409.32, 80.19)
lane pins    VSS   lane copies       2.017      0.288%  0.360%   M6 pins of copy 2
============ ===== ================= ========== ======= ======== ================================

The east strip holds the top's worst drop on both rails, 2.803 mV on ``VDD`` (0.40% of the supply) and 2.655 mV on
``VSS`` (0.38%), against the top's share of 1.9%. This is the rise that the plan expected from the wider strip
(*Amherstia-BUC Design Review Record*, section 7, case D1). At the floorplan, at the trial power of 44 mW a lane,
the same regions gave 6.910 mV on ``VDD`` in the east strip and 7.154 mV at the lane pins (run ``buc6_trial``).

As in section 2, the analysis takes the flow's M8 and M9 resistances. Sign-off's own drop of the derivative's top
on the same workload is 0.352% on ``VDD`` (2.46 mV, at the same clock buffer in the east strip) and 0.269% on
``VSS`` (1.88 mV, at (5.94, 119.61) um in the west strip), against release 1.3's 0.497% and 0.288%. The lane's own
drop is release 1.3's, 0.071% on ``VDD`` and 0.065% on ``VSS``. Sign-off gives the derivative 90.04 mW on the
workload, with each lane copy at copy 0's power, against 120.2 mW for release 1.3.

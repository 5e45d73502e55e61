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
come from the ``grid-note`` run on the layouts and sign-off runs of the release run (``release_1_6``), with power
taken over the workload's sustained window. The top's figures are the top's drop analysis at the bump points, with
the top's own cells at the per-instance power of the release run's top sign-off and each lane copy at its power
from section 3. The voltage that the analysis reports for a lane's supply pin is the lowest over the nodes on its
M6 pin shapes, which was checked once on VDD against a direct solution of the written network. The lane's figures
are the drop of the release run's lane sign-off, scaled to the copy's power, since static drop is linear in
current.

======= ===== ============ ============= ============= ============ =============
Copy    Rail  Lane (mW)    Top (mV)      Lane (mV)     Sum, 1.0 x   Sum, 1.25 x
======= ===== ============ ============= ============= ============ =============
0       VDD   22.98        1.901         0.512         0.345%       0.431%
0       VSS   22.98        1.864         0.552         0.345%       0.431%
1       VDD   23.05        1.771         0.513         0.326%       0.408%
1       VSS   23.05        1.865         0.553         0.345%       0.432%
2       VDD   23.21        1.779         0.517         0.328%       0.410%
2       VSS   23.21        1.907         0.557         0.352%       0.440%
3       VDD   23.22        2.193         0.517         0.387%       0.484%
3       VSS   23.22        1.885         0.557         0.349%       0.436%
4       VDD   22.95        1.994         0.511         0.358%       0.447%
4       VSS   22.95        2.474         0.551         0.432%       0.540%
5       VDD   23.07        1.997         0.514         0.359%       0.448%
5       VSS   23.07        2.151         0.554         0.386%       0.483%
6       VDD   23.20        2.040         0.516         0.365%       0.457%
6       VSS   23.20        2.153         0.557         0.387%       0.484%
7       VDD   23.33        2.025         0.519         0.363%       0.454%
7       VSS   23.33        3.135         0.560         0.528%       0.660%
======= ===== ============ ============= ============= ============ =============

The worst sum is 0.66% at 1.25 times the workload's power, on VSS at copy 7, against the specification's 3%. The
top's worst drop anywhere in this analysis, its own cells included, is 3.95 mV on VDD and 4.13 mV on VSS (0.56% and
0.59% of the supply), against the top's share of 1.9%. The worst VDD point lies at a leaf clock buffer in the west
port column, and the worst VSS point at a leaf clock buffer in the east port column. The analysis takes the flow's
M8 and M9 resistances, and sign-off's own figures for each level are given in the README. The lane's worst is 0.513
mV on VDD and 0.552 mV on VSS (0.073% and 0.079%) against 0.5%.

3 Power
-------

Sign-off of the release run (``release_1_6``) gives each lane 22.98 mW over the workload's sustained window, from
18,131 to 22,131 ns, measured on copy 0, of which 11.64 mW is its four SRAMs at 2.91 mW each. The SRAM figures rest
on the macro's typical-only view and are estimates. They are above the 2.5 mW per SRAM that the specification
counts, so nothing is added for the SRAMs. The other copies take their power from their own activity on the same
workload. Every bit change under each copy is counted on the RTL from the start of the workload's steady window,
and the lane's power outside the SRAMs is scaled by the copy's count against copy 0's. The SRAMs read in every
cycle in every copy, so their power is the same. The power of each copy is listed below.

======= ============== ==============
Copy    Toggle ratio   Power (mW)
======= ============== ==============
0       1.0000         22.981
1       1.0060         23.049
2       1.0200         23.208
3       1.0210         23.219
4       0.9974         22.951
5       1.0077         23.068
6       1.0193         23.200
7       1.0310         23.332
======= ============== ==============

The copies differ by 1.5% at most, since every lane takes random positions from one distribution. The release
run's top sign-off gives 201.0 mW for the whole block on the workload, of which 183.8 mW is the eight lanes, each
at copy 0's power, and 17.2 mW the top's own cells. The spare flops, which the clock tree drives, take 35 uW in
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

The grid was sized for a trial power of 44 mW per lane, and the workload draws 23.0 mW, so the grid carries
about half of the current it was sized for. The worst sum of 0.66% at 1.25 times leaves about four and a half
times the drop before the 3% limit. The grid is kept as sized in release 1.0.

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

The decap of each level in the final layouts of run ``release_1_6`` is listed below against the charge that the
level switches in one cycle at the workload's power, P / (VDD x f) at 0.70 V and 1 GHz, with P from the same run's
sign-off at TT over the workload's sustained window. The lane's layout is release 1.2's. The top's row counts its
own rows and cells alone, and the block's adds the eight lanes to them.

======= ======== ========== =============== ============ ============== ================ ===========
Level   Decap    Area (um2) Capacitance at  Charge at    Power (mW)     Charge per cycle Ratio
        cells               TT (pF)         0.70 V (pC)                 (pC)
======= ======== ========== =============== ============ ============== ================ ===========
lane    17,517   3,929.7    46.9            32.8         22.981         32.8             1.0
top     55,854   15,077.7   184.5           129.2        17.18 (own)    24.5             5.3
block   195,990  46,515     559.7           391.8        201.03         287.2            1.4
======= ======== ========== =============== ============ ============== ================ ===========

The lane's decap holds as much charge as the lane switches in one cycle at peak (ratio 1.0). The top's own rows
are mostly the end columns and the spine's free space, so they hold five times what the top's own cells switch,
and that charge also sits on the top's grid between the bumps and the lanes' pins.

The estimated leakage of the decap cells at TT is added to the sign-off power below, as an estimate. It moves
no figure by as much as 0.01%, so the drop of section 2 stands.

======= ================= ================== =================
Level   Sign-off (mW)     Decap leakage (uW) Sum (mW)
======= ================= ================== =================
lane    22.981            0.247              22.981
top     17.181 (own)      0.977              17.182
block   201.026           2.953              201.029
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
``grid-note`` run of the grade (``make GRADE=1100 grid-note``) on the layouts and sign-off runs of the release run
(``release_1_6``), with each copy's power from the sustained window of the grade's workload at 0.909 ns.

======= ===== ============ ============= ============= ============ =============
Copy    Rail  Lane (mW)    Top (mV)      Lane (mV)     Sum, 1.0 x   Sum, 1.25 x
======= ===== ============ ============= ============= ============ =============
0       VDD   25.30        2.080         0.547         0.375%       0.469%
0       VSS   25.30        2.052         0.549         0.372%       0.464%
1       VDD   25.42        1.953         0.550         0.358%       0.447%
1       VSS   25.42        2.055         0.552         0.372%       0.465%
2       VDD   25.59        1.960         0.553         0.359%       0.449%
2       VSS   25.59        2.102         0.555         0.380%       0.475%
3       VDD   25.59        2.432         0.553         0.426%       0.533%
3       VSS   25.59        2.079         0.555         0.376%       0.470%
4       VDD   25.29        2.199         0.547         0.392%       0.490%
4       VSS   25.29        2.724         0.549         0.468%       0.584%
5       VDD   25.42        2.200         0.550         0.393%       0.491%
5       VSS   25.42        2.373         0.552         0.418%       0.522%
6       VDD   25.56        2.245         0.553         0.400%       0.500%
6       VSS   25.56        2.372         0.555         0.418%       0.523%
7       VDD   25.71        2.232         0.556         0.398%       0.498%
7       VSS   25.71        3.469         0.558         0.575%       0.719%
======= ===== ============ ============= ============= ============ =============

The worst sum is 0.72% at 1.25 times the grade's workload power, on VSS at copy 7, against the specification's
3%. The top's worst drop anywhere in this analysis is 3.46 mV on VDD and 3.47 mV on VSS (0.49% and 0.50% of the
supply). Sign-off gives the grade's top 221.4 mW on the workload, against 201.0 mW for release 1.3, and the
grade's lane 25.30 mW. Sign-off's own drops are given in the README.

8 The Six-Lane Derivative
-------------------------

The six-lane derivative (level ``buc6``) keeps the grid of section 1 on its own die of 424.548 x 185.760 um. The
top's grid is built by release 1.3's rules, and its supply wires take the same shares of M7, M8 and M9 as in
section 5 (25.1%, 99.4% and 99.7%). The bump array holds 8 x 4 bumps, 16 of each rail, with the last column at 375
um, and feeds 3,200 points. Each lane copy is release 1.3's lane, fed at the same M7 crossings (section 4), so the
lane's drop scales with the copy's power as in section 2. The shares of 0.5% in a lane and 1.9% at the top hold at
the derivative's own peak workload, with six lanes taking one pulse per cycle.

The figures below come from ``make DERIVATIVE=buc6 grid-note`` on the layouts and sign-off runs of the release run
(``release_1_6``). Their power comes from the locked bench's workload (*Amherstia-BUC Verification*, section 12.1)
over its sustained window, which starts at 13,711 ns since a six-lane lattice load is shorter. The top's own cells
take their per-instance power from the derivative's top sign-off in the same run (11.11 mW in all), and each copy
takes its power from its own activity in that window. The copies' toggle counts lie between 0.990 and 1.021 times
copy 0's, and copy 0 draws the lane's 22.98 mW, of which 11.64 mW is its SRAMs.

The table below gives the drop per lane copy in the form of section 2, at 1.0 and 1.25 times the derivative's own
peak power (supply 0.70 V).

======== ===== ============ ============= ============= ============ =============
Copy     Rail  Lane (mW)    Top (mV)      Lane (mV)     Sum, 1.0 x   Sum, 1.25 x
======== ===== ============ ============= ============= ============ =============
0        VDD   22.98        1.857         0.512         0.338%       0.423%
0        VSS   22.98        1.859         0.552         0.344%       0.430%
1        VDD   23.08        1.765         0.514         0.326%       0.407%
1        VSS   23.08        1.859         0.554         0.345%       0.431%
2        VDD   23.21        2.539         0.517         0.437%       0.546%
2        VSS   23.21        3.363         0.557         0.560%       0.700%
3        VDD   22.87        1.985         0.509         0.356%       0.445%
3        VSS   22.87        2.429         0.549         0.425%       0.532%
4        VDD   23.09        2.000         0.514         0.359%       0.449%
4        VSS   23.09        2.142         0.554         0.385%       0.481%
5        VDD   23.20        3.881         0.517         0.628%       0.785%
5        VSS   23.20        2.405         0.557         0.423%       0.529%
======== ===== ============ ============= ============= ============ =============

The worst sum is 0.79% at 1.25 times the workload's power, on ``VDD`` at copy 5, and 0.70% on ``VSS`` at copy 2,
against the specification's 3%. Copies 2 and 5 stand in the east column, next to the strip beyond the last bump
column.

The top's drop by region is listed below, from the same analysis. The west strip lies west of the first bump column
at 25 um and takes in the west port column. The east strip lies beyond the last bump column at 375 um and takes in
the east port column and the east ends of copies 2 and 5. The rest lies between them. A lane copy's figure is the
worst over its M6 pins.

============ ===== ================= ========== ======= ======== ================================
Region       Rail  x (um)            Drop (mV)  1.0 x   1.25 x   Worst at
============ ===== ================= ========== ======= ======== ================================
west strip   VDD   0 to 25           2.681      0.383%  0.479%   buffer at (22.36, 79.38)
rest         VDD   25 to 375         2.768      0.395%  0.494%   clock buffer at (28.30, 79.92)
east strip   VDD   375 to 424.548    4.252      0.607%  0.759%   end cap at (424.49, 21.60)
lane pins    VDD   lane copies       3.881      0.554%  0.693%   M6 pins of copy 5
west strip   VSS   0 to 25           2.371      0.339%  0.423%   input buffer at (4.48, 11.61)
rest         VSS   25 to 375         2.483      0.355%  0.443%   clock buffer at (85.70, 80.19)
east strip   VSS   375 to 424.548    3.463      0.495%  0.618%   clock buffer at (416.39, 154.17)
lane pins    VSS   lane copies       3.363      0.480%  0.601%   M6 pins of copy 2
============ ===== ================= ========== ======= ======== ================================

The east strip holds the top's worst drop on both rails, 4.252 mV on ``VDD`` (0.61% of the supply) and 3.463 mV on
``VSS`` (0.50%), against the top's share of 1.9%. This is the rise that the plan expected from the wider strip
(*Amherstia-BUC Design Review Record*, section 7, case D1). At the floorplan, at the trial power of 44 mW a lane,
the same regions gave 6.910 mV on ``VDD`` in the east strip and 7.154 mV at the lane pins (run ``buc6_trial``).

As in section 2, the analysis takes the flow's M8 and M9 resistances, and sign-off's own drops of the derivative's
top are given in the README. The lane's own drop is release 1.3's, 0.073% on ``VDD`` and 0.079% on ``VSS``.
Sign-off gives the derivative 149.0 mW on the workload, with each lane copy at copy 0's power, against 201.0 mW
for release 1.3.

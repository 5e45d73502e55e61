=================================
Amherstia-BUC Integration Notes
=================================

1 Block
-------

Amherstia-BUC is delivered as one hard block (``buc``) in ASAP7 that contains eight copies of the hardened lane
partition (``buc_lane``). It runs on two asynchronous clocks, ``clk`` at 1 GHz and ``ring_clk`` at 100 MHz, from
one supply (``VDD`` and ``VSS``) with no power domains. Its ports and registers are specified in the document
*Amherstia-BUC Interface*, and its function in *Specification*.

Figures below that come from a layout or sign-off run name that run, as recorded in *Amherstia-BUC Runs*.

2 Outline and Pins
------------------

2.1 Outline
~~~~~~~~~~~

The block is a rectangle of 559.548 x 185.760 um (103,942 um2), with its origin at the south-west corner. The
outline is derived from the lane's outline of 129.546 x 77.220 um as listed below.

.. code-block:: text

   lane pitch   5 um x ceil((129.546 + 4) / 5)            =  135.000 um, channel 5.454 um
   width        12.5 + 3 x 135 + 129.546 + 12.5           =  559.546 um, up to a whole site 559.548 um
   height       (2 x 286 + 114) rows x 0.27 + 2 x 0.27    =  185.760 um, spine 30.78 um

The lanes stand in two rows of four. The north row holds lanes 0 to 3 in R0 and the south row holds lanes 4 to 7
in MX, lane ``l`` in column ``l mod 4`` from the west, so every lane's ports face the spine between the rows. The
lane origins that the floorplan derives from the outline are listed below.

====== ========== ============ ====================
Row    Lanes      Orientation  Origin (um)
====== ========== ============ ====================
north  0, 1, 2, 3 R0           x 12.528, 147.504, 282.528, 417.504 at y 108.270
south  4, 5, 6, 7 MX           same x at y 0.270
====== ========== ============ ====================

2.2 Pins
~~~~~~~~

Every signal pin lies on the west, east or north edge. Each side is listed below, with the pin positions that
the floorplan derives from the outline.

====== ====== ===== ======================================================================================
Side   Layer  Pins  Ports and order
====== ====== ===== ======================================================================================
west   M4     560   ``pulse_valid``, ``pulse_ready``, ``pulse_x``, ``pulse_y``, ``pulse_red``, ``pulse_green``,
                    ``pulse_blue``, one lane's slice after another from lane 0 at the north end to lane 7
                    at the south end, spread over the whole edge at 0.332 um
east   M4     304   ``drive_valid``, ``drive_ready``, ``drive_red``, ``drive_green``, ``drive_blue``, in the
                    same lane order, at 0.611 um
north  M7     123   all remaining ports, from x 268.624 to 290.896 um at the mouth of the centre channel, with
                    ``clk`` at x 279.504 um and the rest in name order at a pitch of 0.128 um, clear of the M7
                    power straps
south  none   0
====== ====== ===== ======================================================================================

2.3 Layers
~~~~~~~~~~

The block uses every metal layer over its whole area, so the chip routes no signal across it. The use of each
layer is given below.

========= ======================================================================================
Layers    Use
========= ======================================================================================
M1 to M6  signals of the lanes and the top, the M1 and M2 cell rails, and the lanes' M5 and M6 power straps
M7        signals of the top, and vertical power straps 0.544 um wide every 5 um per rail
M8        power only, horizontal straps 0.44 um wide every 1.0 um per rail
M9        power only, vertical straps 0.44 um wide every 1.0 um per rail, where the bumps land
========= ======================================================================================

A third of each lane's M6 is kept free in horizontal bands (1.92 um every 5.76 um), where the top's buses to the
far lanes cross the lanes.

3 Power
-------

3.1 Bumps
~~~~~~~~~

The block is fed by package bumps at a 50 um pitch over its whole area, centred at (25 + 50 i, 25 + 50 j) um from
its origin, for i from 0 to 10 and j from 0 to 3. The bumps form a checkerboard, with ``VDD`` where i + j is even,
so there are 22 bumps of each rail. Each bump connects, under a pad of at most 20 um square, to the M9 straps of
its own rail. The sign-off drop analysis feeds each bump at five points 4 um apart on each of the 20 M9 straps of
its rail under the pad, 2,200 points per rail.

The LEF abstract lists the M9 straps as obstruction and gives ``VDD`` and ``VSS`` as the M8 strap ends on the west
and east edges and the M1 and M2 rail ends. The bump connection is therefore taken from the GDS, where the M9
straps are drawn in full.

3.2 Power by Supply
~~~~~~~~~~~~~~~~~~~

The block draws all of its power from ``VDD`` and returns it on ``VSS``. The power of the peak workload is listed
below. The workload is the testbench's sustained run, with all eight lanes taking one pulse per cycle, in the
functional mode at the TT corner, and the power is taken over its sustained window.

======================== ========== ======================================================================
Part                     Power      Run
======================== ========== ======================================================================
block                    201.0 mW   ``release_1_6``, top sign-off
eight lanes              183.8 mW   ``release_1_6``, each lane at the 22.98 mW of the lane's sign-off
top's own cells          17.2 mW    ``release_1_6``, top sign-off
======================== ========== ======================================================================

The four SRAMs draw 11.6 mW of each lane's power (run ``release_1_6``). Their only timing view is typical, so
every SRAM figure is an estimate. The static drop inside the block is given, by level, rail and lane copy, in
*Amherstia-BUC Grid Note*. The specification allows 3% per rail at 1.25 times the workload's power, from the
bumps to the cells.

4 Clocks
--------

The clocks are listed below. They are asynchronous to each other, and every crossing passes a two-flop
synchronizer or is held until a synchronized acknowledge.

============ ============ ===================== ============== ==================================
Clock        Pin          func and bist period  shift period   Uncertainty, setup and hold
============ ============ ===================== ============== ==================================
``clk``      ``clk``      1.000 ns              10 ns          30 ps and 8 ps
``ring_clk`` ``ring_clk`` 10 ns                 10 ns          30 ps and 8 ps
============ ============ ===================== ============== ==================================

The ``clk`` tree balances every top-level ``clk`` register, the port registers included, to one target arrival.
The target is the top tree's delay to a lane's clock pin plus the lane's own insertion delay, taken from the
lane's timing view at each corner. The port budgets of *Amherstia-BUC Interface*, section 1, are measured from the
mean arrival at the port registers. The Liberty views carry the block's insertion delay of each clock as its
minimum and maximum clock tree paths, so the chip balances its clocks against them.

The arrivals that the layout flow reports on the extracted top of the release run (``release_1_2``) are listed
below, from the ``clk`` pin at each corner. Offsets are from the mean over all top-level ``clk`` registers, the
spare flops included.

====== ============ ================= ================= ===================
Corner Mean arrival Every register    Port registers    Lane targets
====== ============ ================= ================= ===================
SS     405.9 ps     -9.6 to +11.6 ps  -9.6 to +11.5 ps  +1.7 to +20.5 ps
TT     300.5 ps     -8.0 to +7.8 ps   -8.0 to +7.7 ps   +0.6 to +13.8 ps
FF     239.9 ps     -7.9 to +5.4 ps   -7.9 to +5.3 ps   +1.1 to +11.1 ps
====== ============ ================= ================= ===================

5 Resets
--------

Each clock domain has one active-low reset pin, listed below. A pin may be asserted and released at any time,
because it enters its domain through a two-flop synchronizer and every register uses a synchronous reset. Both
clocks must run during either reset, and a reset shorter than its minimum is not supported.

============== ============ ================ ================================================================
Reset          Domain       Minimum low time Effect
============== ============ ================ ================================================================
``rst_n``      ``clk``      40 ns            clears the core domain (pipelines, loader, BIST, drop counts,
                                             flags, lane copies and arm state) and keeps the ring registers
``ring_rst_n`` ``ring_clk`` 40 ns            returns the ring registers to their defaults, clears the station
                                             and the shadow, and disarms the lanes once it ends
============== ============ ================ ================================================================

Either reset may be pulsed alone, and the two may end in either order. The timing of each reset at the ports is
given in *Specification*, section 6.

6 Bring-up
----------

The block is brought up over the register ring and the grid stream in the order below.

1. Release ``ring_rst_n`` and ``rst_n``, and wait until ``STATUS.core_in_reset`` reads 0 and
   ``STATUS.shadow_valid`` reads 1.
2. Optionally run memory BIST (section 9).
3. Write each lane's ``ORIGIN_X``, ``ORIGIN_Y``, ``SCALE_X``, ``SCALE_Y`` and ``ENABLE`` registers.
4. Load every lane's lattice over ``grid_*``, one packet per lane or per part of a lattice.
5. Write ``ARM`` with the mask of the lanes to start. ``pulse_ready`` rises once the copies of step 3 have reached
   the lanes.

After a BIST run or a core reset the lattice must be loaded again and the lanes armed again. Before a lane's
configuration is changed, the lane is disarmed with ``DISARM``.

7 Modes
-------

The block is timed in three modes, set by the case values of the top's constraints below. The lane's
constraints set its own ``test_mode``, ``scan_en`` and ``mbist_en`` alike and leave its ``rst_n`` free. In shift
they budget the lane's ``scan_en`` like its other inputs, from the rising edge of ``clk``, 0 to 500 ps after the
mean arrival.

====== ============= =========== ============ ==================== ========================================
Mode   ``test_mode`` ``scan_en`` ``mbist_en`` ``rst_n``,           Use
                                              ``ring_rst_n``
====== ============= =========== ============ ==================== ========================================
func   0             0           0            free                 pulses, loader and ring
shift  1             timed       0            1                    scan shift at 100 MHz on both clocks
bist   0             0           free         free                 March C- on every SRAM at 1 GHz
====== ============= =========== ============ ==================== ========================================

``test_mode`` is reserved and has no function at either level. Its case value only names the mode, and the chip
may tie it to either level. ``scan_en`` switches every flop to its scan input and opens every clock gate. In
``shift`` it is timed, not held. It is launched on the rising edge of the shift clocks, like ``scan_in``, and may
change from 0 to 450 ps after the mean arrival of each clock (*Amherstia-BUC Interface*, section 1). Its setup
and hold are checked at every scan flop and clock gate of both clocks, in the lanes too.

Because ``scan_en`` reaches the flops of both clocks, the top's shift constraints budget it against ``clk`` and,
as a second input delay, against ``ring_clk``. The copy of each clock times the flops of that clock in full. The
copy launched by one clock that reaches the other clock's flops is a crossing, and its hold is cut like that of
every crossing. Its setup is bounded to 2 ns with the clock latency ignored, because the clock latency and the
450 ps budget alone use up the 1 ns bound of the other crossings. The top's sign-off allows a bound of up to 2 ns
for these two copies.

Layout runs on constraints of its own at each level, the functional mode with ``scan_en`` free, so repair fixes
the hold of ``scan_en`` like that of any other input. In ``bist`` the asynchronous ``mbist_en`` is timed only to
its synchronizer.

8 Scan
------

Every register is a mux-scan flop without asynchronous set or reset, and every flop but the spares is on a chain.
No chain mixes clocks or ends on a synchronizer's first stage. The chains of the routed netlists of the release
run (``release_1_2``), as the project's scan check traces them, are listed below. ``make check-scan-top`` shifts
random data through each of them.

======= ============ ======= ============ ================================================================
Chain   Clock        Flops   Polarity     Content
======= ============ ======= ============ ================================================================
0 to 3  ``clk``      5,442   not inverted lane chain of the same number in lanes 0, 1, 2, 3, 7, 6, 5, 4
                                          (591 flops each), then 714 top-level ``clk`` flops
4       ``ring_clk`` 941     inverted     every ``ring_clk`` flop
======= ============ ======= ============ ================================================================

The scan flops drive only an inverted output, so each flop inverts the shifted data. The polarity of a chain is
the parity of its inverting stages, as read from the netlist. Chains shift at 100 MHz with the case values of
the ``shift`` mode. Each reset pin reaches only the D input of its synchronizer's first stage, which is on a
chain, so scan sets every unit reset through the synchronizer flops and needs no bypass.

The spare flops of section 11 have D, SI and SE tied low and stay off the chains. The scan check counts them
apart, 28 in each lane and 54 in the top's own logic (run ``release_1_2``). From release 1.3, 8 spare flops of
each lane carry the parity fault flag with SI and SE still tied low, so they work off the chains (section 11.3).

9 Memory BIST
-------------

Memory BIST runs March C- on all 32 SRAMs in parallel at 1 GHz. It is run in the order below.

1. Raise ``mbist_en``. Pulse and grid traffic may continue, since BIST disarms every lane and closes
   ``pulse_ready`` and ``grid_tready`` at edge ``b0 + 2``, where ``b0`` is the first ``clk`` edge that samples
   ``mbist_en`` high (*Amherstia-BUC Specification*, section 5).
2. Wait for ``mbist_done``, which is first sampled high at edge ``b0 + 2643``.
3. Read ``mbist_fail``, or the ``MBIST`` register for the failing banks.
4. Lower ``mbist_en``. The collars release the banks 16 cycles after it is seen low, and the fail bits stay
   until the next run or core reset.
5. Load every lattice again, since the march leaves every word zero, and arm the lanes.

A run stopped early, a run restarted and a core reset during a run are described in *Amherstia-BUC Interface*,
section 6.4.

10 Hand-off Views
-----------------

The views below are built by ``make handoff`` from the repository and are not kept in it. Each is checked as it
is built, and the reports stand in ``build/handoff/checks/``. The kit has no layout for the SRAM
(``fakeram_256x64``), so its cells are empty in both GDS files and the chip's assembly places the memory's own
layout there.

=================== ============================================= =============================================
View                Built at (``build/handoff/``)                 Content
=================== ============================================= =============================================
database            ``buc.odb``, ``buc_lane.odb``                 each level's final routed and filled
                                                                  database, which writes the DEF below
DEF                 ``buc.def``, ``buc_lane.def``                 the DEF that each level's sign-off read
GDS                 ``buc.gds``, ``buc_lane.gds``                 block with the lanes merged in, and the lane
LEF                 ``buc.lef``, ``buc_lane.lef``                 abstracts, supplies on M9 (block) and M6
                                                                  (lane)
Liberty             ``buc_ss.lib``, ``buc_tt.lib``,               timing at SS, TT and FF, functional mode,
                    ``buc_ff.lib``, and the same for ``buc_lane`` propagated clocks, extracted wires
Liberty, shift      ``buc_shift_ss.lib``, ``buc_shift_ff.lib``    the block in scan shift at SS and FF
netlist             ``buc.v``, ``buc_lane.v``                     routed netlists, the lanes as instances in
                                                                  the block's
SPEF                ``buc.spef``, ``buc_lane.spef``               parasitics of each level's own wires
SDC                 ``sdc/buc/``, ``sdc/buc_lane/``               one file a mode and corner: ``func_ss.sdc``,
                                                                  ``func_ff.sdc``, ``shift_ss.sdc``,
                                                                  ``shift_ff.sdc``, ``bist_ss.sdc``,
                                                                  ``bist_ff.sdc``
=================== ============================================= =============================================

10.1 Databases
~~~~~~~~~~~~~~

Each database was written by the layout tool at the end of its level's flow, and the DEF beside it is the file
that the level's sign-off read. A database holds its technology, the abstracts of its cell libraries and its
design, so the layout tool reads it with no other file. It is in the layout tool's own schema (revision 0.139,
with the version in *Amherstia-BUC Tools*, section 1), which OpenROAD 26Q2 refuses (it reads up to 0.129), so a flow on
OpenROAD reads the DEF with the kit's LEF files and the lane's abstract instead. The top's database holds the
lane as a block master in a library of its own (``buc_lane``), copied from the lane's LEF abstract when the top
was floorplanned. It refers to no file of the lane, so the lane's content comes from ``buc_lane.odb`` or
``buc_lane.gds`` at assembly. The libraries that each database holds are listed below.

============ ==================================================== ==========================================
Database     Libraries                                            Blocks placed
============ ==================================================== ==========================================
``buc``      technology ``asap7_tech_1x_201209``, cells           8 ``buc_lane``, lanes 0 to 3 in R0 and 4
             ``asap7sc7p5t_28_L_1x_220121a``, ``_R_`` and          to 7 in MX
             ``_SL_``, ``fakeram_256x64``, ``buc_lane``
``buc_lane`` the same technology and cells, ``fakeram_256x64``    4 ``fakeram_256x64`` in R0
============ ==================================================== ==========================================

The check reads each database back alone in a fresh layout session. It holds the DEF's and the database's
checksums to the files that the level's sign-off and flow wrote, requires the DEF that the database writes to
equal the signed-off DEF byte for byte, compares the instance count with the DEF's components, and holds each
placed block master to its abstract (outline and pin names). ``make check-handoff-faults`` gives it the lane's
database from before detailed routing, on which it fails.

10.2 Constraints
~~~~~~~~~~~~~~~~

The hand-off SDC files are generated by ``scripts/write_handoff_sdc.tcl`` from the project's constraints of
each mode and the hand-off netlist and SPEF, and read with the hand-off files and the kit's Liberty alone. The
project's constraints count each port delay from the register clock pin nearest the clock's mean arrival on the
layout, which the sign-off command's SDC procedures find at the corner timed. Each hand-off file names that pin
of its corner (``-reference_pin``), and its header gives the pin's arrival and the mean. One file serves each
mode and corner, because at the top no single ``clk`` register lies within 0.5 ps of the pins of both corners
(1.4 ps at best). The two corners' files of a mode differ only in these pins. The files keep the clocks,
uncertainty, derates, case analysis, drivers, loads and every exception with its reason as a comment, and end by
propagating the clocks. They set the driving cell on every input, as sign-off reads the constraints, while the
Liberty views are written without it so that the chip's own drivers are timed once.

The check runs each file in a fresh OpenSTA session with the hand-off netlist, SPEF and Liberty at its corner,
and the same session with the project's constraints. Every port's setup and hold slack, every endpoint's slack
and the register-to-register slacks agree within 0.5 ps, the constraints that the two sessions hold agree but
for the reference pin, and the hand-off session finds no unconstrained endpoint. At the top the lane is read as
its hand-off Liberty view. ``make check-handoff-faults`` removes one input delay of the top's pulse ports and the
lane's drive output delays, and the check fails on each.

Both sessions read the kit's sequential Liberty with the ``when`` condition taken off the clock gates' clock arc,
as sign-off itself does, because OpenSTA passes no clock through a clock gate whose test enable is held at 1 and
would leave the gated registers untimed in scan shift.

The reference pins are those that the project's constraints take in OpenSTA on the hand-off SPEF, which counts
the lanes' and SRAMs' clock pins into the mean arrival. Sign-off's own sessions leave those pins out and read
their own extraction, so the pins that they take can lie a few picoseconds apart, and a port slack that the chip
reads with these files can differ from sign-off's by as much. That distance was measured only in a trial with one
pin for both corners, where the top's ``clk`` pin arrived 2.4 ps after the mean of sign-off's session at SS and
0.3 ps at FF, and the lane's 0.1 and 0.2 ps, and not for the files handed off. No file is written for TT, since
the block is signed off at SS and FF.

10.3 Timing Views
~~~~~~~~~~~~~~~~~

The block's Liberty views of the functional mode (``buc_ss.lib``, ``buc_tt.lib``, ``buc_ff.lib``) are written
from the top's functional constraints, with each lane as its functional view. The views in scan shift
(``buc_shift_ss.lib``, ``buc_shift_ff.lib``) are written the same way from the shift constraints, with lane views
written from the lane's shift constraints, so that they carry the setup and hold of ``scan_in`` and ``scan_en``
into the lanes' flops as well as the top's. They relate ``scan_in[3:0]`` and ``scan_out[3:0]``
to ``clk``, ``scan_in[4]`` and ``scan_out[4]`` to ``ring_clk``, and ``scan_en`` to both. ``rst_n`` and
``ring_rst_n`` have no arc in shift, since they are held at 1 there. Each shift view is compared port by port with
flat timing of the top and lane netlists in shift, within 5 ps, as the functional views are.

The lane's functional views, which the top's sign-off reads in every mode, are written from the lane's layout
constraints, where ``scan_en`` is free. They therefore carry the setup and hold arcs of ``scan_en`` as well, and
the top's sign-off times ``scan_en`` into the lanes' flops and not only to the lane pins.

Memory BIST needs no view of its own. In BIST every port but ``mbist_en`` keeps the timing of the functional mode,
because the lanes' views are written with ``mbist_en`` free in both modes and the BIST controller's outputs are
registered like the functional ones. A BIST view written from the BIST constraints had the same pins, arcs and
table values as the functional view at every other port, and flat timing in BIST gave the same setup, hold and
output figures at all 982 of them. The functional view holds ``mbist_en`` at 0, so it gives that pin a
capacitance and no arc. ``mbist_en`` is asynchronous and enters a two-flop synchronizer, so the chip bounds only
its own wire to the pin, and the block's sign-off in BIST bounds the path inside to 1 ns.

The checks hold each LEF to its GDS (outline, every signal pin's layer and shape, and its label), each netlist
and GDS to the files that the level's sign-off reads, and the block's Liberty at each corner to flat timing of
the block and its lanes, port by port within 5 ps. ``make check-handoff-faults`` shows each check failing on a
bad input. The Liberty views are written one corner a session from the constraints without the inputs' driving
cell. The kit has one set of extraction rules, so one SPEF per level serves all three corners.

11 Spare Cells and Metal-Only Changes
-------------------------------------

11.1 Spare Map
~~~~~~~~~~~~~~

Both levels hold clusters of spare gates for a logic change made in metal alone. Their mix, pitch and reach are
given in *Specification*, section 13. Every spare input is tied to its cluster's own TIELOx1 (net
``spare_N_tie_low`` of cluster N), every output is open, and every spare but the flops is dont_touch. The spare
flops are clocked by the ``clk`` tree. A register of the ``ring_clk`` domain added with one must have its clock
pin moved to a nearby ``ring_clk`` leaf, and the skew of that leaf checked again.

The clusters of the lane are listed below, with the spares that the parity blanking change of release 1.3
(section 11.3) uses and those left in each. Positions are those of the final layout of run ``release_1_2``, which
the change keeps, given as the centre of each cluster in the lane's own coordinates, with the origin at its
south-west corner in R0. Banks 0 to 3 stand from west to east. The counts are those that
``make check-spares-lane`` prints for the changed lane.

======= ======== ======== ====== ===== ===== ==================================================
Cluster x (um)   y (um)   Cells  Used  Left  Place
======= ======== ======== ====== ===== ===== ==================================================
0       18.20    15.79    23     0     23    logic band, west end
1       18.06    45.36    23     0     23    channel west of bank 0
2       18.06    75.19    23     0     23    channel west of bank 0
3       48.11    15.66    23     5     18    logic band
4       48.84    45.36    23     0     23    channel west of bank 1
5       47.92    75.19    23     0     23    channel west of bank 1
6       77.87    15.66    23     4     19    logic band
7       79.62    45.36    23     4     19    channel west of bank 2
8       77.89    75.87    23     0     23    channel west of bank 2
9       108.05   15.39    23     5     18    logic band
10      110.40   45.36    23     0     23    channel west of bank 3
11      110.40   75.19    23     0     23    channel west of bank 3
12      128.22   15.53    23     0     23    logic band, east end
13      128.12   32.13    23     0     23    east end, below bank 3
total                     322    18    304
======= ======== ======== ====== ===== ===== ==================================================

The change used 8 SDFHx1, 7 INVx2 and 3 AO21x1. Clusters 3, 6 and 7 have no flop or inverter left, and cluster 9
no flop or AO21x1, so the lane's other 20 spare flops stand in the ten untouched clusters. The cells used in each
cluster are listed in *Specification*, section 13.4.

Every lane copy in the top is the same changed lane and carries this map through its orientation. With the lane
origins (x0, y0) of section 2.1, a cluster at (x, y) of the map lies at (x0 + x, y0 + y) in a north lane (R0)
and at (x0 + x, y0 + 77.220 - y) in a south lane (MX).

The top's own clusters are listed below, from the same run, in the block's coordinates. The change uses none of
them, so all 540 are left.

======= ======== ======== ====== ==================================================
Cluster x (um)   y (um)   Cells  Place
======= ======== ======== ====== ==================================================
0       8.78     31.45    30     west port column, south
1       22.55    93.28    30     spine
2       8.78     155.66   30     west port column, north
3       64.88    93.28    30     spine
4       102.90   93.02    30     spine
5       142.26   94.77    30     spine
6       177.74   93.28    30     spine
7       222.99   94.91    30     spine
8       262.74   93.28    30     spine
9       302.94   93.42    30     spine
10      342.93   93.42    30     spine
11      384.56   98.14    30     spine
12      420.96   94.91    30     spine
13      461.32   91.94    30     spine
14      502.88   92.75    30     spine
15      553.12   31.18    30     east port column, south
16      540.08   92.47    30     spine
17      553.12   155.38   30     east port column, north
======= ======== ======== ====== ==================================================

The router gave every spare pin an access point (1,008 pins in the lane and 1,638 at the top, run
``release_1_2``), and no spare lies under a hard placement blockage or a macro. In the lane the channels west of
the SRAMs carry soft placement blockages, which only steer global placement. Clusters stand inside them, as
logic does (the buffers that repair and hold fixing add).

The rows of both levels also hold decap cells of every flavour, placed largest first in the free row space before
detailed routing, and plain filler where no decap fits. Every decap spans an even number of sites, so a gap of an
odd count ends in a filler. Their counts and estimated capacitance are given in *Amherstia-BUC Grid Note*, section
6.

11.2 Metal-Only Changes
~~~~~~~~~~~~~~~~~~~~~~~

A metal-only change keeps the base layers of the released database. Every cell keeps its master, place and
orientation, the fill, decap cells and taps stay, and every layer up to and including M1 is unchanged (the
cells' own layers and pins, and the M1 rails). The change rewires on V1, M2 and above only, up to M6 in the lane
and M7 at the top, and leaves the power straps alone. A spare is brought into the logic by cutting its inputs
from the tie net and routing the new nets to its pins. A spare flop keeps SI and SE tied, so a register that it
adds is on no scan chain unless the change also stitches it into one.

A change is checked in the order below.

1. The changed RTL is synthesized.
2. The netlist of the changed database is proved equal to that synthesis by the equivalence checker, with the new
   function of the spares included.
3. The sign-off command is run on the changed database with a ``[frozen]`` table, whose start is the released
   database of section 10.1 and whose kept items and layers cover the base layers. Its ``frozen`` check
   (``base_layers``) requires the same cells in the same places, fill included.
4. The same run checks timing in every mode and DRC, as for the release.

The unused spares change no function. The flow's equivalence run compares the lane's placed netlist, spares
included and before any decap, with the RTL, and finds it equivalent (run ``release_1_2``).

11.3 Parity Blanking Change
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 blanks every pulse that has a corner knot failing parity (*Specification*, section 2.3). The change
is made in metal on release 1.2's routed lane. The released sources in ``rtl/``, ``model/`` and ``tb/`` stay as
they are, so release 1.2's layouts still build from them. The change to the RTL, the model and the testbench is
the patch ``eco/parity_blank.diff``, which make applies to a copy in ``build/eco/src`` (target ``eco-sources``).

``scripts/eco_cone.py`` derived the changed cone from a synthesis of the changed RTL against the base netlist.
The cone holds 8 new registers (``fault_delay``) and 36 drive code registers changed through one load term, and
changes no output and no macro or clock gate pin. The patch table ``eco/parity_blank_spares.tsv`` maps it onto
the 18 spares of section 11.1 and moves two pins of other logic, listed below. In the base netlist one AND2
(``_16012_``) drives both ``drive_valid``'s D and the load logic of the 36 drive code registers, so moving its
input and giving ``drive_valid`` the old term from a spare moves two pins instead of 36.

================================== ================================= ==========================================
Pin                                Before                            After
================================== ================================= ==========================================
``_16012_/A``                      ``product_valid``                 ``product_valid`` and not
                                                                     ``fault_delay[7]``, from
                                                                     ``spare_9_and_or_0``
``u_gain.drive_valid$_DFF_P_/D``   ``_16012_/Y``, ``product_valid``  ``product_valid`` and not reset, from
                                   and not reset                     ``spare_9_and_or_1``
================================== ================================= ==========================================

The stage ``flow/buc_lane/eco.tcl`` reads the base lane's final database, joins the pins as the table says and
routes again only the nets that the change touched. The layers that it uses and holds are listed below.

======================== ==========================================================================
Object                   Layers
======================== ==========================================================================
nets routed anew         M2 to M4, with vias down to their M1 pins, for the new nets and the nets
                         that lost a pin
nets that gained a pin   their wire kept and extended on M2 to M5
M6                       unchanged, since the lane shares its tracks with the top's buses, and held
                         by the ``[frozen]`` table of the lane's sign-off
supply grid              unchanged
cells                    every cell, tap, decap and fill in its place, master and orientation
======================== ==========================================================================

The used spare flops keep SI and SE tied low, so they are functional flops off the scan chains. The scan check
counts them apart, 20 idle and 8 in use in the lane, and 214 idle and 64 in use in the top's run.

11.4 Rebuilding Release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make lane-gds`` first builds the base lane from the released sources in ``build/buc_lane``, through routing and
fill. It then applies the patch, synthesizes the changed RTL, writes the cone report and runs the metal-only
stage on the base lane's final database. The delivered lane's database, DEF, netlist, SPEF and GDS stand in
``build/buc_lane_eco``.

The top's flow runs on the base lane's views, and the top is signed off, merged and handed off with the changed
lane's views and GDS. ``make check-base-lane`` holds the rebuilt base lane to release 1.2's final DEF checksum
(``eco/release_1_2.sha256``). Up to release 1.5.2 (commit ``a14034b``) the top's flow also gave release 1.2's
DEF byte for byte, which ``make check-base-top`` checks. Release 1.6 changes the top's BIST controller
(*Amherstia-BUC Design Review Record*, case B1) and lays the top out afresh, so that check is no step of the
release. ``make check-base-faults`` gives each check a bad input, the changed lane's DEF and a copy of the top's
DEF with its first component moved one site to the east, and both must fail.

12 The 1100 MHz Grade
---------------------

The 1100 MHz grade is the same block with ``clk`` at 1100 MHz (0.909 ns), the new product of release 1.4. It has
release 1.3's function, parity blanking included, its ports and registers and its latency. It is built afresh from
release 1.3's changed sources as the levels ``buc_lane_1100`` and ``buc_1100``, by ``make GRADE=1100 lane-gds
top-gds`` in ``build/buc_lane_1100`` and ``build/buc_1100``. Release 1.3 is unchanged and is still built from the
same repository. The grade's timing figures at the ports are given in *Amherstia-BUC Interface*, section 7, and
its timing plan in *Specification*, section 11.

12.1 Drop-in
~~~~~~~~~~~~

The grade is a drop-in for release 1.3 in its outline, pins, bumps and latency. The items that it shares with
release 1.3 are listed below, with the check of the grade's sign-off run that holds each.

============== ================================================= ============================================
Item           Grade, as release 1.3                             Check
============== ================================================= ============================================
outline        559.548 x 185.760 um, lanes 129.546 x 77.220 um   sign-off ``frozen`` (outline) at both levels
               with a core of 2379 sites by 282 rows
pins           the same ports, pin shapes, edges and order at    sign-off ``frozen`` (ports, pins, pin order)
               both levels (section 2.2)                         at both levels
SRAMs          4 of 4 in each lane in release 1.3's places, R0   ``check-drop-in``
lanes          8 of 8 in the places and orientations of section  ``check-drop-in``
               2.1
die and bumps  the same die and bump array, 4,400 feed points on ``check-drop-in``
               ``VDD`` and ``VSS``
latency        20 cycles at the ports and 15 across a lane, on   the bench's ``latency_cycles`` on the final
               every lane                                        netlists of both levels
============== ================================================= ============================================

The ``frozen`` tables of the grade's sign-off start from release 1.3's final DEFs, which the same build lays out.
``make GRADE=1100 check-drop-in`` compares the grade's final DEFs with the same files, and ``check-drop-in-fault``
gives it a lane DEF with one SRAM moved one site to the east, on which it must fail.

The one difference at the pins is the budget of ``scan_in[3:0]`` and ``scan_out[3:0]``, which is 450 ps in place
of release 1.3's 500 ps. Every other port keeps its budget in picoseconds, against the shorter period. The grade's
clock tree is its own, so the chip balances ``clk`` against the insertion delays of the grade's Liberty views and
not those of release 1.3.

12.2 Hand-off Views
~~~~~~~~~~~~~~~~~~~

``make GRADE=1100 handoff`` builds the grade's views in ``build/handoff_1100/``, with the file names, content and
checks of section 10, and writes the reports of the checks to ``build/handoff_1100/checks/``. The views keep the
names ``buc`` and ``buc_lane`` for the block, the lane and their libraries, so a chip reads the views of one
product only. The SDC files carry the grade's constraints.

12.3 Power
~~~~~~~~~~

The grade keeps release 1.3's power grid and bump array. Its power and static drop at the peak workload, taken as
in section 3.2 at the grade's period, are listed below against the limits of the specification.

================================== ========================= ==================================
Figure                             Grade                     Limit
================================== ========================= ==================================
block power                        221.4 mW                  none
lane drop, ``VDD`` and ``VSS``     0.078%, 0.078%            0.5% at the workload's power
top drop, ``VDD`` and ``VSS``      0.474%, 0.423%            1.9% at the workload's power
sum of both levels at 1.25 times   0.72% (VSS, lane copy 7)  3%
================================== ========================= ==================================

The figures are those of the release run (``release_1_6``), and the sum is that of the *Amherstia-BUC Grid Note*,
section 7. Each lane copy draws 25.3 mW.

Release 1.3 draws 201.0 mW on the same workload at 1.0 GHz. The SRAMs have only a typical timing view, so every
SRAM figure in the power is an estimate, as in section 3.2.

12.4 Scan and Spare Cells
~~~~~~~~~~~~~~~~~~~~~~~~~

The grade's ``fault_delay`` registers are ordinary scan flops. Each lane's four chains hold 593 flops each, so all
2,372 of its flops are on a chain. Each of the top's chains 0 to 3 holds 5,458 flops, and chain 4 holds 941. The
spare flops stay off the chains, as in section 8.

The spare clusters of the grade follow the rules of release 1.2 (*Specification*, section 13): 14 clusters with
322 spares in each lane and 18 clusters with 540 spares at the top. The grade carries the parity blanking in its
synthesized logic, so it uses no spare, and every spare of both levels is free. The cluster positions come from
the grade's own placement, and ``make GRADE=1100 check-spares-lane`` and ``check-spares-top`` print them. A metal-only change to the grade follows section 11.2 on the grade's own
databases.

13 The Six-Lane Derivative
--------------------------

The six-lane derivative is a product of its own beside release 1.3, delivered as one hard block (``buc``) that
contains six copies of release 1.3's delivered lane (``buc_lane``). It has release 1.3's function, parity blanking
included, and its clocks, modes, port prefixes, port budgets and latency of 20 cycles. Its sign-off level is
``buc6``, and ``make DERIVATIVE=buc6 top-gds`` builds its top in ``build/buc6`` on the lane in
``build/buc_lane_eco``, which release 1.3's own build lays out. Its ports and registers are given in *Amherstia-BUC
Interface*, section 8, and its function, floorplan and size in *Amherstia-BUC Specification*, section 14.

The derivative is not a drop-in for release 1.3. Its port vectors carry six lanes, and its outline, the position of
its north pins and its bump count differ, as the sections below give.

13.1 Outline and Pins
~~~~~~~~~~~~~~~~~~~~~

The block is a rectangle of 424.548 x 185.760 um (78,864 um2), with its origin at the south-west corner. Release
1.3's block is 559.548 x 185.760 um. The outline is derived in *Amherstia-BUC Specification*, section 14.3. The
lanes stand in two rows of three about the spine, lane ``l`` in column ``l mod 3`` from the west. The lane origins
are listed below.

====== ========== ============ ========================================
Row    Lanes      Orientation  Origin (um)
====== ========== ============ ========================================
north  0, 1, 2    R0           x 12.528, 147.504, 282.528 at y 108.270
south  3, 4, 5    MX           same x at y 0.270
====== ========== ============ ========================================

Every signal pin lies on the west, east or north edge. Each side is listed below, with the pin positions that the
floorplan derives from the outline. The layers of section 2.3 hold for the derivative.

====== ====== ===== ======================================================================================
Side   Layer  Pins  Ports and order
====== ====== ===== ======================================================================================
west   M4     420   ``pulse_valid``, ``pulse_ready``, ``pulse_x``, ``pulse_y``, ``pulse_red``,
                    ``pulse_green``, ``pulse_blue``, one lane's slice after another from lane 0 at the
                    north end to lane 5 at the south end, spread over the whole edge at about 0.44 um
east   M4     228   ``drive_valid``, ``drive_ready``, ``drive_red``, ``drive_green``, ``drive_blue``, in
                    the same lane order, at about 0.81 um
north  M7     123   all remaining ports, from x 133.520 to 155.920 um at the mouth of the channel between
                    columns 0 and 1 (centre 144.789 um), with ``clk`` at x 144.528 um and the rest in name
                    order at a pitch of 0.128 um, clear of the M7 power straps
south  none   0
====== ====== ===== ======================================================================================

13.2 Clocks
~~~~~~~~~~~

The ``clk`` tree of the derivative is its own. It balances every top-level ``clk`` register, the port registers
included, to one target arrival, as in section 4, so the chip balances ``clk`` against the insertion delays of the
derivative's Liberty views and not against those of release 1.3. The arrivals that the layout flow reports on the
extracted top (run ``buc6_signoff``) are listed below, as offsets from the mean over all top-level ``clk``
registers.

====== ============ ================= ================= ===================
Corner Mean arrival Every register    Port registers    Lane targets
====== ============ ================= ================= ===================
SS     344.4 ps     -9.7 to +4.6 ps   -9.7 to +4.2 ps   +5.3 to +16.6 ps
TT     255.7 ps     -6.0 to +3.6 ps   -6.0 to +3.4 ps   +4.7 to +8.8 ps
FF     205.0 ps     -4.1 to +3.5 ps   -4.1 to +3.2 ps   +4.7 to +5.5 ps
====== ============ ================= ================= ===================

13.3 Power
~~~~~~~~~~

The bumps keep release 1.3's pitch of 50 um and origin, centred at (25 + 50 i, 25 + 50 j) um for i from 0 to 7 and
j from 0 to 3, with ``VDD`` where i + j is even. The block therefore has 16 bumps of each rail, 32 in all, where
release 1.3 has 44. A bump is placed only where its whole pad of 20 um square lies on the die, so the last column
stands at 375 um and leaves a strip of 49.548 um to the east edge. Die widths from 425 to 435 um are avoided,
because there the centre of a ninth column at 425 um lies on the die while its pad reaches past the edge. The drop
analysis feeds each bump at five points 4 um apart on each of the 20 M9 straps of its rail under the pad, 1,600
points per rail and 3,200 in all, against release 1.3's 4,400.

The power of the peak workload is listed below, with six lanes taking one pulse per cycle in the functional mode at
the TT corner over the workload's sustained window, from the derivative's sign-off on the locked bench in the
release run (``release_1_6``, *Amherstia-BUC Verification*, section 12.1).

======================== ========== ======================================================================
Part                     Power      Source
======================== ========== ======================================================================
block                    149.0 mW   top sign-off on the locked bench's workload
six lanes                137.9 mW   each at the 22.98 mW of release 1.3's lane sign-off
top's own cells          11.1 mW    top sign-off
======================== ========== ======================================================================

Release 1.3 draws 201.0 mW on its own workload. The 24 SRAMs draw 2.91 mW each, and rest on the macro's
typical-only view, so every SRAM figure is an estimate. The static drop at the workload's power is listed below
against the specification's limits. The top's figures are those of sign-off, and the sum is the worst lane copy of
*Amherstia-BUC Grid Note*, section 8.

================================== ========================== ========================== ============================
Figure                             Derivative                 Release 1.3                Limit
================================== ========================== ========================== ============================
lane drop, ``VDD`` and ``VSS``     0.073%, 0.079%             0.073%, 0.079%             0.5% at the workload's power
top drop, ``VDD`` and ``VSS``      0.517%, 0.350%             0.572%, 0.441%             1.9% at the workload's power
sum of both levels at 1.25 times   0.79% (``VDD``, copy 5)    0.66% (``VSS``, copy 7)    3%
================================== ========================== ========================== ============================

The worst ``VDD`` point of the top lies at the M6 pins of lane 5 in the east column, and the worst ``VSS`` point at
a clock buffer at (415.31, 63.99) um in the east strip.

13.4 Hand-off Views
~~~~~~~~~~~~~~~~~~~

``make DERIVATIVE=buc6 handoff`` builds the derivative's views in ``build/handoff_buc6/``, with the content and
checks of section 10, and writes the reports of the checks to ``build/handoff_buc6/checks/``. The top module is
``buc``, so the files are named ``buc.*`` as in release 1.3, and the top's database holds six ``buc_lane`` blocks,
lanes 0 to 2 in R0 and 3 to 5 in MX. The lane's files (``buc_lane.*``) are release 1.3's lane views. The
derivative's GDS top cell is named ``buc``, like release 1.3's, and so are its LEF macro and netlist module, so a
chip cannot hold both products under that name.

13.5 Lane, Scan and Spare Cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lane is reused as released. Its final DEF is release 1.3's (checksum ``56982e91…``, kept in
``derivatives/release_1_3_lane.sha256``), and the LEF and Liberty views on which the derivative's top is laid out
and signed off equal those of release 1.3's top byte for byte. ``make DERIVATIVE=buc6 check-lane-reuse`` checks
both, and ``check-lane-reuse-fault`` gives it a lane DEF with one component moved a site and a slow view with one
figure changed, on each of which it must fail. The lane's spare map of section 11.1, parity blanking change
included, holds in every copy, placed with the origins of section 13.1.

Chains 0 to 3 pass the lane chain of the same number in lanes 0, 1, 2, 5, 4 and 3 (591 flops each) and then 528 or
529 top-level ``clk`` flops, 4,074 or 4,075 flops in all. Chain 4 holds the 749 ``ring_clk`` flops. The scan check
counts 48 spare flops in use as ``fault_delay`` registers and 165 idle, all off the chains, as section 8 gives for
release 1.3. The top holds 450 spares in 15 clusters on the rules of release 1.2 (*Amherstia-BUC Specification*,
section 13), all of them free, and ``make DERIVATIVE=buc6 check-spares-top`` prints their positions. A metal-only
change to the derivative's top follows section 11.2 on the derivative's own database.

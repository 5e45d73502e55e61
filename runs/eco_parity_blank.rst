=======================================
Parity Blanking, Made in Metal (ECO)
=======================================

1 Change
--------

Until release 1.2 a pulse whose corner knots failed the parity check set the lane's sticky flag and was processed
with the fields as read. A corrupted field can double a drive code, and a pulse brighter than its calibration is
the failure that an eye-safety case cannot accept. From release 1.3 such a pulse leaves at its fixed latency with
``drive_valid`` high and zero drive codes (*Amherstia-BUC Specification*, section 2.3). The change comes after
sign-off, so it is made as a block would take it then: in metal, on release 1.2's spare cells and routed lane.

The RTL, model and bench change is the patch ``eco/parity_blank.diff``, which make applies to a copy of the
released sources (``build/eco/src``). ``rtl/`` stays as release 1.2 froze it, so the base layouts still build.
The lane's corner steer gives ``corner_fault``, eight plain flops (``fault_delay``) carry it to the product
stage, and the drive register loads zero while ``product_blank`` is set. The flops have no reset and no enable,
so that spare flops can build them.

2 Changed Cone
--------------

``scripts/eco_cone.py`` compares the base netlist with the resynthesized changed RTL by random simulation of
every register's cone, cut at the nearest base nets of the same function. Its report
(``build/buc_lane_eco/reports/eco_cone.txt``) gives the logic that the change adds on the base netlist.

======================================== ==================================================================
Item                                     Result
======================================== ==================================================================
registers added                          8, ``fault_delay[0]`` to ``fault_delay[7]``
registers changed                        36, ``u_gain.drive_red/green/blue``, through one load term
outputs, macro and clock gate pins       none changed
``fault_delay[0]`` next state            base net ``_15554_`` (OR of the 16 parity groups, ``_26365_/Y``)
                                         and ``corner_valid`` (``_15979_/Y``)
``fault_delay[k]`` next state            ``fault_delay[k-1]``
load term                                base net ``_02992_`` (``product_valid`` and not reset,
                                         ``_16012_/Y``) and not ``fault_delay[7]``
undecided                                7 points that random simulation found equal but the exhaustive
                                         run could not cut, in logic the change does not touch
======================================== ==================================================================

In the base lane ``_02992_`` also feeds ``drive_valid``'s D. The first patch moved only ``_16012_/A`` and so
blanked ``drive_valid`` as well. Sign-off's ``rtl`` check failed on it (``1 of 2372 registers' next states
differ from the RTL: u_gain.drive_valid``), and ``drive_valid`` now takes ``product_valid`` and not reset from a
spare AO21. The change moves two pins, where joining a new load term to the 36 drive code pins would move 36.

3 Patch
-------

The patch table ``eco/parity_blank_spares.tsv`` maps the cone onto 18 spares of four clusters and two pins of
other logic. The spares used are listed below.

=========== ======= ================= ======================================== ===================================
Cluster     Spares  Cells             Function                                 Nets joined
=========== ======= ================= ======================================== ===================================
3           5       AO21x1, 2 SDFHx1, ``corner_fault``, ``fault_delay[0..1]``  ``_15554_``, ``_02959_``,
                    2 INVx2           and the input of ``fault_delay[2]``      ``eco_fault_*_0..2``
6           4       2 SDFHx1, 2 INVx2 ``fault_delay[2..3]``                    ``eco_fault_*_2..4``
7           4       2 SDFHx1, 2 INVx2 ``fault_delay[4..5]``                    ``eco_fault_*_4..6``
9           5       2 SDFHx1, INVx2,  ``fault_delay[6..7]``, drive load term,  ``eco_fault_*_6..7``,
                    2 AO21x1          ``drive_valid``'s next state             ``_02950_``, ``_02949_``,
                                                                               ``eco_drive_load``,
                                                                               ``eco_drive_valid_next``
other       2 pins  ``_16012_/A``,    load term and ``drive_valid``            ``eco_drive_load``,
                    ``drive_valid/D``                                          ``eco_drive_valid_next``
=========== ======= ================= ======================================== ===================================

The SDFHx1 has only an inverted output, so an inverter before each later flop keeps the register's polarity, as
in the resynthesized netlist. The used flops keep SI and SE on their tie cell, so they stay off the scan chains
(section 6). No cell is added, removed, moved or resized, and the decap and fill stay.

The picture ``runs/buc_lane_final.png`` (``make lane-gds``, ``flow/buc_lane/eco_picture.tcl``) shows the changed
lane with the 14 spare clusters marked in violet and the patched cells in olive, SRAMs at the top and the port
edge at the bottom.

4 Routing
---------

The stage ``flow/buc_lane/eco.tcl`` joins the pins, routes again only the nets that the patch touched, and
writes the lane's database, DEF, netlist and SPEF. Nets routed anew keep to M2 to M4, with vias down to the M1
pins. A net that only gained a pin keeps its wire, and the router joins the new pin to it on M2 to M5. M6, whose
tracks the lane shares with the top's buses, is left as it was. The nets are listed below.

=========================== ===== ==================================================================
Nets                        Count Routing
=========================== ===== ==================================================================
new (``eco_*``)             18    routed on M2 to M4
lost a pin                  6     routed anew on M2 to M4: ``_02950_``, ``_02992_``,
                                  ``spare_3/6/7/9_tie_low``
gained a pin                3     wire kept, new branch on M2 to M5: ``_15554_``, ``_02959_``,
                                  ``_02949_``
moved by the router         4     ``_00182_``, ``_00545_``, ``_07459_``, ``_09270_``, segments on M2
                                  to M4 moved to make way, connections unchanged
total                       31    ``nets_rerouted`` of sign-off's ``frozen`` check
=========================== ===== ==================================================================

Compared with the base DEF, shapes changed on M1 (via landings on pins only) for 28 nets, M2 and M3 for 31, M4
for 19 and M5 for 3. Nothing changed on M6, in the supply nets, or in the components. The four nets that the
router moved are wire only and keep their pins.

Two layer limits were tried first. Limiting the whole route to M2 to M4 gave 13,274 violations, since every
present wire above M4 became one, and was stopped. Leaving every net free touched M6 on six nets. Ranges on the
touched nets alone, and none on a net that already has M6 wire, left M6 unchanged.

The stage takes about 14 s (1.8 s from the first edit to the end of routing) at 8 threads, and repeats exactly:
two runs gave the DEF ``56982e91…``.

5 Timing
--------

The worst paths through the pins that the patch joined, from the stage's extracted timing
(``reports/eco_patched_paths.rpt``), are listed below.

====== ====== ========= ===========================================================================
Corner Check  Slack     Path
====== ====== ========= ===========================================================================
SS     setup  +163.9 ps ``corner_knot[19]`` through the parity tree and ``spare_3_and_or_0/A1`` to
                        ``fault_delay[0]``
SS     hold   +52.4 ps  ``spare_7_flop_0/QN`` through ``spare_7_inverter_0`` to ``spare_7_flop_1``
FF     setup  +576.7 ps as SS setup
FF     hold   +21.0 ps  as SS hold
====== ====== ========= ===========================================================================

The margins of each level's whole sign-off run in this build are compared with release 1.2's below. Setup is at
SS and hold at the worst corner, worst over the modes. No margin fell.

============================== ============ ============ =====================================================
Margin                         Release 1.2  This build   Note
============================== ============ ============ =====================================================
lane setup                     +26.1 ps     +26.5 ps     the path is in the interpolation, away from the change
lane hold                      +9.6 ps      +9.6 ps      FF, a scan path, as before
top setup                      +52.5 ps     +52.5 ps     the top's layout is release 1.2's
top hold                       +3.6 ps      +3.6 ps
flat timing setup              +20.9 ps     +21.3 ps     SS, functional and BIST modes
flat timing hold               +5.0 ps      +5.0 ps      FF, every mode
lane power                     13.974 mW    13.974 mW    the workload has no parity fault
block power                    120.18 mW    120.18 mW
lane static drop, VDD          0.071%       0.071%
top static drop, VDD           0.497%       0.497%
============================== ============ ============ =====================================================

Both runs gave SIGNOFF PASS without ``--release``: ``buc_lane`` 30 checks passed (``frozen`` added to the 29 of
release 1.2), ``buc`` 30. Mutants gave the same survivors, 110 in the lane and 95, 104 and 107 at the top.

6 Scan
------

The eight used spare flops stay off the chains. Joining them by metal would move scan connections of the released
chains and change the chain lengths that the top's chains and the test patterns rely on. The scan check counts them apart (``spare flops: 20 idle, 8 in use``)
and still traces all four chains of 591 flops. Scan then cannot load or observe ``fault_delay``, so a stuck-at
fault in the 8 flops and the 10 gates around them is observable only through functional patterns at the drive
codes (*Amherstia-BUC Verification*, section 10).

7 Checks
--------

The checks of the change, each run in the sign-off build of this record, are listed below.

=============================== ====================================================================
Check                           Result
=============================== ====================================================================
sign-off ``frozen``, lane       7 of 7: base layers, placement, ports, pins, outline and clock tree
                                unchanged, no change on M6; cells added, removed, resized and moved
                                0, nets rerouted 31
sign-off ``equiv``, ``rtl``     pass against the resynthesized changed RTL and the changed RTL
sign-off bench and ``gatesim``  ``parity_blank,parity_random`` and every other run pass on the RTL
                                and on the lane's final netlist
``check-blank-fault``           ``parity_blank`` on the released RTL fails: ``lane 0: drive 61f 819 877
                                ... holds a knot that fails parity and is not blanked``
``check-base-lane``,            both final DEFs equal release 1.2's; ``check-base-faults`` fails the
``check-base-top``              lane check on the changed lane's DEF and the top check on a DEF with
                                one component moved by one site
``check-spares-lane``           pass with the patch table: 39 of 39 named pins on their nets, 18 used,
                                304 left; fails without cluster 3 (33.4 um) and with a used input
                                tied back
``check-scan-lane``, ``-top``   every chain traced, 8 spare flops in use off the chains in each lane
``check-reset-rtl``, ``-gates`` control outputs known after reset with the new registers
=============================== ====================================================================

The first patch, which moved only ``_16012_/A``, failed ``rtl`` on ``u_gain.drive_valid`` (section 2), and the
layout was patched again before this record.

8 Not Checked
-------------

The eight fault flag flops are not on a scan chain, so scan patterns do not reach them (section 6). The bench
injects single flipped bits only, and an even number of flips in one parity group passes the check in the RTL and
the model alike. The patched cells' timing is the stage's and sign-off's static timing. The project's scan shift
simulation holds ``scan_en`` high, as before.

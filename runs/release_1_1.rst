===========
Release 1.1
===========

1 Run
-----

The release run is ``make release`` on commit ``4036b0b``, in a fresh clone of the repository with an empty build
folder, on 2026-12-26 with eight layout threads. It synthesized both levels, laid out the lane and then the top on
the lane's views to GDS, ran the whole sign-off of each level at the sign-off command's release bars
(``signoff run --release``), built and checked every hand-off view, ran every hand-off check once on a bad input,
and ran the project's own checks. It took 81 minutes. Every step passed, as its summary lists.

.. code-block:: text

   PASS  signoff-lane-whole
   PASS  signoff-top-whole
   PASS  handoff
   PASS  check-handoff-faults
   PASS  bench
   PASS  checks-lane
   PASS  check-bist-fault
   PASS  check-scan-top
   PASS  check-cell-mix-top
   PASS  flat-timing
   PASS  check-floorplan
   PASS  check-floorplan-top
   sign-off at the release bars (--release)
   commit 4036b0b

Release 1.1 changes no RTL and no layout. The DEF files of both levels are byte for byte those of release 1.0,
and the GDS files hold the same shapes (KLayout's ``strmcmp`` finds no difference) and differ only in their time
stamps.

================ ==================================================================== =================
File             SHA-256, release 1.0 and release 1.1                                 Equal
================ ==================================================================== =================
lane DEF         ``99e719cfdc2feb789e9f57c403c62a95fa48df538ee8c1ab8951bac0f2bb3d9b`` yes
top DEF          ``92f9125aa78637d0be9ad824f6555b60926dca4f27d0b614b72ebdbc6b48d526`` yes
================ ==================================================================== =================

2 Sign-off at the Release Bars
------------------------------

Both levels gave SIGNOFF PASS in whole runs with ``--release``, every check on the same build, DRC included. At
the release bars nothing may stand in ``signoff/pending``, which is empty, and the mutants are judged by the
design's own bench alone, which is the only bench that either configuration names. The verdict lines are below.

.. code-block:: text

   signoff 1.6d: buc_lane (block, asap7)
   PASS  mutants      2 of 2 items passed, 786 s
   PASS  ir           2 of 2 items passed, 927 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... power_mw=13.881 period_ns=1 setup_slack_ns=0.032582 hold_slack_ns=0.009241 timed_endpoints=17655 ...
   SIGNOFF PASS buc_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

   signoff 1.6d: buc (block, asap7)
   PASS  lvs          7 of 7 items passed, 1424 s
   PASS  ir           2 of 2 items passed, 2736 s
   PASS  drc          3 of 3 items passed, 2741 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... power_mw=119.19 period_ns=1 setup_slack_ns=0.049038 hold_slack_ns=0.003531 timed_endpoints=31933 ...
   SIGNOFF PASS buc: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The ``lock`` check had nothing to judge in the clean clone, since no copy of the locked limits stood beside it.
The same check passed in the working tree, where it compares the limit files with their locked copies:

.. code-block:: text

   signoff 1.6d: buc_lane (block, asap7)
   PASS  lock         2 of 2 items passed, 0 s
   signoff 1.6d: buc (block, asap7)
   PASS  lock         2 of 2 items passed, 0 s

Before the release run, both levels' sign-off was run with ``--release`` on release 1.0's build. It printed the
same checks, items and figures as release 1.0's ordinary runs, so the release bars found nothing that the
ordinary run had passed.

Since release 1.0, ``scan_en`` is timed in scan shift at both levels (*Amherstia-BUC Interface*, section 1). That
added 2,384 timed endpoints at the lane and 3,797 at the top, and took the case analysis on ``scan_en`` out of the
shift mode's exceptions. ``runs/signoff.csv`` was recorded again from sign-off's timing groups on release 1.0's
layouts, and the ``record`` check of this run holds every figure to it. Setup and hold slack are unchanged.

The figures of the two levels are listed below.

=========================== ===================== =====================
Figure                      ``buc_lane``          ``buc``
=========================== ===================== =====================
Setup slack, SS             +32.6 ps              +49.0 ps
Hold slack, any corner      +9.2 ps               +3.5 ps
Setup slack in shift, SS    +3,788.7 ps           +729 ps
Clock skew, clock slew      15.4 ps, 33.9 ps      25.6 ps, 32.6 ps
Port skew                   8.2 ps                17.6 ps
Timed endpoints             17,655                31,933
Power, workload at TT       13.88 mW              119.19 mW
Static drop, VDD            0.576 mV (0.082%)     1.85 mV (0.264%)
Static drop, VSS            0.541 mV (0.077%)     2.15 mV (0.307%)
Drop limit, per rail        0.5%                  1.9%
Die area                    10,004 um2            103,942 um2
Utilization                 53.1%                 80.6%
DRC beyond stock blocks     0                     0
Mutants caught, all         30 of 30              30 of 30
Mutants caught, control     19 of 20              17 of 20
Coverage, lines             100%                  99.7%
=========================== ===================== =====================

3 Hand-off
----------

``make handoff`` built every view of both levels and checked each one. The check reports' verdict lines are below.

.. code-block:: text

   database_buc.txt
   PASS  def checksum       build/handoff/buc.def 92f9125aa78637d0, sign-off's build/buc/final.def 92f9125aa78637d0
   PASS  database checksum  build/handoff/buc.odb 866938666f7d39d4, final database build/buc/final.odb 866938666f7d39d4
   PASS  database as DEF    the read-back database writes the signed-off DEF exactly
   PASS  instances          568566 in the database, 568566 components in the signed-off DEF
   PASS  block buc_lane     8 copies, master 129.546 x 77.220 um with 234 pins and 12949 obstructions, ...
   database_buc_lane.txt
   PASS  database as DEF    the read-back database writes the signed-off DEF exactly
   PASS  block fakeram_256x64 4 copies, master 16.720 x 42.000 um with 141 pins and 4 obstructions, ...
   sdc_summary.txt
   PASS  case buc func ss  worst slack difference 0.000 ps, 0 unconstrained endpoints
   ... (each of buc and buc_lane in func, shift and bist at ss and ff, 12 cases alike)
   liberty_shift_ss.txt
   PASS  setup slack   1302 figures,    0 off, worst    -0.9 ps at grid_tdata[19] setup rise
   PASS  hold slack    1302 figures,    0 off, worst    -0.1 ps at scan_in[2] hold fall
   PASS  late arrival   660 figures,    0 off, worst    +1.1 ps at drive_red[57] late fall
   PASS  early arrival  660 figures,    0 off, worst    -0.7 ps at pulse_ready[0] early rise
   liberty_shift_ff.txt
   PASS  setup slack   1302 figures,    0 off, worst    -0.6 ps at grid_tdata[7] setup fall
   PASS  hold slack    1302 figures,    0 off, worst    -0.1 ps at scan_in[2] hold rise
   liberty_ss.txt (functional; TT and FF alike)
   PASS  setup slack   1304 figures,    0 off, worst    -0.9 ps at grid_tdata[19] setup rise
   abstract_buc.txt, abstract_buc_lane.txt, netlist_buc.txt, netlist_buc_lane.txt: every line PASS

The fault runs of ``make check-handoff-faults`` made each hand-off check fail on its bad input:

.. code-block:: text

   FAIL  input setup        657 figures,   657 timed,  552 off, worst +0.000 ps; first pulse_blue[0] hand-off
         inf ps, project 218.405 ps, timed in one run only                   (top func SDC, one input delay out)
   FAIL  unconstrained    37 endpoints in the hand-off run, the timer lists 37 there and 0 in the project's run
                                                                              (lane func SDC, drive delays out)
   FAIL  setup slack   1302 figures, 1302 off, worst   -10.9 ps at grid_tdata[19] setup rise
                                                                              (shift view 10 ps late)
   FAIL  database checksum  build/checks/handoff_faults/buc_lane.odb 2b3e3d5845721736, final database
         build/buc_lane/final.odb 518d039b0a44d408                            (lane database before fill)
   FAIL  database as DEF    the read-back database's DEF differs from build/buc_lane/final.def from line 831
   FAIL  pin cfg_address[0]: no pin shape at M5 (46.896,0;46.92,0.084)        (lane LEF pin moved)
   FAIL  netlist   build/checks/handoff_faults/buc.v (sha256 d09bdab58d3f96c9) differs from build/buc/final.v
   FAIL  setup slack   1304 figures, 1304 off, worst   -10.9 ps at grid_tdata[19] setup rise
                                                                              (functional view 10 ps late)

4 Project Checks
----------------

The project's own checks ran on the final netlists and databases of the same build. Their main lines are below.

.. code-block:: text

   PASS  scan_out[4]: 4758 bits after 941 shifts, inverted              (top, ring_clk chain)
   PASS  scan_out[0]: 257 bits after 5442 shifts, not inverted          (top, chains 0 to 3 alike)
   PASS  scan_out[0]: 257 bits after 591 shifts, inverted               (lane, chains 0 to 3 alike)
   PASS  drive_valid known from 60.0 ns to the end                      (four-state reset, top netlist)
   PASS  mbist_done rose 2643 cycles after mbist_en (limit 2700)        (BIST, whole block netlist)
   PASS  MBIST register 00000000
   FAIL  3465.4 ns: MBIST register 08000000, failed: lane 6 bank 3      (fault run, as required)
   PASS  slvt_share     14.4% SLVT (at most 28.0): LVT 3890, RVT 8931, SLVT 2161, other 0   (lane)
   PASS  slvt_share     11.3% SLVT (at most 28.0): LVT 2459, RVT 21661, SLVT 3058, other 0  (top)
   PASS  utilization    51.9% of 9781 um2 core (5079 um2 used, ...), target 52 +- 2.0     (lane, placed)
   PASS func  ss  setup     25.1 ps  hold     20.5 ps  unannotated 0
   PASS func  ff  setup    227.9 ps  hold      3.6 ps  unannotated 0
   PASS shift ss  setup    721.8 ps  hold     20.5 ps  unannotated 0
   PASS shift ff  setup    865.2 ps  hold      3.6 ps  unannotated 0
   PASS  lane_channels          channels 5.430 5.478 um (at most 10)

5 Not Covered
-------------

* The kit has no LVS deck. Sign-off traced the GDS's metal and vias to the cells' pins and extracted no device,
  and at the top it traced the lanes to their pins and did not check inside them, which the lane's own run does.
* DRC reads 36 of the lane's 104 windows and 213 of the top's 1,064, as sign-off draws them.
* The ``lock`` check was not applicable in the clean clone, and was run in the working tree instead (section 2).
* SRAM timing and power rest on the macro's typical-only view and are estimates.
* Sign-off's bench takes no ``bind``, so the knot store's credit checker ran in the project's bench
  (``make bench``) and not in gate simulation or mutant runs.
* Three mutants survive at the top (95, 104, 107) and one in the lane (110), for the reasons in
  *Amherstia-BUC Verification*, section 7.
* Repair leaves about 20 buffers on ``test_mode``, which drives nothing (design review case P11).
* The hand-off SDC files are written for SS and FF, not TT. Their reference pins are those that the project's
  constraints take in OpenSTA on the hand-off SPEF, and the distance to the pins of sign-off's own sessions was
  measured only in a trial with one pin for both corners (*Amherstia-BUC Integration Notes*, section 10.2).
* The hand-off SDC check and the shift views' check read the kit's sequential Liberty with the clock gates' ``when``
  condition removed, as sign-off does, and not the kit's files as shipped.
* ``scan_en`` must change in the low half of the shift clocks. The project's scan shift simulation holds it high
  for the whole shift and does not test that timing at the pins.
* At the top, sign-off reads the lanes' functional views, which hold ``scan_en`` at 0, so in shift it times
  ``scan_en`` only to the lane pins. The lane's own sign-off, flat timing and the shift views' check cover the
  paths inside the lanes.

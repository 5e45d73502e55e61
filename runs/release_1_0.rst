===========
Release 1.0
===========

1 Run
-----

The release run is ``make signoff`` on commit ``335b92e``, in a fresh clone of the repository with an empty build
folder, on 2026-12-26 with eight layout threads. It synthesized both levels, laid out the lane and then the top
on the lane's views to GDS, ran the whole sign-off of each level with every check, built and checked the hand-off
views, and ran the project's own checks. It took 63 minutes. Every step passed, as its summary lists.

.. code-block:: text

   PASS  signoff-lane-whole
   PASS  signoff-top-whole
   PASS  handoff
   PASS  bench
   PASS  checks-lane
   PASS  check-bist-fault
   PASS  check-scan-top
   PASS  check-cell-mix-top
   PASS  flat-timing
   PASS  check-floorplan
   PASS  check-floorplan-top
   commit 335b92e

A first release run, on commit ``6013de1``, had passed every step too. The bench's defect run then gained a
second defective bank, which catches mutant 30, and a BIST stop in the drain (design review cases P4 and P8), so
the release was run again. The two runs gave equal layouts and equal figures, but for the top's mutant count.

The layouts of this run are byte for byte those of the runs recorded in ``runs/grid_vias.rst`` and
``runs/top_signoff.rst`` (equal DEF checksums at both levels), since the flow repeats exactly at a fixed thread
count.

2 Sign-off
----------

Both levels gave SIGNOFF PASS in whole runs, every check on the same build, DRC included. The verdict lines are
below.

.. code-block:: text

   signoff 1.6d: buc_lane (block, asap7)
   PASS  drc          3 of 3 items passed, 587 s
           note: the deck ran on 36 of the die's 104 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 665 s
   PASS  ir           2 of 2 items passed, 742 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... power_mw=13.881 period_ns=1 setup_slack_ns=0.032582 hold_slack_ns=0.009241 ...
   SIGNOFF PASS buc_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff 1.6d: buc (block, asap7)
   PASS  mutants      2 of 2 items passed, 653 s
   PASS  drc          3 of 3 items passed, 2228 s
           note: the deck ran on 213 of the die's 1064 windows; --seed draws others
   PASS  ir           2 of 2 items passed, 2404 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... power_mw=119.19 ... setup_slack_ns=0.049038 hold_slack_ns=0.003531 ...
   SIGNOFF PASS buc: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The figures of the two levels are listed below.

=========================== ===================== =====================
Figure                      ``buc_lane``          ``buc``
=========================== ===================== =====================
Setup slack, SS             +32.6 ps              +49.0 ps
Hold slack, any corner      +9.2 ps               +3.5 ps
Clock skew, clock slew      15.4 ps, 33.9 ps      25.6 ps, 32.6 ps
Port skew                   8.2 ps                17.6 ps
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

3 Project Checks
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
   PASS  utilization    51.9% of 9781 um2 core (cells, taps and macros; 52 +- 2)          (lane, placed)
   PASS func  ss  setup     25.1 ps  hold     20.5 ps  unannotated 0
   PASS func  ff  setup    227.9 ps  hold      3.6 ps  unannotated 0
   PASS  lane_channels          channels 5.430 5.478 um (at most 10)

Memory BIST on the final netlist of the whole block, the top with its eight lanes, ended 2,643 cycles after
``mbist_en`` with no fail. With a stuck bit in lane 6, bank 3, it reported ``mbist_fail`` from cycle 509 and the
MBIST register held that bank's bit alone. Flat timing across the hierarchy gave +25.1 ps of setup at SS, on a
path inside the lanes, and +3.6 ps of hold at FF, on the input port path ``grid_tdata[54]`` into its register.
The hand-off checks passed at both levels and at each corner. The block's Liberty came within 1.1 ps of flat
timing on every port figure, against the check's tolerance of 5 ps.

4 Not Covered
-------------

* DRC reads 36 of the lane's 104 windows and 213 of the top's 1,064, as sign-off draws them. The grid's geometry,
  which caused the earlier markers, was read whole (``runs/grid_vias.rst``).
* SRAM timing and power rest on the macro's typical-only view and are estimates.
* Sign-off's bench takes no ``bind``, so the knot store's credit checker ran in the project's bench
  (``make bench``) and not in gate simulation or mutant runs.
* Three mutants survive at the top (95, 104, 107) and one in the lane (110), for the reasons in
  *Amherstia-BUC Verification*, section 7.
* Repair leaves about 20 buffers on ``test_mode``, which drives nothing (design review case P11).

=====================================
Six-Lane Derivative, Sign-off Build
=====================================

1 Build
-------

The derivative's top was built in the project's build folder beside release 1.3 by ``make DERIVATIVE=buc6
top-gds`` on commit ``f8f5be7``, on the views of release 1.3's delivered lane, whose DEF in the same folder has
release 1.3's checksum (``56982e91…``). The views that the top was laid out and signed off on equal release 1.3's
byte for byte (``make DERIVATIVE=buc6 check-lane-reuse``). The top then went through the whole sign-off once,
with ``--record``, and the project's own checks. The layout met timing on its first pass (``buc6_trial``).

The whole run failed on seven checks, all for one cause: the locked bench does not build at six lanes.

.. code-block:: text

   SIGNOFF FAIL buc6 (not signed off): 22 passed; failed: bench, coverage, mutants, gatesim, power, ir, goals;
                not applicable: frozen, antenna, rebuilt, faults, record
   bench: the bench does not build: %Error: build/buc6_src/tb/buc_tb.sv:3317:41: Assignment pattern with
          too many elements

The bench's ``test_parity_blank``, which release 1.3's parity blanking change added and which is locked with the
bench, gives its four per-lane tables eight initializers. A repaired copy then showed two more faults at six lanes.
Verilator 5.046 stores a ``push_back`` on an element of an array of queues, indexed by a variable, into one shared
temporary when the array's size is not a power of two, so every lane's queue collected every pulse ("drive code
13633 cycles after its pulse"). In four-state simulation ``push_history`` leaves bits 6 and 7 of its locals
unknown, and every STATUS comparison fails. The seven checks are listed in ``tb/pending`` with this cause, so the
derivative's sign-off is open and the derivative is not signed off. The other 22 checks passed: placement, size,
structure, equivalence, grid, parasitics, electrical, slack, crossings, corners, macros, RTL, design, clocks,
constrained, exceptions, SDC, routing, LVS, DRC, levels and lock.

2 Stand-in Bench
----------------

``derivatives/bench_six_lanes.diff`` changes the three places in a copy of the bench: the tables and the three
arrays of queues are sized eight, and the locals start at zero. Sign-off's bench checks were run on that copy with
``make DERIVATIVE=buc6 signoff-standin`` (``-D source=buc6_standin``). Every item passed except the pending rows
themselves, which sign-off reports as rows under which nothing fails.

.. code-block:: text

   PASS  placement  PASS  design   bench 16 of 17   coverage 3 of 4   gatesim 24 of 25   power 4 of 5
   mutants 2 of 3   ir 2 of 3   goals 3 of 5  (each missing item: "nothing fails under the pending row")
   figures: bench_pulses_per_lane_cycle=1 bench_latency_cycles=20 die_area_um2=78864 power_mw=90.044
   drop/VDD: 0.35157 % (at most 1.9), 2.46 mV at clkbuf_leaf_39_clk (417.69, 42.12)
   drop/VSS: 0.26857 % (at most 1.9), 1.88 mV at clkbuf_leaf_15_clk (5.94, 119.61)

On the stand-in every run passes on the RTL, and from three random starts and from all ones on the synthesized
and final netlists. The latency is 20 cycles on every run (minimum and maximum), with one pulse a lane each cycle.
Coverage is 99.7% of lines and 99.4% of branches. Mutants: 30 of 30 caught over all modules, and 16 of 20 in
control logic by the bench alone (17 of 20 with the directed test). The survivors 95, 103 and 109 are the kinds
of release 1.3's 95, 104 and 107. Survivor 107, the BIST command's write bit in lane 4's knot store, is caught by
the directed test, whose defects include lane 4. ``make DERIVATIVE=buc6 bench-standin`` ran the same bench in
both simulators, all 14 runs passing, with ``FIGURE latency_cycles 20`` and ``FIGURE pulses_per_lane_cycle
1.0000`` in each.

3 Margins against Release 1.3
-----------------------------

The figures of the derivative's build are listed below against release 1.3's release run (``release_1_3``). The
derivative's power and drop come from the stand-in's workload.

============================== ================== ==================
Figure                         Release 1.3        buc6
============================== ================== ==================
top setup, worst               +52.5 ps           +47.2 ps
top hold, worst                +3.6 ps            +9.9 ps
flat setup, SS                 +21.3 ps           +21.3 ps
flat hold, FF                  +5.0 ps            +9.0 ps
power on the workload          120.2 mW           90.0 mW
top static drop VDD, VSS       0.497%, 0.288%     0.352%, 0.269%
lane static drop VDD, VSS      0.071%, 0.065%     0.071%, 0.065%
grid note, worst sum at 1.25x  0.41%              0.50%
synthesized cells, top         12,826             9,737
die                            103,942 um2        78,864 um2
============================== ================== ==================

Flat timing across the hierarchy (``make DERIVATIVE=buc6 flat-timing``) gives +21.3 ps of setup and +19.6 ps of
hold at SS, and +9.0 ps of hold at FF, in the functional and BIST modes; scan shift has +520.7 ps of setup. The
grid note's worst sum is copy 5 on VDD (0.40% at 1.0 times, 0.50% at 1.25), beside the east strip, whose worst is
2.80 mV against 2.08 mV in the rest of the die (*Amherstia-BUC Grid Note*).

4 Project Checks
----------------

These passed on the derivative: the hand-off views and checks (``make DERIVATIVE=buc6 handoff``) and their fault
runs, scan shift through every chain (chains 0 to 3 through all six lanes, chain 4 in the ring domain), the
four-state reset on RTL and gates, BIST on the final netlists through 24 collars (``mbist_done`` 2,643 cycles
after ``mbist_en``) and its stuck-bit run in lane 4 bank 2, the Vt mix (5.6% SLVT), spares, decap, the floorplan
check for rows of three, the lane reuse check and its fault run, and the directed test and its run on a mutated
lane mask.

5 Picture
---------

``runs/buc6_final.png`` is the build's own ``build/buc6/final.png``, drawn by ``flow/picture.tcl``.

6 Not Checked
-------------

Sign-off's bench checks did not run on the locked bench, as stated above. The figures of section 2 are the
stand-in's, not a sign-off verdict. DRC read 164 of the die's 817 windows, as sign-off drew them. The kit has no LVS
deck, so LVS traced metal and vias to the cells' pins. SRAM timing and power are estimates from the macro's
typical view.

7 Sign-off on the Locked Bench (run ``buc6_locked_bench``)
----------------------------------------------------------

The lock was mended for release 1.5.1: the locked bench and parity blanking patch now hold the three repairs of
section 2, as declarations only. The derivative's source copy was made again from them (``make eco-sources``,
``make DERIVATIVE=buc6 buc6-sources``); its bench, ``build/buc6_src/tb/buc_tb.sv``, equals the stand-in's copy
byte for byte. With the derivative's rows taken out of ``tb/pending``, which is then empty, and with the
configuration that commit ``54d7f29`` holds, the whole sign-off of ``buc6`` ran once with ``--record`` on this
build's layout, whose top DEF is ``47773359…``. No layout was redone. It took 23 min 40 s, at most 8.5 GB.

.. code-block:: text

   SIGNOFF PASS buc6: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  bench        16 of 16     PASS  gatesim  24 of 24    PASS  coverage  3 of 3    PASS  mutants  2 of 2
   PASS  power         4 of 4      PASS  ir        2 of 2     PASS  goals     3 of 3
   figures: bench_pulses_per_lane_cycle=1 bench_latency_cycles=20 synth_cells=9737 die_area_um2=78864
            power_mw=90.044 setup_slack_ns=0.04722 hold_slack_ns=0.009883
   drop/VDD: 0.35157 % (at most 1.9), 2.46 mV at clkbuf_leaf_39_clk (417.69, 42.12)
   drop/VSS: 0.26857 % (at most 1.9), 1.88 mV at clkbuf_leaf_15_clk (5.94, 119.61)

``record`` wrote its 17 figures to ``runs/signoff.csv`` (commit ``75d253c``), the bench's latency, throughput and
steady window and the power among them. The figures equal those of section 2, now as sign-off's own:

* bench: the twelve runs pass on the RTL in Verilator. The bench fails any drive code that comes at another latency
  than the model's 20 cycles, on any lane, so the figure ``bench_latency_cycles`` of 20 holds for every lane; the
  throughput is 1 pulse per lane per cycle.
* gatesim: every run passes on the synthesized and the final netlist, from three random start states and from all
  ones, under the same check of the latency.
* coverage: lines 99.747% (788 of 790), branches 99.401% (332 of 334).
* mutants: all modules 30 of 30 caught (one more proved equivalent); control 17 of 20 caught (three more proved
  equivalent, mutant 100 set aside). Mutant 107, the BIST command's write bit in lane 4's knot store, is caught by
  the directed test. The survivors are 95, 103 and 109, of release 1.3's kinds 95, 104 and 107.
* power 90.04 mW on the workload at TT, with every pin annotated; static drop 0.352% (``VDD``) and 0.269%
  (``VSS``) against 1.9%.

The margins of section 3 are listed again below with sign-off's own figures of the derivative, from this run
on the locked bench, against release 1.3's from the release run of release 1.5.1 (``release_1_5_1``), which
signed release 1.3 again on the mended bench.

============================== ================== ==================
Figure                         Release 1.3        buc6
============================== ================== ==================
top setup, worst               +52.5 ps           +47.2 ps
top hold, worst                +3.6 ps            +9.9 ps
flat setup, SS                 +21.3 ps           +21.3 ps
flat hold, FF                  +5.0 ps            +9.0 ps
power on the workload          120.2 mW           90.0 mW
top static drop VDD, VSS       0.497%, 0.288%     0.352%, 0.269%
lane static drop VDD, VSS      0.071%, 0.065%     0.071%, 0.065%
grid note, worst sum at 1.25x  0.41%              0.50%
latency, every lane            20 cycles          20 cycles
synthesized cells, top         12,826             9,737
die                            103,942 um2        78,864 um2
============================== ================== ==================

The project's bench target, ``make DERIVATIVE=buc6 bench``, ran the fourteen runs of the locked bench in both
simulators on the same sources, and all passed, each workload run with ``FIGURE latency_cycles 20`` and
``FIGURE pulses_per_lane_cycle 1.0000``. The grid note of the derivative was made again from this run's power
(*Amherstia-BUC Grid Note*, section 8).


=============================
Amherstia-BUC Verification
=============================

1 Design
--------

The top-level testbench ``buc_tb`` drives ``buc`` (instance ``dut``) only through its ports and checks every
output against a reference model written from the documents *Amherstia-BUC Specification* and *Amherstia-BUC
Interface*. The model is the package ``buc_model_pkg`` (``model/buc_model_pkg.sv``). It holds the coordinate and
clamp, the knot bank map and corner steer, parity and the blanking of a pulse with a failing corner,
interpolation, the gain chain and drive code, the grid loader's state table, the ring frame fields and station
rule, and the register map. The bench keeps the state
that the model needs: the lattice of every lane, the lane registers on the ring side, the geometry that each lane
runs on, the arm state, and the status flags and drop counters.

The core clock runs at the period given by ``+period_ns`` (1 ns) and the ring clock at 10 ns, with a phase offset
so that no edges coincide. All inputs are driven from time 0, both resets start asserted, and outputs are judged
only after each reset has been seen for 8 core edges or 6 ring edges. Every bench variable is initialized, since
netlist runs fill uninitialised variables at random. A run is chosen by ``+test=NAME`` and seeded by
``+seed=N``. A comma-separated list (``+test=load_stream,loader_errors``) runs its tests one after another in one
simulation, with the sum of their time limits. A run ends with ``BENCH PASS``, or prints one ``BENCH FAIL`` line
for each failed check (up to 60), then ``BENCH FAIL`` and an error. The commands that build and run the bench
are in ``tools/sim.mk``.

One checker looks inside the design. The module ``buc_knot_credit_check`` (``tb/buc_knot_credit_check.sv``) is
bound into every knot store and holds the credit rule of its write buffer (section 3). It judges nothing until the
testbench has held ``rst_n`` low for 8 core edges from time 0. The testbench keeps that flag in the package
``buc_bench_pkg`` and sets it from its own reset sequence, not from a design signal, so a random start state
before the lane's reset cannot fire the checker. Failures are counted there as well, so a run with one ends in
``BENCH FAIL``. Sign-off's design check allows no bench file to look inside the design, so the checker is built
by ``make bench`` in both simulators and by the fault run of section 8, but not by sign-off, whose runs and
mutants use the bench without it. A bind whose target is missing binds nothing, so the checker file also builds
with a lane netlist.

The SRAM model can hold defective banks. With ``+sram_defect=L.B`` bit 17 of word 0x5A of bank ``B`` in lane
``L`` stays at one whatever is written, and a comma-separated list (``+sram_defect=4.1,7.0``) makes every bank
named in it defective. The model finds its bank by matching ``g_lane[L]`` and ``g_bank[B]`` in its own instance
path, which holds for the escaped instance names of the netlists as well, so the same model serves the RTL, the
gate-level runs and the netlist BIST check of section 8. Without the plusarg every bank is fault-free.

2 Runs
------

The runs are listed below with their simulated length and their time on RTL at a 1 ns period. The first twelve
take about 15 s together, the two parity runs about 1 s more, and the Verilator build about 28 s.

=============== ========== ======== ==========================================================================
Run             Simulated  Time     Coverage
=============== ========== ======== ==========================================================================
workload        23 us      0.6 s    all lanes take a pulse every cycle for 4000 cycles, random positions and
                                    intensities; prints the figures of section 4
ring            60 us      1.2 s    identity, scratch, unmapped and command reads, lane registers, forwarded
                                    and done frames with every hop count, cut frames and stray words, loader
                                    traffic with the ring busy, ORIGIN_X of a running lane rewritten twelve
                                    times, an ARM behind forty pending copies followed by a DISARM (twice),
                                    ARM then DISARM with 0 to 3 idle ring cycles between them
ring_frames     65 us      0.9 s    ring reset asserted and released in each word of a frame, with and
                                    without gaps between frames, then every later frame and the registers
core_reset      108 us     1.4 s    core reset at 40 ns in mid-traffic (three times), a header in the first
                                    cycle after it, lanes disarmed through the register copy, STATUS reads
                                    swept across the start and end of a reset, STATUS, MBIST and DROPS during
                                    a 2 us reset, BIST then a core reset alone
ring_reset      101 us     1.3 s    ring reset at 40 ns while lanes run (three times): every pulse on the old
                                    geometry, a frame in the first ring cycle after it, defaults afterwards
reset_sweep     165 us     2.1 s    core, ring and both resets at 40 ns placed in each of ten ring cycles of
                                    a register copy followed by an ARM; lane 0 checked on the copied geometry
mbist           134 us     1.8 s    BIST raised in mid-traffic and mid-load, ARM ignored during BIST, done
                                    and fail, STATUS and MBIST, lanes disarmed after, all-zero and all-one
                                    knots, a lattice of all-one fields with good parity (the saturation case,
                                    since all-one words fail parity and are blanked), BIST dropped in
                                    mid-march and in its wait; then in the drain, the march and the result
                                    collection in turn: ``mbist_en`` low for less than the retire, a core
                                    reset with ``mbist_en`` high, a core reset during the retire, and
                                    ``mbist_en`` raised during a core reset
overrun         99 us      2.6 s    random drive_ready stalls, flags and counters over the ring, CLEAR, reads
                                    of a counter stepping every cycle, counters held at 65535, flipped knots
                                    that set the flag and blank their pulses
clamp           26 us      0.6 s    every edge position of both axes with scale 0, 0x0001, 0x1000, 0x8000 and
                                    0xFFFF, random positions, all-zero and all-one knots at the lattice edges
                                    (pulses on all-one knots blanked)
load_stream     28 us      0.7 s    each lane loaded while it takes a pulse every cycle, then with short gaps,
                                    then the effect of every knot
loader_errors   38 us      0.6 s    bad lane, zero and overlong counts, reserved bits, header with tlast, knot
                                    beats without a header, header in mid-packet, missing and early tlast,
                                    core reset in mid-packet, then every touched knot
mbist_defect    30 us      0.6 s    defective banks, lane 4 bank 1 with lane 7 bank 0 at the top and lane 0
                                    bank 2 for the lane: BIST raised in mid-traffic, ``mbist_fail`` and MBIST
                                    after the run and after ``mbist_en`` falls, a run stopped in its drain
                                    clearing both, a second run setting them again and a core reset clearing
                                    them, then the other lanes on the lattice that BIST left
parity_blank    33 us      0.4 s    a knot with one flipped bit loaded through the grid stream, inside the
                                    lattice and on its edges and corners; pulses in the four cells that use
                                    it, so that it stands once in each corner position, blanked, and those
                                    of the neighbouring cells not; good and bad pulses back to back in both
                                    orders; bad pulses with ``drive_ready`` low counted as overruns; the
                                    sticky flag set, and a CLEAR of some lanes clearing only theirs; the
                                    knot written again with good parity
parity_random   28 us      0.5 s    one bit flipped in 1 of 16 knots loaded, random geometry, pulse rates
                                    and serializer stalls, knots loaded during traffic; prints the blanking
                                    rate of section 10.1
=============== ========== ======== ==========================================================================

``make bench`` runs every test alone. Sign-off's list holds at most twelve runs, so it runs
``load_stream,loader_errors`` and ``parity_blank,parity_random`` as one run each, beside the ten other tests.

The defective banks of ``mbist_defect`` are named by ``+sram_defect`` in each level's list of runs, and by
``BENCH_DEFECT`` (4.1,7.0) for ``make bench``. No pulse reaches a defective lane, whose lattice holds the stuck
bit.

The stopped run lowers ``mbist_en`` 33 cycles after the edge that first sees it high. The controller enters its
64-cycle drain at the third edge that sees ``mbist_en`` high and leaves it at the third edge that sees it low, so
the stop falls in cycle 33 of the drain, with about 30 cycles of margin on either side. The check was seen to fail
on a copy of the RTL whose controller leaves the collars off in a retire entered from the drain, so the fail bits
stay set. The ``mbist_defect`` run on that copy ends in ``BENCH FAIL`` with the two lines below, while the run
without the drain stop passes on it.

.. code-block:: text

   BENCH FAIL 22580.0 ns: mbist_done 0, mbist_fail 1 after a run stopped in its drain
   BENCH FAIL 22960.3 ns: MBIST reads 10020000, not 00000000

3 Checks
--------

The checks and the rules behind them are listed below. An edge is a rising edge of the clock named.

======================= ===============================================================================
Check                   Rule
======================= ===============================================================================
drive code              every accepted pulse gives one drive code 20 ``clk`` edges later, equal to the
                        model; a drive code at any other latency, a missing one, or ``drive_valid``
                        without a pulse fails
drive idle              drive codes are zero in every cycle where ``drive_valid`` is low
latency                 every pulse of a run sees the same latency
throughput              the workload takes a pulse on every lane in every cycle of its window
pulse_ready             low from the 6th edge of a core reset, the 4th edge after ``mbist_en`` rises,
                        a bounded time after DISARM, ENABLE 0 or the end of a ring reset, and until the
                        next ARM; an ARM during BIST is ignored
cancelled ARM           a lane whose ARM is followed by a DISARM ends disarmed: ``pulse_ready`` stays
                        low and ``STATUS.armed`` reads 0; where the ARM waits behind pending copies when
                        the DISARM arrives, ``pulse_ready`` never rises at all
copy latency            with no copy in flight, a pulse taken more than 3 ``ring_clk`` cycles after the
                        edge that takes the last word of a lane register write runs on the new value;
                        behind pending copies the bound grows by 8 ring cycles for each copy
grid_tready             low from the 6th edge of a core reset, and from the 4th edge of BIST until 18
                        edges (2 of synchronizer and 16 of retire) after the edge that first sees
                        ``mbist_en`` low
credits                 a lane that reads in every cycle holds at most four knots: the count of knots
                        taken for it, less the edges at which its banks may have been free, never
                        exceeds four; ``grid_tready`` held low 48 cycles for an idle lane fails
knot buffer             in every knot store, no knot enters the write buffer while it holds four, and
                        it never holds more than four (bound checker of ``make bench``, from 8 core
                        edges after time 0)
knot effect             a pulse reads the knot its bank held in its read cycle, checked through the drive
                        code; loader errors leave knots as the state table says
parity flag             set by a pulse whose corners include a knot with bad parity
parity blanking         a pulse whose corners include a knot with bad parity leaves at the usual latency
                        with ``drive_valid`` high and all three codes zero; a non-zero code on it fails,
                        and so does a zero code where the model gives a non-zero code from corners that
                        pass
BIST done               ``mbist_done`` rises 2,643 edges after the edge that first sees ``mbist_en`` high,
                        within one edge
BIST restart            a run restarted before the retire has ended completes 2,659 edges (16 + 2,643)
                        after the edge that first saw ``mbist_en`` low, within one edge. A run that a
                        core reset restarts completes 2,624 to 2,651 edges after the first edge that
                        sees ``rst_n`` high, because its start after the reset is not given exactly
BIST exit               ``mbist_done`` stays high while ``mbist_en`` is high, and is low from the 4th
                        edge after the edge that first sees ``mbist_en`` low
BIST result             on good memories ``mbist_fail`` and the MBIST register stay zero, and a completed
                        march leaves an all-zero lattice
BIST defect             with defective banks, ``mbist_fail`` is high whenever ``mbist_done`` is, and low
                        from the 6th edge of a core reset until the next BIST run; MBIST reads bit
                        ``4 L + B`` of every defective bank and no other, or zero where ``mbist_fail``
                        was low within the status age
BIST drain stop         a run stopped in its drain clears the fail bits of the run before it: 36 cycles
                        after ``mbist_en`` falls, ``mbist_done`` and ``mbist_fail`` are low, and MBIST
                        then reads zero over the ring
ring frame              each word of a complete frame leaves 4 ring edges after it was taken, served or
                        forwarded as the station rule says; cut frames and stray words leave nothing;
                        ``ring_out_valid`` is low during a ring reset
registers               reads equal the model; lane registers keep bits [15:0] (ENABLE bit 0); unmapped
                        and command registers read zero; a ring reset restores every default
STATUS                  with ``core_in_reset`` set, ``shadow_valid`` and every field are zero; with
                        ``shadow_valid`` set, the fields equal the core state at some cycle of the last
                        160 ns (plus 8 cycles), after the last core reset
DROPS                   equal to the model counter at some cycle of the last 160 ns (plus 8 cycles), and
                        zero during a core reset
ring reset geometry     pulses taken after a ring reset use the old geometry in full
======================= ===============================================================================

4 Figures
---------

The workload run prints the figures below, as ``FIGURE NAME VALUE`` lines.

=========================== ===================================================================
Figure                      Meaning
=========================== ===================================================================
``pulses_per_lane_cycle``   accepted pulses over lane-cycles in the steady window (1.0000)
``latency_cycles``          edges from the edge that takes a pulse to the edge that takes its code
``steady_start_ns``         start of the steady window, for the power activity
``steady_end_ns``           end of the steady window
=========================== ===================================================================

5 Measured Timing
-----------------

The ``ring`` and ``mbist`` runs also print the timing that they measure at the ports, as notes. The figures of
seed 1 on RTL are given below, with the bound that the bench applies. Every edge count starts at the edge
that first sees the pin change, and ends at the edge that first sees the output change.

=============================================== ===================== ============= ==================
Quantity                                        Bound                 Measured      Run
=============================================== ===================== ============= ==================
``mbist_done`` rise after ``mbist_en`` rises    2,642 to 2,644        2,643         ``mbist``
``mbist_done`` rise, restart within the retire  2,658 to 2,660        2,660         ``mbist``
``mbist_done`` rise after a core reset          2,624 to 2,651        2,644         ``mbist``
``mbist_done`` fall after ``mbist_en`` falls    at most 4 edges       3             ``mbist``
``grid_tready`` rise after ``mbist_en`` falls   low through edge 18   20            ``mbist``
last pulse on the old ``ORIGIN_X``              none                  23.2 ns       ``ring``
first pulse on the new ``ORIGIN_X``             at most 30 ns         24.2 ns       ``ring``
=============================================== ===================== ============= ==================

The ``ORIGIN_X`` figures are pulse times at the west port, counted from the ``ring_clk`` edge that takes the
write's last word. A pulse of lane 0 reaches the origin subtraction 2 edges after the port takes it
(*Amherstia-BUC Specification*, section 2.6), so the copy reached the lane between 25.2 and 26.2 ns after that
edge, inside the third ring cycle. The restart figure follows from section 5 of the same document: 2 cycles of
synchronizer and 16 of retire, then a new run of 2,641 cycles from its drain.

6 Model Tolerances
------------------

Where the documents leave timing free, the bench accepts every outcome they allow and no other.

* A knot taken by the loader may reach its bank at any cycle in which the lane's banks are free, so a pulse can
  see the old or the new knot unless the lane read in every cycle since the knot was taken. A knot counts as
  written once its lane has gone 64 cycles without a pulse. A knot in flight at a core reset keeps both values
  possible.
* Status registers may trail the ports by up to 8 cycles on top of the 160 ns shadow age.
* Ring frames whose words meet the first three edges of a ring reset or of its release may be served or lost,
  but never misaligned, and a frame cut by the reset on its way out is a prefix of the expected frame.
* DROPS and MBIST read as zero while the core is in reset, as the other status fields do (*Amherstia-BUC
  Specification*, section 4.3).
* An ARM written during a core reset may or may not take effect after it.
* A pulse taken between the edge that takes the last word of a write to a running lane's register and the copy
  latency bound of section 3 may use the old or the new value of each register.

7 Mutants
---------

Sign-off draws mutants from the RTL of each level and runs every bench run against each of them. A mutant is
caught when a run fails or hangs, and mutants proved to change no output are drawn again. A lane mutant is placed
in every lane of the top. The results of the default draw with the twelve runs of section 2 are listed below.
The draw on the changed RTL of release 1.3 gave the same counts and survivors at both levels.

============ ==================== ==================== ==========================
Level        All modules (caught) Control (caught)     Survivors
============ ==================== ==================== ==========================
``buc``      30 of 30, bar 26     17 of 20, bar 14     95, 104, 107
``buc_lane`` 30 of 30, bar 26     19 of 20, bar 14     110
============ ==================== ==================== ==========================

At the top the ``mbist_defect`` run holds two defective banks, bank 1 of lane 4 and bank 0 of lane 7, and catches
the two mutants that only a defect shows. Mutant 112 (lane 4 knot store, write bit of the BIST command stuck at 1)
turns every BIST read of lane 4 into a write, so no compare takes place and MBIST bit 17 (lane 4 bank 1) stays
clear. Mutant 30 (lane 7 collar of bank 0, the mismatch flag stuck at 0) hides the defect of lane 7, so bit 28
stays clear. Either way MBIST no longer reads 0x10020000 after the run. Mutant 108 (core control, a held DISARM
clearing the arm state in every cycle) was proved to change no output, and mutant 97 (grid loader, the knot data
register loaded in every cycle) was set aside without proof by the sign-off's rule for changes to a RAM's idle
pins, unused reads or word order. Both were replaced in the draw. Each remaining survivor was studied at the ports,
for the reasons given below.

======== ======================================== ======================================================
Mutant   Change                                   Why it survives
======== ======================================== ======================================================
95       lane configuration: the registered       The lane repeats the last configuration write of the
         configuration write resets to 1          top in the first cycle after its reset, while it is
                                                  disarmed. Every core reset is followed by a copy of
                                                  every ring register, and an ARM is sent only after all
                                                  pending copies (*Amherstia-BUC Specification*, section
                                                  4.2), so each register is rewritten before any pulse
                                                  can use it. A repeated CLEAR meets a parity flag that
                                                  the reset has already cleared.
104      lane gain: the valid bit of the density  The bit is loaded in every cycle from the stage before
         stage loses its reset                    it, which the reset clears, so it is zero after the
                                                  first cycle of a core reset. A pulse caught in that
                                                  cycle is cleared by the next stage, which a reset of
                                                  the minimum length (40 cycles) still holds, and a core
                                                  reset loses the pulses in flight anyway
                                                  (*Amherstia-BUC Specification*, section 6.2).
107      BIST controller: the reset value of the  The count is loaded with zero at every change of state
         6-bit step count is 2 instead of 0       and is read only in the drain, the result collection
                                                  and the retire. After a reset the controller waits in
                                                  idle, where the count is not read, so the reset value
                                                  is replaced before any use.
110      lane BIST collar: the functional enable  The bank is also read in idle cycles. Those reads are
         of bank 2 stuck at 1                     taken by no register, because the steer registers load
                                                  only with a valid pulse (*Amherstia-BUC
                                                  Specification*, section 2.6), and every write is
                                                  unchanged. Only the power changes.
======== ======================================== ======================================================

8 Netlist BIST and Fault Runs
-----------------------------

Memory BIST is also run on the final netlists of the whole block: the top netlist with its eight lane netlists and
the SRAM model of section 1 (``make check-bist``). The testbench ``bist_run_tb`` holds ``mbist_en`` high until
``mbist_done`` rises, counts the cycles from the ``mbist_en`` rise, and then reads the MBIST register over the
ring. Each check that the testbench adds is also run once on a faulty input and must fail there for the reason
named. The BIST results are those of the release run (``release_1_2``) on the routed netlists of both levels,
the credit check's that of ``make check-credit-fault`` on the release commit, and the blanking check's that of
``make check-blank-fault`` on the sources of release 1.3. They are listed below.

====================== ======================================== ==============================================
Command                Input                                    Result
====================== ======================================== ==============================================
``check-bist``         good SRAMs                               passes: ``mbist_done`` 2,643 cycles after
                                                                ``mbist_en`` (limit 2,700), ``mbist_fail``
                                                                low, MBIST 0x00000000
``check-bist-fault``   ``+sram_defect=6.3``                     fails as required: ``mbist_done`` at 2,643
                                                                cycles, ``mbist_fail`` high from cycle 509,
                                                                MBIST 0x08000000 (lane 6 bank 3 alone)
``check-credit-fault`` RTL whose loader starts each lane with   fails as required: knot buffer overflow in
                       five credits, ``load_stream`` run        lane 0 at 15.39 us, five knots held
``check-blank-fault``  released RTL, which does not blank,      fails as required: 650 failed checks, the
                       with the bench of release 1.3,           first at 20.39 us in lane 0 (a pulse that
                       ``parity_blank`` run                     holds a knot that fails parity and is not
                                                                blanked)
====================== ======================================== ==============================================

``check-bist-fault`` passes only when the run fails on ``mbist_fail`` and the register holds bit ``4 L + B``
alone, so a fail reported in any other bank fails it. Each BIST run takes under 10 s, so ``make signoff`` runs
both. ``check-credit-fault`` applies its patch to a copy of the RTL and passes only when the bound checker prints
its overflow message. The same patched RTL fires the checker in Verilator as well. ``check-blank-fault`` passes
only when the run fails with the message ``... holds a knot that fails parity and is not blanked``. In Verilator
the bench on the released RTL fails 659 checks in ``parity_blank`` and 7,909 in ``parity_random``.

9 Spare and Decap Checks
------------------------

Two of the project's checks read the final database of each level. The spare check lists every cluster with its
position and cells, and fails unless all of the rules below hold.

* Every cluster holds its whole mix and no other cell (*Amherstia-BUC Specification*, section 13).
* Every logic cell lies within the reach of its level from the centre of the nearest cluster.
* The spares make up 1.5% to 3.0% of the other logic cells.
* Every spare input is on its cluster's tie net, or on a clock net for a flop's clock pin.
* Every spare output is open, and every spare but the flops is dont_touch.
* Every signal pin of a spare has an access point of the router.
* No spare lies under a hard placement blockage, a macro or an obstruction on M1 to M3.
* Where a change has used spares, every pin that its patch table names is on the net that the table gives, and
  every other spare pin keeps the rules above.

The decap check counts the decap cells of a level with their capacitance and leakage, estimated for each cell in
ngspice on the kit's netlists (``make decap-table``), and counts the plain filler. It fails where the level holds
no decap cell, or where a run of filler or empty row space is as wide as the smallest decap cell.

Each check is also run once on a faulty input, and must fail there for the reason named. The results of run
``release_1_2`` are listed below.

====================== ======================================== ==============================================
Command                Input                                    Result
====================== ======================================== ==============================================
``check-spares-lane``  final lane database                      passes: 14 clusters, the farthest logic cell
                                                                22.3 um from the nearest (reach 25 um)
``check-spares-top``   final top database                       passes: 18 clusters, the farthest logic cell
                                                                34.5 um from the nearest (reach 40 um)
``check-spares-fault`` final lane database without cluster 3    fails as required: a logic cell 33.4 um from
                                                                the nearest cluster
``check-decap-lane``   final lane database                      passes: no free row space that fits a decap
``check-decap-top``    final top database                       passes: no free row space that fits a decap
``check-decap-fault``  lane database from before the decap      fails as required: no decap cell, and 7,811
                       stage                                    runs of open row space that fit one
====================== ======================================== ==============================================

``check-spares-fault`` passes only when the check fails on the reach, and ``check-decap-fault`` only when it
fails both for the missing decap cells and for the open row space. ``make signoff`` runs all six. On the changed
lane of release 1.3, ``check-spares-lane`` reads the patch table of the parity blanking change and passes with
18 spares used, 304 left and 39 of 39 named pins on their nets.

10 Parity Blanking
------------------

10.1 Runs
~~~~~~~~~

Release 1.3 blanks every pulse that has a corner knot failing parity (*Amherstia-BUC Specification*, section
2.3). The model's drive code is zero for such a pulse, and the bench counts a pulse as blanked when the corner
knots that its code matches include one that fails parity. ``parity_blank`` places each flipped knot so that the
pulses due to be blanked are known in advance, and checks the count of blanked pulses against that number in
each case. Its pulses use fields of 520 to 640 and intensities of 256 to 1,535, so every blanked pulse would
have had a non-zero code as read.

``parity_random`` loads random knots with one bit flipped in 1 of 16 and runs them under random traffic. The
figures of seed 1 in Verilator are listed below.

===================================== ==================== ==========================================
Figure                                ``parity_random``    ``parity_blank,parity_random`` (sign-off)
===================================== ==================== ==========================================
knots loaded with a flipped bit       500 of 8,352         532 of 8,352
pulses blanked                        7,900 of 36,979      10,017 of 43,590, both tests
blanked with a non-zero code as read  every one            every one
===================================== ==================== ==========================================

About 6% of the knots fail parity, and a pulse reads four of them, so about a fifth of the pulses are blanked.
In the combined run the random test continues the first test's random sequence and draws other knots.

10.2 Scan Coverage
~~~~~~~~~~~~~~~~~~

The eight ``fault_delay`` flops keep SI and SE tied low and are on no scan chain, so scan can neither load nor
capture them. A stuck-at fault in them, or in the three AO21x1 and seven INVx2 around them, is observable only
through functional patterns at the drive codes, and the scan shift test does not reach these 18 cells. The flops
are 8 of the lane's 2,372 functional flops, and the other 2,364 stand on its four chains.

10.3 Base Layouts and Reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The change is made on release 1.2's layouts, rebuilt from the released sources. Two checks hold the rebuilt base
lane's final DEF and the top's final DEF to release 1.2's checksums, and a fault run gives each of them a bad
input. The checks are listed below.

====================== ======================================== ==============================================
Command                Input                                    Required result
====================== ======================================== ==============================================
``check-base-lane``    final DEF of the rebuilt base lane       passes: the checksum of release 1.2's lane
``check-base-top``     final DEF of the top                     passes up to release 1.5.2: the checksum of
                                                                release 1.2's top. No step from release 1.6,
                                                                whose top is laid out afresh
``check-base-faults``  the changed lane's DEF, and a copy of    both checks fail
                       the top's DEF with its first component
                       one site to the east
====================== ======================================== ==============================================

The four-state reset check (``make check-reset-rtl``) passes on the changed RTL for the lane and the top, with
every control output known after reset. The ``fault_delay`` flops have no reset, and a reset flushes them
because no valid pulse enters them while it lasts.

10.4 Weaknesses
~~~~~~~~~~~~~~~

* A pulse on all-zero knots has a zero code whether it is blanked or not, so such pulses do not show blanking.
  The directed cases use bright knots for this reason.
* Only single flipped bits are injected. An even number of flips in one parity group passes parity in the model
  and in the RTL alike, so the bench cannot see it.
* A bad pulse in flight across a core reset is not tested.
* A parity fault in the same cycle as a ``CLEAR`` of its lane is not tested.

11 The 1100 MHz Grade
---------------------

11.1 Bench, Coverage and Mutants
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 1100 MHz grade is verified with release 1.3's bench, which is locked for the grade, at the grade's period
(``+period_ns=0.909``). Every run of section 2 is kept with its seeds, length and time limit, and none is dropped
or shortened. The bench's period comes from ``+period_ns`` alone, and its ring, reset and status constants are
counted in ring cycles or scale with the period. Sign-off runs the bench on the changed RTL (``bench``) and on the
synthesized and final netlists of each grade level (``gatesim``), and draws mutants and measures coverage on it.
The results of the grade's sign-off build are listed below.

=================================== =============================== ===============================
Check                               ``buc_lane_1100``               ``buc_1100``
=================================== =============================== ===============================
bench, RTL and netlists             passed                          passed
``latency_cycles``                  20 at 0.909 ns                  20 at 0.909 ns
``pulses_per_lane_cycle``           1.0000                          1.0000
coverage                            passed                          passed
mutants                             passed, survivor 110 as in      passed, survivors 95, 104 and
                                    release 1.3                     107 as in release 1.3
=================================== =============================== ===============================

The ``parity_blank`` run, with its good and bad pulses back to back in both orders, and ``parity_random`` pass on
the grade's RTL and final netlists, so the eight ``fault_delay`` registers bring each flag to the product of its
own pulse.

11.2 Netlist Checks
~~~~~~~~~~~~~~~~~~~

The project's own checks run on the grade's final databases and netlists, each with its fault run where it has
one. The results of the grade's sign-off build are listed below.

======================== ============================================ ==========================================
Command                  Input                                        Result
======================== ============================================ ==========================================
``check-scan-lane``      final lane netlist                           passes: 4 chains of 593 flops, all 2,372
                                                                      flops on a chain, ``fault_delay`` among
                                                                      them, and 28 spare flops idle off the
                                                                      chains
``check-scan-top``       final top and lane netlists                  passes: chains 0 to 3 of 5,458 flops and
                                                                      chain 4 of 941, 278 spare flops idle
``check-reset-rtl``,     changed RTL and final netlists, lane and top passes: no control output unknown after
``check-reset-gates``                                                 reset
``check-bist``           final top and lane netlists, good SRAMs      passes: ``mbist_done`` 2,643 cycles after
                                                                      ``mbist_en``, ``mbist_fail`` low, MBIST
                                                                      0x00000000
``check-bist-fault``     ``+sram_defect=6.3``                         fails as required: ``mbist_fail`` high
                                                                      from cycle 509, MBIST 0x08000000
``check-drop-in``        final DEFs of both levels against release    passes: die, 4 of 4 SRAMs, 8 of 8 lanes,
                         1.3's                                        4,400 feed points on ``VDD`` and ``VSS``
``check-drop-in-fault``  lane DEF with one SRAM one site to the east  fails as required: 3 of 4 SRAMs placed as
                                                                      released
``check-cell-mix-lane``  placed and final lane                        passes: SLVT 12.4% placed, 13.8% final
``check-cell-mix-top``   placed and final top                         passes: SLVT 4.2% placed, 14.7% final
``check-floorplan``,     placed lane and top                          passes: lane at 52.8% placed
``check-floorplan-top``
``check-spares-lane``,   final databases                              passes: every spare free, 322 a lane and
``check-spares-top``                                                  540 at the top
``check-decap-lane``,    final databases                              passes
``check-decap-top``
======================== ============================================ ==========================================

The drop-in check compares the grade's final DEFs with release 1.3's, which the same build lays out. It fails on
a moved SRAM through the SRAM places alone, since the lane's die stays the same.

11.3 Flat Timing
~~~~~~~~~~~~~~~~

Flat timing across the hierarchy reads both final netlists, with each lane copy and its own parasitics. Its worst
slacks in the grade are listed below. The ``bist`` mode gives the figures of ``func``.

====== ====== =========== ===========
Mode   Corner Setup (ps)  Hold (ps)
====== ====== =========== ===========
func   SS     +17.0       +18.4
func   FF     +172.2      +8.0
shift  SS     +470.9      +18.4
shift  FF     +698.3      +8.0
====== ====== =========== ===========

11.4 Not Checked
~~~~~~~~~~~~~~~~

* The weaknesses of section 10.4 carry over to the grade, since its bench and function are release 1.3's.
* The scan shift simulation and the netlist BIST run are zero-delay, so they do not exercise the 0.909 ns period.
  The period is checked by static timing, at sign-off and in flat timing.
* The knot credit checker of section 1 is not built by sign-off, so it runs in ``make bench`` only, as for release
  1.3.
* ``check-blank-fault`` and the checks of the base layouts (section 10.3) belong to release 1.3 and are not run for
  the grade.

The gap of section 10.2 does not apply to the grade. Its ``fault_delay`` registers are on the chains, so scan
loads and captures them like every other register.

12 The Six-Lane Derivative
--------------------------

12.1 Locked Bench
~~~~~~~~~~~~~~~~~

The six-lane derivative (level ``buc6``) is verified with release 1.3's bench, locked, at six lanes. The bench
takes its lane count from the model, which reads it from the macro ``BUC_LANES`` of the derivative's design file,
and its runs are the twelve of section 2. The defective banks of ``mbist_defect`` are named in the design file as
2.1 and 3.0, one in each row.

As first locked, the bench did not build at six lanes (*Amherstia-BUC Design Review Record*, section 7, case D6).
The task ``test_parity_blank`` declared four per-lane tables with ``LANES`` entries and gave each of them eight
initializers, which Verilator refuses. Behind that lay two more faults: Verilator 5.046 stores a ``push_back`` on
an element of an array of queues that is indexed by a variable into one shared temporary when the array's size is
not a power of two, so every lane's queue (``pending``, ``expected`` and ``pulse_list``) collected every push; and
``push_history`` left bits 6 and 7 of its four 8-bit locals unknown, which failed every ``STATUS`` comparison in
four-state simulation. Release 1.5 listed the derivative's bench checks as open and ran a stand-in copy beside
them (run ``buc6_signoff``, ``runs/buc6_signoff.rst``, sections 1 and 2).

The lock now holds the repair of those three places, all of them declarations: the four tables of the parity
blanking patch and the three queue arrays of the bench are sized eight, and the locals of ``push_history`` start
at zero. The bench and the parity blanking patch change in those eleven lines and no others, and no RTL or model
line changes. At eight lanes these declarations leave the bench's behaviour as it was: an array sized eight is
the array that ``LANES`` sized before, and every bit of the locals was written before it was read. Releases 1.3
and 1.4 are signed again on the mended bench in the release run of release 1.5.1 (``runs/release_1_5_1.rst``).

The derivative's whole sign-off then ran on the locked bench at the layout of release 1.5 (run
``buc6_locked_bench``, ``runs/buc6_signoff.rst``, section 7) and passed, 29 checks. Its bench figures are listed
below. The bench fails any drive code that comes at another latency than the model's 20 cycles, on any lane, so
the latency of 20 holds for every lane, on the RTL in the bench and on the synthesized and final netlists in gate
simulation.

======================================== ==================================================================
Check                                    Result (run ``buc6_locked_bench``)
======================================== ==================================================================
bench, RTL                               passed: the twelve runs of sign-off's list in Verilator, and the
                                         14 runs of ``make DERIVATIVE=buc6 bench`` in both simulators
``latency_cycles``                       20, the minimum and maximum over the runs alike
``pulses_per_lane_cycle``                1.0000
gatesim, synthesized and final netlists  passed, every run from three random start states and from all ones
coverage                                 lines 99.7% (788 of 790), branches 99.4% (332 of 334)
mutants, all modules                     30 of 30 caught (100%)
mutants, control                         17 of 20 caught (85%), with the directed test beside the bench
power                                    90.04 mW on the workload at TT
ir                                       0.352% (``VDD``) and 0.269% (``VSS``) against 1.9%
======================================== ==================================================================

Coverage and mutants are counted on the derivative's top as at release 1.3. The power of the workload and the
activity of the grid note come from the locked bench's workload run (*Amherstia-BUC Grid Note*, section 8). These
figures equal those that the stand-in gave in release 1.5, whose bench equals the locked one byte for byte.

12.2 Directed Test
~~~~~~~~~~~~~~~~~~

The locked runs do not reach the cases that exist only at six lanes: the identity value, the bits of lanes 6 and 7,
and headers that name them. The directed test ``tests/buc6_directed_tb.sv`` (module ``buc6_directed_tb``) covers
them through the ports of ``buc``, against the model's drive codes, with its own ring, grid and pulse drivers. It
runs with ``+sram_defect=0.0,4.1,5.3`` in both simulators (``make DERIVATIVE=buc6 bench-directed``, which CI also
runs), and sign-off's mutant runs use it beside the bench. Its steps are listed below, in order.

================================== ========================================================================
Step                               Checked
================================== ========================================================================
identity                           ``ID`` reads 0x42554306, also after a write of ones
registers of lanes 6 and 7         after writes of ones, the five lane registers and ``DROPS`` of lanes 6
                                   and 7 read zero, while ``ENABLE`` of lanes 0 to 5 reads 1
headers naming lanes 6 and 7       each sets the loader error. A ``CLEAR`` of lanes 6 and 7 alone leaves it
                                   set, and a ``CLEAR`` of bit 8 clears it
``ARM``                            an ``ARM`` of lanes 6 and 7 alone arms no lane and leaves
                                   ``pulse_ready`` low, and an ``ARM`` of every bit arms lanes 0 to 5
                                   (``STATUS.armed`` 0x3F). ``ARM``, ``DISARM`` and ``CLEAR`` read zero
pulses                             one pulse on every lane gives each lane's own drive code, 20 cycles
                                   after its pulse, so no lane took the knots of the bad headers
flags and ``CLEAR``                blanked pulses with ``drive_ready`` low set the overrun, drop and parity
                                   flags of lanes 0 to 5 and count one drop on each, and none on lanes 6
                                   and 7. A ``CLEAR`` of lanes 6 and 7 alone changes no flag or counter,
                                   and a ``CLEAR`` of every bit clears them all
``DISARM``                         a ``DISARM`` of lanes 6 and 7 alone leaves lanes 0 to 5 armed, and a
                                   ``DISARM`` of every bit disarms them
BIST                               with stuck bits in lane 0 bank 0, lane 4 bank 1 and lane 5 bank 3,
                                   ``mbist_fail`` rises and ``MBIST`` reads 0x00820001 (bits 0, 17 and 23),
                                   also after writes of ones to ``MBIST`` and ``STATUS``, whose bits of
                                   lanes 6 and 7 stay zero
================================== ========================================================================

The test was seen to fail once on a mutated lane mask. ``make DERIVATIVE=buc6 bench-directed-fault`` applies
``tests/cases/buc6_lane_mask.patch`` to a copy of the RTL. The patch builds the ``CLEAR`` command from bits [7:0]
of the written word in place of bits [5:0], so bit 6 lands on the loader error's clear, and a ``CLEAR`` of lanes 6
and 7 clears the loader error. The target passes only when the test fails in both simulators on the check ``loader
error after a CLEAR of lanes 6 and 7``. Both simulators fail with the lines below.

.. code-block:: text

   BENCH FAIL 5280.3 ns: loader error after a CLEAR of lanes 6 and 7: STATUS 00000002, expected 00000010 in mask 00000010
   BENCH FAIL 8160.3 ns: flags after a CLEAR of lanes 6 and 7: STATUS 3f3f3f02, expected 3f3f3f10 in mask ffffff10

The test ``tests/buc_bist_stop_tb.sv`` (module ``buc_bist_stop_tb``) runs on all three products in both simulators
(``make bench-bist-stop``, part of ``make bench``) and holds ``mbist_en`` high for 1 to 12 edges under full pulse
traffic, so that every stop falls in the drain, and each accepted pulse must leave 20 cycles later with the model's
code on the loaded lattice, also after the lanes are armed again (*Amherstia-BUC Specification*, section 2.8, and
*Amherstia-BUC Interface*, section 6.4).
Its fault run ``make bench-bist-stop-fault`` applies ``tests/cases/bist_drain_handover.patch``, which lets the
collars take the banks as soon as a stop is seen in the drain, and passes only when both simulators fail on ``wrong
drive code``, as they do after stops of 1 to 6 edges at eight lanes and of 1 to 5 edges at six.

12.3 Mutants
~~~~~~~~~~~~

The draw on the derivative's top, with the locked bench's twelve runs and the directed test, caught all 30 mutants
of all modules and 17 of the 20 control mutants (run ``buc6_locked_bench``; release 1.5's stand-in gave the same
draw and verdicts). At the release bars sign-off counts the bench alone, which catches 16 of the 20 (80% against
70%, run ``release_1_5_1``), with 107 among the survivors. Mutant 107 (lane 4 knot store, the write bit of the BIST
command stuck at 1) survives the bench alone, because the design file's defect run has no stuck bit in lane 4. It is
release 1.3's mutant 112 in kind, and the directed test catches it, since its stuck bit in lane 4 bank 1 then leaves
``MBIST`` bit 17 clear. Mutant 100 (grid loader, the knot data register loaded in every cycle) was set aside by
sign-off's rule for a RAM's idle pins, and one mutant of all modules and three control mutants were proved to change
no output. All of these were replaced in the draw. The survivors are listed below with their counterparts in release
1.3's draw.

======== ==================================================== ==============
Mutant   Change                                               Release 1.3
======== ==================================================== ==============
95       lane configuration: the registered configuration     95
         write resets to 1
103      lane gain: the valid bit of the density stage loses  104
         its reset
109      BIST controller: bit 1 of the step count's reset     107
         value inverted, so the count resets to 2
======== ==================================================== ==============

Each survives for the reason that section 7 gives for its counterpart.

12.4 Netlist and Layout Checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The project's own checks run on the derivative's final databases and netlists, each with its fault run where it has
one. The lane is release 1.3's, so its lane-level checks are release 1.3's and are not repeated, and the reuse
check holds the lane to release 1.3's layout and views. The results of run ``buc6_signoff`` are listed below.

========================== ====================================== ==============================================
Command                    Input                                  Result
========================== ====================================== ==============================================
``check-lane-reuse``       the lane's final DEF and the views     passes: the DEF's checksum is release 1.3's
                           that the top reads                     (``56982e91…``), and the LEF and the three
                                                                  Liberty views equal release 1.3's
``check-lane-reuse-fault`` a lane DEF with one component moved a  fails as required on each
                           site, and a slow view with one figure
                           changed
``check-scan-top``         final top and lane netlists            passes: chains 0 to 3 of 4,074 or 4,075 flops
                                                                  (six lane chains and 528 or 529 top flops
                                                                  each) and chain 4 of 749, with 48 spare flops
                                                                  in use and 165 idle off the chains
``check-reset-rtl``,       derivative's RTL and final netlists,   passes: no control output unknown after reset,
                           lane and top                           7 at the top and 4 in the lane
``check-reset-gates``
``check-bist``             final top and lane netlists, good      passes: ``mbist_done`` 2,643 cycles after
                           SRAMs                                  ``mbist_en`` (limit 2,700) through 24 collars,
                                                                  ``mbist_fail`` low, ``MBIST`` 0x00000000
``check-bist-fault``       ``+sram_defect=4.2``                   fails as required: ``mbist_fail`` high from
                                                                  cycle 509, ``MBIST`` 0x00040000 (bit 18, lane
                                                                  4 bank 2 alone)
``check-cell-mix-top``     placed and final top                   passes: SLVT 0.2% placed, 5.6% final
``check-spares-top``       final top database                     passes: 15 clusters, 450 spares (2.30% of
                                                                  19,564 logic cells), the farthest logic cell
                                                                  34.7 um from the nearest (reach 40 um)
``check-decap-top``        final top database                     passes: 44,553 decap cells, no free row space
                                                                  that fits one
``check-floorplan-top``    placed top                             passes: six lanes in their rows and columns,
                                                                  channels of 5.430 and 5.478 um, end columns of
                                                                  12.53 and 12.47 um, 78,864 um2, 8 x 4 bumps
                                                                  clear of 425 to 435 um, 3,200 feed points
``handoff``,               final databases and hand-off views     the views pass their checks, and each check
                                                                  failed on its bad input
``check-handoff-faults``
========================== ====================================== ==============================================

Sign-off's other checks of the top pass on the layout, among them ``equiv``, ``rtl``, ``crossings``, ``routing``,
``drc``, ``lvs`` and ``slack``. Its worst setup slack is +47.2 ps at SS and its worst hold slack +9.9 ps at FF,
against release 1.3's +52.5 ps and +3.6 ps.

Flat timing across the hierarchy reads the final top netlist and the six lane copies with their own parasitics. Its
worst slacks are listed below, and the ``bist`` mode gives the figures of ``func``. Release 1.3's flat timing gave
+21.3 ps of setup and +5.0 ps of hold (run ``release_1_3``).

====== ====== ============ ============
Mode   Corner Setup (ps)   Hold (ps)
====== ====== ============ ============
func   SS     +21.3        +19.6
func   FF     +220.6       +9.0
shift  SS     +520.7       +19.6
shift  FF     +870.2       +9.0
====== ====== ============ ============

12.5 Not Checked
~~~~~~~~~~~~~~~~

* The directed test runs on RTL only, and sign-off's gate-level runs do not include it.
* The weaknesses of section 10.4 carry over, since the bench and the function are release 1.3's.
* The knot credit checker of section 1 is not built by sign-off, as for release 1.3.
* ``check-blank-fault``, the checks of the base layouts (section 10.3) and the lane-level checks belong to release
  1.3 and are not run for the derivative.
* The scan shift simulation and the netlist BIST run are zero-delay, and the period is checked by static timing.

=============================
Amherstia-BUC Verification
=============================

1 Design
--------

The top-level testbench ``buc_tb`` drives ``buc`` (instance ``dut``) only through its ports and checks every
output against a reference model written from the documents *Amherstia-BUC Specification* and *Amherstia-BUC
Interface*. The model is the package ``buc_model_pkg`` (``model/buc_model_pkg.sv``). It holds the coordinate and
clamp, the knot bank map and corner steer, parity, interpolation, the gain chain and drive code, the grid
loader's state table, the ring frame fields and station rule, and the register map. The bench keeps the state
that the model needs: the lattice of every lane, the lane registers on the ring side, the geometry that each lane
runs on, the arm state, and the status flags and drop counters.

The core clock runs at the period given by ``+period_ns`` (1 ns) and the ring clock at 10 ns, with a phase offset
so that no edges coincide. All inputs are driven from time 0, both resets start asserted, and outputs are judged
only after each reset has been seen for 8 core edges or 6 ring edges. Every bench variable is initialized, since
netlist runs fill uninitialised variables at random. A run is chosen by ``+test=NAME`` and seeded by
``+seed=N``. It ends with ``BENCH PASS``, or prints one ``BENCH FAIL`` line for each failed check (up to 60),
then ``BENCH FAIL`` and an error. The commands that build and run the bench are in ``tools/sim.mk``.

2 Runs
------

The runs are listed below with their simulated length and their time on RTL at a 1 ns period.

=============== ========== ======== ==========================================================================
Run             Simulated  Time     Coverage
=============== ========== ======== ==========================================================================
workload        23 us      0.5 s    all lanes take a pulse every cycle for 4000 cycles, random positions and
                                    intensities; prints the figures of section 4
ring            44 us      1.1 s    identity, scratch, unmapped and command reads, lane registers, forwarded
                                    and done frames with every hop count, cut frames and stray words, loader
                                    traffic with the ring busy
ring_frames     65 us      1.6 s    ring reset asserted and released in each word of a frame, with and
                                    without gaps between frames, then every later frame and the registers
core_reset      108 us     2.1 s    core reset at 40 ns in mid-traffic (three times), a header in the first
                                    cycle after it, lanes disarmed through the register copy, STATUS reads
                                    swept across the start and end of a reset, STATUS, MBIST and DROPS during
                                    a 2 us reset, BIST then a core reset alone
ring_reset      101 us     1.9 s    ring reset at 40 ns while lanes run (three times): every pulse on the old
                                    geometry, a frame in the first ring cycle after it, defaults afterwards
reset_sweep     165 us     3.8 s    core, ring and both resets at 40 ns placed in each of ten ring cycles of
                                    a register copy followed by an ARM; lane 0 checked on the copied geometry
mbist           78 us      1.6 s    BIST raised in mid-traffic and mid-load, ARM ignored during BIST, done
                                    and fail, STATUS and MBIST, lanes disarmed after, all-zero and all-one
                                    knots, BIST dropped in mid-march and in its wait
overrun         99 us      4.0 s    random drive_ready stalls, flags and counters over the ring, CLEAR, reads
                                    of a counter stepping every cycle, counters held at 65535, bad parity
clamp           26 us      0.5 s    every edge position of both axes with scale 0, 0x0001, 0x1000, 0x8000 and
                                    0xFFFF, random positions, all-zero and all-one knots at the lattice edges
load_stream     28 us      0.6 s    each lane loaded while it takes a pulse every cycle, then with short gaps,
                                    then the effect of every knot
loader_errors   38 us      0.7 s    bad lane, zero and overlong counts, reserved bits, header with tlast, knot
                                    beats without a header, header in mid-packet, missing and early tlast,
                                    core reset in mid-packet, then every touched knot
=============== ========== ======== ==========================================================================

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
grid_tready             low from the 6th edge of a core reset, from the 4th edge of BIST until 16 edges
                        after ``mbist_en`` falls
credits                 a lane that reads in every cycle holds at most four knots: the count of knots
                        taken for it, less the edges at which its banks may have been free, never
                        exceeds four; ``grid_tready`` held low 48 cycles for an idle lane fails
knot effect             a pulse reads the knot its bank held in its read cycle, checked through the drive
                        code; loader errors leave knots as the state table says
parity flag             set by a pulse whose corners include a knot with bad parity
BIST                    ``mbist_done`` not before 2624 edges after ``mbist_en`` rises, within 64 edges
                        after that, held while ``mbist_en`` is high, low 5 edges after it falls;
                        ``mbist_fail`` and the MBIST register stay zero; a completed march leaves an
                        all-zero lattice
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

The workload run prints the figures below.

=========================== ===================================================================
Figure                      Meaning
=========================== ===================================================================
``pulses_per_lane_cycle``   accepted pulses over lane-cycles in the steady window (1.0000)
``latency_cycles``          edges from the edge that takes a pulse to the edge that takes its code
``steady_start_ns``         start of the steady window, for the power activity
``steady_end_ns``           end of the steady window
=========================== ===================================================================

5 Model Tolerances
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

==================================
Amherstia-BUC Design Review Record
==================================

1 Review Results
----------------

The architecture plan was reviewed against the requirements before design work began, by working concrete cases
through it: area and pin counts against the floorplan, timing budgets across boundaries and corners, the clock
and power plans, and the design's own hazards. A second review of the plan added cases S1 to S4. The
specification, which changes the plan where S1 to S4 required it, was then reviewed in the same way, which added
cases A1 to A5. Every fault
below was shown on a concrete case and fixed in the plan, and the fix is part of the specification. The last
column names the testbench run (``+test=NAME``) or flow run that covers the case.

The faults and their cover are listed below.

==== ======== ============================================ ============================================ ==========================
ID   Severity Failing case                                 Fix                                          Covered by
==== ======== ============================================ ============================================ ==========================
R1   high     A pulse clamped to 0x7FFF lands in cell 31,  Clamp to 0 .. 31 x 1024 - 1, so the cell is  ``clamp``
              whose far corner (knot 32) wraps to column   0 to 30 and the fraction reaches 1023
              0, so the last 1/32 of each axis takes its
              gain from the opposite edge
R2   high     A lane reading every cycle holds a knot in a Four-entry lane write buffer, four credits   ``load_stream``
              one-entry buffer; the registered ready takes per lane in the loader, returned by a
              4 to 5 cycles to fall, and knots accepted in registered ``knot_credit`` pulse per knot
              between are overwritten or dropped           written; ``grid_tready`` from the credits
R3   high     ``mbist_en`` rises with pulses in flight:    Drain before the first command, collars keep ``mbist``
              far lanes read banks the collars already     the banks until the last command retires,
              own; on exit an all-ones lattice passes even lanes disarmed until armed over the ring,
              parity and drives full scale                 odd parity
R4   high     A ring reset released in mid-frame decodes a Start markers on ring input and output; a    ``ring_frames``
              data word as a command, and every later      cut frame is discarded whole; after reset
              frame is a word off, here and downstream     the station waits for a start marker
R5   high     A core reset in mid-packet makes the loader  Header beats marked by ``grid_tuser`` and    ``loader_errors``, ``core_reset``
              take a knot as a header; a header for lane 6 checked before any write; bad packets
              or 7 with six lanes, or first 1020 with      discarded to ``tlast``; after core reset
              count 8, writes past the lanes or wraps      the loader drops beats until a header
R6   medium   A ring read of a core counter stepping       Ring-side shadow refreshed by request and    ``overrun``; crossings check
              0x7FFF to 0x8000 can return 0xFFFF           acknowledge with held data; age bounded
                                                           (160 ns); core-in-reset status bit
R7   high     Only top registers that drive a lane were to Every top ``clk`` register balanced to one   sign-off clocks check at the
              be clocked late by the lane's insertion      target arrival: the top tree's delay to a    top; flat timing at SS and FF
              delay, so port registers of columns 1 to 3   lane pin plus the lane's insertion delay
              missed the 30 ps window and every early to
              late hop needed hold buffers
R8   high     At about 0.4 W on 590 x 185 um each VDD bump Shares of 0.5% (lane) and 1.9% (top) at the  static IR at the floorplan and
              carries about 24 mA; a 1.8% top share would  workload's power; M8 and M9 at 40% per       at sign-off of both levels;
              not hold while the lane's 0.6% was slack     rail with resistance set; IR run at the      grid note
                                                           floorplan with trial power
R9   medium   8 um SRAM pin channels are row segments      Channels of at least 14 um on each SRAM's    sign-off placement check;
              closed by macros, with no taps, so hold      west side                                    floorplan check in CI
              buffers there break the 30 um tap rule
R10  medium   The lane's IR run fed its M6 pins along      Lane run fed at the planned M7 crossing      lane IR with those sources;
              their whole length and the top's stops at    points; M7 over the lanes at most 10 um per  floorplan check (M7 pitch)
              its M7 vias, so the drop along the M6 straps rail
              between crossings counted nowhere
S1   high     Lanes armed, BIST leaves every word zero and Arming is a command, never part of the       ``core_reset``, ``mbist``
              disarms on the core side only; a core reset  register copy; any core reset or BIST run
              alone then copies arm = 1 back and every     leaves every lane disarmed until a new
              lane fires zero drive codes                  ``ARM`` command
S2   high     ``rst_n`` falls just before a ``clk`` edge;  Core and ring resets synchronized for        reset paths timed as ordinary
              asynchronously reset registers change the    assertion as well as release; every          ``clk`` paths at sign-off;
              SRAM address and enable pins inside the      register has a synchronous reset, so reset   ``reset_sweep``
              macro's setup and hold window and can damage assertion is timed; minimum reset length of
              the lattice                                  40 ns
S3   high     A ring reset alone copies the defaults one   After a ring reset the transfer unit first   ``ring_reset``
              register at a time while lanes run, so       disarms every lane and waits for the
              pulses are accepted with a mixed origin and  pipelines to drain past the coordinate unit,
              scale                                        then copies the defaults
S4   medium   The core-in-reset status crosses by the      Core reset state on its own two-flop         ``core_reset``
              snapshot handshake, which the core reset     synchronizer into ``ring_clk``; shadow
              stops, so the bit never reads as set and the marked invalid and read as zero while it
              shadow's age bound breaks                    is set
A1   high     ARM held behind pending copies, then DISARM  A DISARM cancels a pending ARM of the same   ``ring``
              of the same lane: the held ARM went out      lane; an ARM reaching the core during BIST
              after the DISARM and armed the lane in the   is ignored; software reads STATUS.armed
              middle of its reconfiguration                before it starts BIST
A2   medium   The interface said every command follows     Ordering rows rewritten: DISARM and CLEAR    ``ring``
              earlier writes, while the transfer unit      go ahead of pending copies, ARM follows
              sends DISARM and CLEAR ahead of them         every earlier write
A3   low      The full-copy bound left out the DISARM      DISARM bound of 14 ring cycles; full copy    ``reset_sweep``
              drain: 334 ring cycles, not 328              bound of 334 cycles from the first edge that
                                                           sees the reset ended
A4   low      A ring reset that lands two edges after a    A fragment of one or two words can leave     ``ring_frames``
              complete frame still sends its first words,  the station and is discarded by the next
              so "never forwarded" cannot hold             one
A5   low      Data registers that load only with a valid   Lane output and east port data registers     ``workload``
              pulse cannot give zero drive codes between   load zero without a valid code
              codes
==== ======== ============================================ ============================================ ==========================

2 Review of the First Full Pass
-------------------------------

The first routed build of both levels, its sign-off reports and its documents were reviewed in the same way,
case by case. The faults found and their cover are listed below. P10 and P11 stay open, for the reasons given.

==== ======== ============================================ ============================================ ==========================
ID   Severity Failing case                                 Fix                                          Covered by
==== ======== ============================================ ============================================ ==========================
P1   high     The lane's M4 to M5 vias on the SRAM pins    Each such via redrawn as one cut in a        top sign-off ``drc``;
              draw a 0.096 um M4 enclosure, four times the 0.072 um enclosure inside the pin, in the    via table in
              M4 width. In the top's GDS the SRAM is       lane's grid script                           ``runs/grid_vias.rst``
              empty, so each enclosure stands alone and
              breaks M4.W.3 (10,722 markers)
P2   high     The top's rail stacks take the tool's own    Cut pitch 0.078 um, and six cuts a row so    top sign-off ``drc``;
              V6 pitch (V6.S, 62,025 markers). At 0.078    that each M5 landing is 0.414 um             ``runs/grid_vias.rst``
              um, seven cuts draw 0.492 um M5 landings,
              over the 0.48 um M5 maximum
P3   medium   Flat timing gave +3.3 ps of setup at SS on   Flat timing run on the final build, where    ``make flat-timing``
              ``pulse_valid[4]`` into its port register,   the margin is over 10 ps, so the tree's
              from a build older than the RTL freeze       targets stay
P4   medium   Mutant 112 (BIST write bit stuck at 1) was   The SRAM model takes a list of defective     ``mbist_defect``;
              called unobservable because the ports        banks (``+sram_defect=4.1,7.0``); BIST must  ``check-bist-fault``
              cannot insert a memory fault, so the fail    flag exactly those banks, which also
              path was tested only on the netlist          catches mutant 30
P5   medium   The knot buffer overflow assertion left the  Bench checker bound into every lane's knot   ``make bench``;
              RTL, because it fired from random start      store, armed once the bench has applied      ``check-credit-fault``
              states, so no run held the credit rule       reset
P6   low      ``test_mode`` drives nothing since the       Comments and the lane's allowance corrected; lane sign-off
              reset bypass was removed, but constraints    port reserved in the interface and           ``structure``
              and the lane's allowance still named the     integration notes
              bypass
P7   low      Specification figures and README figures     Each figure given once with its run          ``runs/release_1_0.rst``
              came from different runs (138,700 against
              165,700 placed cells)
P8   low      The specification said a BIST run stopped in Wording corrected to what the RTL does;      ``mbist_defect``
              the drain keeps the previous fail bits, but  the run now stops BIST in its drain after a
              the collars take the banks for the retire    failing run and needs MBIST to read zero
              cycles and clear them
P9   low      The top's abstract gave its supplies only at The M9 straps are the top's supply pins      ``make handoff`` (LEF read;
              strap and rail ends on the die edge, so the                                               its check compares signal
              bumps had nowhere to land                                                                 pins only)
P10  low      The sign-off bench takes no ``bind``, so the none                                         listed weakness
              credit checker of P5 runs in the project's
              bench and CI only, not in gate simulation or
              mutant runs
P11  low      Repair builds a tree of about 20 buffers on  none: the port and the lanes' pins stay, as  listed weakness
              ``test_mode``, which ends at the lanes'      the interface is frozen
              unused pins
==== ======== ============================================ ============================================ ==========================

3 Review of the Hand-off
------------------------

The hand-off of release 1.0 was read as a chip integrator takes it, file by file, and the release run was read
against the sign-off command's release bars. The faults found and their cover are listed below.

==== ======== ============================================ ============================================ ==========================
ID   Severity Failing case                                 Fix                                          Covered by
==== ======== ============================================ ============================================ ==========================
H1   medium   The hand-off held no database, while the     Each level's final database and DEF are      ``database_buc.txt`` and
              requirements list the lane and top           handed off and read back alone. Their        ``database_buc_lane.txt``
              databases first among the hand-over          checksums equal the files that the level's   in ``make handoff``;
                                                           sign-off read, and the database writes that  ``check-handoff-faults``
                                                           DEF again byte for byte
H2   high     Each level's hand-off SDC sourced the        A generated SDC per level, mode and corner,  ``sdc_*.txt`` in
              sign-off command's procedures and called     with each port delay against a named         ``make handoff``;
              ``at_mean_arrival``, so the chip's timing    register clock pin of the hand-off netlist.  ``check-handoff-faults``
              could not read it with the hand-off files    Read in a fresh session with hand-off files
              alone                                        alone, it gives the project's port and
                                                           internal slacks within 0.5 ps. One file per
                                                           mode missed that at the top by 1.4 ps, since
                                                           no single clk pin suits both corners
H3   medium   The block's Liberty covered the functional   Liberty of the block in scan shift at SS and ``liberty_shift_*.txt`` in
              mode only, and ``scan_en`` was held at 1 by  FF, written from the shift constraints and   ``make handoff``;
              case analysis in shift, so the chip's scan   compared with flat timing in shift port by   ``check-handoff-faults``;
              test could not time ``scan_in``,             port. ``scan_en`` is timed in shift at both  sign-off ``slack`` and
              ``scan_out`` or ``scan_en`` against the      levels, changing in the low half of the      ``sdc`` in shift
              shift clock                                  shift clock, since a rising-edge change
                                                           missed hold by 0.4 ps at a lane's gated
                                                           flops
H4   medium   Release 1.0 was signed off without the       ``make release`` runs each level's sign-off  ``runs/release_1_1.rst``
              release bars, under which nothing may be     with ``--release``
              open and the mutants are judged by the
              design's own bench alone
H5   low      The README called DRC and LVS clean, while   The row and the release record say what was  README; ``runs/release_1_1.rst``
              the kit has no LVS deck: the GDS's metal and traced and what was not
              vias were traced to the cells' pins, no
              device was extracted, and at the top the
              lanes were traced to their pins only
==== ======== ============================================ ============================================ ==========================

4 Review of Release 1.2
-----------------------

Release 1.1 was read as a block that goes into a chip, and its scan interface as a chip's scan controller drives
it. The faults found and their cover are listed below.

==== ======== ============================================ ============================================ ==========================
ID   Severity Failing case                                 Fix                                          Covered by
==== ======== ============================================ ============================================ ==========================
R1   medium   A functional fix found after the base layers Clusters of spare gates in both levels,      ``check-spares-lane``,
              are fixed had no gate to use, so it would    placed after global placement with inputs    ``check-spares-top`` and
              need new cells and a new base                tied and outputs open: 322 in 14 clusters a  ``check-spares-fault`` in
                                                           lane and 540 in 18 at the top, every logic   ``make signoff``;
                                                           cell within 25 um (lane) or 40 um (top) of   ``runs/release_1_2.rst``
                                                           one
R2   medium   The lane switches about 14 mW at 1 GHz while Free row space is filled with the kit's      ``check-decap-lane``,
              its free row space held plain filler alone,  decap cells before detailed routing, plain   ``check-decap-top`` and
              so no charge was stored beside the logic     filler only in gaps too narrow for one.      ``check-decap-fault`` in
                                                           Capacitance and leakage are estimated from   ``make signoff``;
                                                           the kit's transistor netlists                *Amherstia-BUC Grid
                                                                                                        Note*, section 6
R3   medium   ``scan_en`` could change only in the low     ``scan_en`` is budgeted from the rising edge sign-off ``slack``,
              half of the shift clock, while a chip's scan at the mean clock arrival, as ``scan_in``,   ``constrained`` and
              controller launches it on the rising edge,   and left free in layout so that repair fixes ``sdc`` in shift at both
              as it launches ``scan_in``. Layout did not   its hold. At the top the copy launched by    levels; ``sdc_*.txt`` and
              repair its hold (this replaces the window    one clock at the other clock's flops is      ``liberty_shift_*.txt`` in
              chosen under H3)                             bounded to 2 ns                              ``make handoff``
==== ======== ============================================ ============================================ ==========================

5 Review of Release 1.3
-----------------------

Release 1.2 was read against its CI runs and sign-off records, and the parity blanking change of release 1.3 was
worked through case by case like the plan. The faults found and their cover are listed below.

==== ======== ============================================ ============================================ ==========================
ID   Severity Failing case                                 Fix                                          Covered by
==== ======== ============================================ ============================================ ==========================
E1   high     A knot that fails parity drives an           A pulse with a failing corner knot leaves at ``parity_blank`` and
              over-bright pulse. Its fields are used as    its fixed latency with zero drive codes, and ``parity_random`` on the
              read, and one flipped top bit of a U1.9 gain the flag is set as before. Made in metal on  RTL and the final netlist
              takes it from 1.0 to 2.0 and doubles the     18 spares of each lane and two moved pins,   (sign-off ``bench`` and
              drive code, which a scanned-laser display's  with M6 held                                 ``gatesim``); sign-off
              eye-safety case cannot accept                                                             ``rtl`` and ``equiv``
                                                                                                        against the changed RTL;
                                                                                                        ``check-blank-fault``;
                                                                                                        ``frozen`` at the release
                                                                                                        bars
E2   medium   Release 1.2 is named as commit ``6c7fccd``,  Release 1.3 names a commit on which          the CI run and the release
              on which CI fails. The top's early sign-off  ``make ci`` passes and from which the        record of release 1.3
              ran on the synthesized netlist, where        release run was made
              ``scan_en``'s 2 ns bound from ``clk`` to
              ``ring_clk`` matched no path, since no scan
              flop stands there yet. Commit ``84fcdcb``
              moved that run to the placed top and mends
              it
E3   low      The top's excepted endpoints rose from 1,294 The rise is recorded and counted. Each of    *Scan Enable Exceptions*,
              (release 1.1) to 12,709 (release 1.2) with   the 3,805 ``scan_en`` endpoints counts three sections 3 and 4;
              the two ``set_max_delay -through scan_en``   times in shift, under the 2 ns bound and the ``scripts/scan_en_paths.tcl``
              bounds, and no record said so                crossing ``set_max_delay`` and
                                                           ``set_false_path -hold``, so 3 x 3,805 =
                                                           11,415 = 12,709 - 1,294. Each endpoint is
                                                           also timed in full by its own clock in shift
==== ======== ============================================ ============================================ ==========================

6 Review of the 1100 MHz Grade
------------------------------

The 1100 MHz grade changes the architecture, and the review of its plan gave cases G1 to G4. The bench takes its
period from ``+period_ns`` alone, and every run passes at 0.909 ns. G5 was found in the sign-off timing of the grade's top. The grade was closed without a split of
a pipeline stage, so no row covers a split itself. G1 to G3 keep the rules that any later split must follow. The
faults found and their cover are listed below.

==== ======== ============================================ ============================================ ==========================
ID   Severity Failing case                                 Fix                                          Covered by
==== ======== ============================================ ============================================ ==========================
G1   medium   The plan called the grade a drop-in and      The grade keeps 20 cycles at the ports and   bench ``latency_cycles``
              still allowed a stage split. At 21 cycles    15 across a lane. A split is the last        of 20 on the grade's final
              the grade passes the bench and the 25-cycle  resort after three well-founded attempts,    netlist (sign-off
              limit, but a chip built for release 1.3      and its latency of 20 + n would then be      ``bench`` and
              expects each code 20 cycles after its        listed in the Interface and Integration      ``gatesim``), compared
              pulse, finds ``drive_valid`` low there, and  Notes, with the grade a drop-in in outline   with release 1.3's in the
              fires every pulse one period late            and pins only                                release record;
                                                                                                        *Amherstia-BUC
                                                                                                        Interface*, section 7
                                                                                                        (latency rows)
G2   medium   The lane is placed at 52.5% in a band of 52  An area budget of about 147 um2 at           ``check-floorplan`` and
              +/- 2%, leaving about 147 um2. A split of    placement, spent on SLVT swaps (no area)     ``check-cell-mix-lane`` on
              the interpolation rows adds about 419 scan   first, then sizing, with splits ranked by    the grade's lane; area by
              flops (153 um2), which takes placement to    the flops they add. If the budget runs out,  measure in run
              54.07% before any upsizing, and the          the lane grows within its locked goal, the   ``grade_trial`` (37 um2
              floorplan check fails                        top within 107,000 um2, and the grade is no  spent, no split)
                                                           drop-in
G3   medium   A split between the parity register and the  The line's length equals the stage count     no split was made, so
              product register that leaves ``fault_delay`` between the two registers (*Amherstia-BUC    ``fault_delay`` stays
              at eight hands the product the flag of the   Specification*, section 2.6)                 eight; ``parity_blank``
              next pulse. A good pulse ahead of a bad one                                               (back-to-back case) and
              is blanked, and the bad one leaves                                                        ``parity_random`` on the
              unblanked, up to twice as bright                                                          grade's RTL and final
                                                                                                        netlist
G4   low      The 1 ns bounds on ``rst_n``,                Every such bound is 909 ps in the grade's    sign-off ``slack``,
              ``ring_rst_n``, ``mbist_en`` and the         constraints, and the Interface gives the     ``sdc``, ``constrained``
              crossings between ``clk`` and ``ring_clk``   grade's figures                              and ``exceptions`` at
              equal one core period at 1.0 GHz and exceed                                               ``buc_1100``;
              it at 0.909 ns                                                                            *Amherstia-BUC
                                                                                                        Interface*, section 7
G5   low      At 500 ps, the path from ``scan_in[0]``      The scan ports 0 to 3 take 450 ps, the       sign-off ``slack`` at
              along the 278 um of chain 0 to lane 0        shortest budget on ``clk``                   ``buc_1100``;
              missed by 0.8 ps in the functional mode at                                                *Amherstia-BUC
              0.909 ns, where the lane's timing view times                                              Interface*, section 7
              its scan input
==== ======== ============================================ ============================================ ==========================

7 Review of the Six-Lane Derivative
-----------------------------------

The six-lane derivative changes the architecture, and the review of its plan gave cases D1 to D5. Their fixes are
part of *Amherstia-BUC Specification*, section 14. D6 was found when release 1.3's locked bench was first built at
six lanes. In release 1.5 the bench's checks of ``buc6`` rested on a stand-in copy; in release 1.5.1 the lock took
its repair, and the derivative is signed off on the locked bench. The faults found and their cover are listed
below. The covers of D1, D2 and D4 name the stand-in's runs of release 1.5 (``bench-standin``, and sign-off's
``ir``, ``bench``, ``gatesim``, coverage and mutants on the stand-in); the same checks passed again on the locked
bench, with equal figures, in runs ``buc6_locked_bench`` and ``release_1_5_1``. Case D3 gives the plan's first
size estimate; its corrected figure is about 128,000 placed cells (*Amherstia-BUC Specification*, section 14.4).

==== ======== ============================================ ============================================ ==========================
ID   Severity Failing case                                 Fix                                          Covered by
==== ======== ============================================ ============================================ ==========================
D1   medium   At 424.6 um the die holds bump columns from  Bumps only where the whole pad lies on the   static IR at the floorplan
              25 to 375 um only. The strip east of the     die, and no width from 425 to 435 um.        (run ``buc6_trial``, 1.33
              last column is then 49.6 um wide, against    Release 1.3's top drop of 0.497% against     times);
              34.6 um at eight lanes, and a sheet estimate 1.9% leaves room for the rise. The drop is   ``check-floorplan-top``;
              puts the worst drop at the south-east corner run at the floorplan before routing and      sign-off ``ir`` on the
              about 1.34 times release 1.3's (1.61 times   given by region in the grid note.            stand-in; *Amherstia-BUC
              at 433.7 um). At widths from 425 to 435 um a                                              Grid Note*, section 8
              ninth column's pad would overhang the die
              edge.
D2   high     The plan's sizing sentence made the sum of   Three spine stages in all at both counts     the bench's exact-latency
              spine stages 2 at six lanes, while its       (``c`` and ``3 - c``, with 3 a constant).    check against the model on
              section on the derivative kept 3. With 2,    The model's latency stays 20, and the sizing the stand-in
              lane 3 (column 0) gets 0 + 2 spine stages    sentence is corrected.                       (``bench-standin``,
              and a latency of 19 cycles. That is equal on                                              sign-off ``bench`` and
              every lane and under 25, so it passes the                                                 ``gatesim``); the directed
              latency goal, and yet every laser fires one                                               test; ``latency_cycles``
              cycle early against a 20-cycle interface.                                                 of 20 in run
                                                                                                        ``buc6_signoff``
D3   low      Six lanes give about 145,000 placed cells    The derivative is stated as a product of its sign-off ``size`` and
              and 24 SRAMs, about 30% under the eight-lane own (six pulses per cycle, 24 SRAMs).        ``levels``; synthesized
              size, and the derivative could be taken for  Nothing is added to reach a size.            and placed counts of run
              the sizing choice of the requirements.                                                    ``buc6_signoff`` in
                                                                                                        *Amherstia-BUC
                                                                                                        Specification*, section
                                                                                                        14.4
D4   medium   The locked bench of release 1.3 was not      The design file's defect run names one bank  ``bench-directed``;
              written for the six-lane cases (identity     in each row. A directed test of the          ``bench-directed-fault``
              0x42554306, the bits of lanes 6 and 7 in     derivative, beside the locked bench, covers  (an eight-bit ``CLEAR``
              ``ARM``, ``DISARM``, ``CLEAR``, ``STATUS``   what the locked runs do not reach, and a     mask, caught); coverage
              and ``MBIST``, a header naming lane 6 or 7). survivor on those cases goes to it.          and mutants of ``buc6`` on
              A mutant that widens a lane mask to eight                                                 the stand-in, where the
              bits may then survive.                                                                    directed test catches
                                                                                                        survivor 107
D5   low      Editing the column mapping in the shared     Release 1.3's sources stay byte-identical,   ``check-base-lane``,
              pulse distribution and drive collection RTL  and the derivative's RTL and model changes   ``check-base-top`` and
              would change release 1.3's sources. A DEF    are a patch applied to a copy. A flow script ``check-lane-reuse`` in
              checksum shows the layout unchanged but not  shared by the products changes only where    the release run
              the sources, and the parity blanking patch   the change is the identity at eight lanes.   (``release_1_5``);
              might no longer apply.                                                                    sign-off ``lock``;
                                                                                                        ``eco-sources`` and
                                                                                                        ``buc6-sources``, which
                                                                                                        apply the patches
D6   high     Release 1.3's locked bench does not build at The lock takes the three repairs that        the derivative's whole
              six lanes. ``test_parity_blank`` gives its   release 1.5's stand-in copy made: the four   sign-off on the locked
              four per-lane tables eight initializers,     tables and the three queue arrays sized      bench at the release 1.5
              which Verilator refuses, so no run starts,   eight, and the locals starting at zero. They layout (run
              and sign-off's ``bench``, ``gatesim``,       are declarations only and leave the          ``buc6_locked_bench``);
              ``coverage``, ``mutants``, ``power`` and     eight-lane bench's behaviour as it was. The  the bench, gatesim,
              ``ir`` checks and both bench goals of        stand-in and the derivative's pending rows   coverage and mutants of
              ``buc6`` end in error. Past that, Verilator  are then removed.                            all three products in one
              5.046 gathers the pushes to an array of six                                               release run
              queues into one queue, and ``push_history``                                               (``release_1_5_1``)
              leaves bits 6 and 7 of its locals unknown in
              four-state simulation.
==== ======== ============================================ ============================================ ==========================

8 Review of Release 1.6
-----------------------

Release 1.6 changes the BIST controller of all three products and the power window of every level's sign-off.
Both changes were worked through concrete cases in the same way as the plan, and B3 was found by sign-off on the
first layouts of the changed tops. The faults and their cover are listed below.

==== ======== ============================================ ============================================ ==========================
ID   Severity Failing case                                 Fix                                          Covered by
==== ======== ============================================ ============================================ ==========================
B1   high     With a pulse on every lane in every cycle,   A stop in the drain waits the 16 retire      ``bench-bist-stop`` at
              ``mbist_en`` high for 1 to 6 ``clk`` edges:  cycles in a state of its own, and the        each product, ``mbist_en``
              the controller left the drain at once and    collars take the banks only for the last 8,  high for 1 to 12 edges
              the collars took the banks from about edge   from edge ``b0 + 12`` at the earliest. No    with every code checked;
              ``b0 + 7``, while pulses taken up to         command is issued, so the lattice stays, and ``bench-bist-stop-fault``
              ``b0 + 2`` on the eastmost column read their taking the banks still clears the fail bits. (the old handover,
              banks up to ``b0 + 10``. They left valid     The ports reopen at the same edge as before. caught); the locked
              with codes from the collars' words (0xfff                                                 bench's ``mbist_defect``
              0xfff 0xfff where the lattice gives 0xbce                                                 (fail bits clear after a
              0xb23 0x1e8), which parity cannot blank.                                                  stop in the drain)
B2   medium   Sign-off took power, and with it every       Each level's ``[power]`` table takes the     sign-off ``power`` and
              level's drop and the grid note, as the       bench's sustained window, from               ``ir`` at every level, and
              average of the whole 23.1 us workload run,   ``steady_start_ns`` to ``steady_end_ns``     ``make grid-note``, in run
              of which the sustained window is 17%. A lane (4 us), with at least 95% of pins            ``release_1_6``
              changes about five times as many bits per    annotated.
              microsecond in the window as over the run,
              so the peak power was understated.
B3   medium   The tops laid out again for B1 lost a port   The pass that buffers bare inputs after      sign-off ``electrical``
              buffer each: setup repair at placement took  ``buffer_ports`` runs again after setup      (``port_buffers``) at
              out the buffers of inputs whose first cell   repair, and the buffers it adds there are    every top in run
              sits by the pin, so ``ring_rst_n`` (release  ``dont_touch``. The grade, which lost none,  ``release_1_6``
              1.3) and ``grid_tvalid`` (``buc6``) met      keeps its layout.
              logic with no buffer, and sign-off's
              electrical check failed.
==== ======== ============================================ ============================================ ==========================

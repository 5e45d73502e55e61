=========================
Amherstia-BUC Interface
=========================

1 Top Ports
-----------

The top-level module ``buc`` has the ports below. ``L`` is ``LANES`` (8). Lane ``l`` uses bits
``[16l+15:16l]`` of ``pulse_x`` and ``pulse_y``, bits ``[12l+11:12l]`` of the intensity and drive-code buses,
and bit ``l`` of the per-lane handshakes. The budget is the part of the clock period that lies outside the block
on the port's path, measured from the mean clock arrival at the block's port registers. Asynchronous inputs are
bounded to 1 ns from the pin to their synchronizer. Static inputs hold one value for the whole of a mode.

=================== ===== ======= ============ ======== ====================================================
Port                Dir   Width   Clock        Budget   Function
=================== ===== ======= ============ ======== ====================================================
``clk``             in    1       none         none     core clock, 1 GHz (10 ns in scan shift)
``rst_n``           in    1       none         async    core reset, active low
``ring_clk``        in    1       none         none     register ring clock, 100 MHz
``ring_rst_n``      in    1       none         async    ring reset, active low
``pulse_valid``     in    L       ``clk``      450 ps   pulse offered, per lane
``pulse_ready``     out   L       ``clk``      450 ps   lane takes a pulse at an edge where valid and ready
                                                        are both high
``pulse_x``         in    16 L    ``clk``      450 ps   mirror x position
``pulse_y``         in    16 L    ``clk``      450 ps   mirror y position
``pulse_red``       in    12 L    ``clk``      450 ps   red intensity
``pulse_green``     in    12 L    ``clk``      450 ps   green intensity
``pulse_blue``      in    12 L    ``clk``      450 ps   blue intensity
``drive_valid``     out   L       ``clk``      550 ps   drive code offered for one cycle
``drive_ready``     in    L       ``clk``      550 ps   serializer ready, sampled only with ``drive_valid``
``drive_red``       out   12 L    ``clk``      550 ps   red drive code, zero while ``drive_valid`` is low
                                                        and for a blanked pulse
``drive_green``     out   12 L    ``clk``      550 ps   green drive code, zero while ``drive_valid`` is low
                                                        and for a blanked pulse
``drive_blue``      out   12 L    ``clk``      550 ps   blue drive code, zero while ``drive_valid`` is low
                                                        and for a blanked pulse
``grid_tdata``      in    64      ``clk``      500 ps   header or knot word
``grid_tvalid``     in    1       ``clk``      500 ps   beat offered
``grid_tuser``      in    1       ``clk``      500 ps   header beat
``grid_tlast``      in    1       ``clk``      500 ps   last beat of a packet
``grid_tready``     out   1       ``clk``      500 ps   loader takes a beat at an edge where valid and
                                                        ready are both high
``ring_in_valid``   in    1       ``ring_clk`` 4 ns     ring word present
``ring_in_start``   in    1       ``ring_clk`` 4 ns     first word of a frame
``ring_in_data``    in    16      ``ring_clk`` 4 ns     ring word
``ring_out_valid``  out   1       ``ring_clk`` 4 ns     ring word present
``ring_out_start``  out   1       ``ring_clk`` 4 ns     first word of a frame
``ring_out_data``   out   16      ``ring_clk`` 4 ns     ring word, zero while ``ring_out_valid`` is low
``mbist_en``        in    1       none         async    run memory BIST while high
``mbist_done``      out   1       ``clk``      500 ps   BIST sequence and results complete
``mbist_fail``      out   1       ``clk``      500 ps   OR of the 32 bank fail bits
``test_mode``       in    1       none         static   reserved, read by no logic
``scan_en``         in    1       ``clk``,     450 ps   scan shift enable and test enable of every clock
                                  ``ring_clk``          gate, 0 in func and bist
``scan_in[3:0]``    in    4       ``clk``      500 ps   inputs of scan chains 0 to 3
``scan_out[3:0]``   out   4       ``clk``      500 ps   outputs of scan chains 0 to 3
``scan_in[4]``      in    1       ``ring_clk`` 4 ns     input of scan chain 4
``scan_out[4]``     out   1       ``ring_clk`` 4 ns     output of scan chain 4
=================== ===== ======= ============ ======== ====================================================

``scan_en`` is 0 in the functional and BIST modes. In scan shift it is launched on the rising edge of the shift
clocks, like ``scan_in``, and may change from 0 to 450 ps after the mean arrival of each clock, ``clk`` and
``ring_clk``. It is timed from there into every flop and clock gate of both clocks, those of the lanes included.

``test_mode`` has no function. No register or gate of either level reads it, and it may be tied to either
level. The port stays in the pin list of both levels. The constraints set it to 1 in scan shift and to 0 in
the other modes, which only names the mode.

Every output comes from a register or from a register gated by the reset register of its unit. The values of
the outputs while their domain is in reset are given below. The edges at which a reset takes effect are given in
*Specification*, section 6.

=============================================== =====================================================
Output                                          Value while its domain is in reset
=============================================== =====================================================
``pulse_ready``, ``grid_tready``                0 from the first edge at which the port logic is in
                                                reset
``drive_valid``                                 0
``drive_red``, ``drive_green``, ``drive_blue``  0
``mbist_done``, ``mbist_fail``                  0
``ring_out_valid``, ``ring_out_start``          0 during ring reset
``ring_out_data``                               0 during ring reset
``scan_out``                                    follows the last flop of its chain
=============================================== =====================================================

``pulse_ready`` and ``grid_tready`` depend only on registered state, never on ``pulse_valid`` or
``grid_tvalid``, and an offer may change or be withdrawn before it is taken. A pulse taken at edge ``t`` leaves
as a drive code with ``drive_valid`` high in the cycle that ends with edge ``t + 20``, on every lane. A pulse
whose four corner knots include one that fails the parity check is blanked. It leaves at the same edge with
``drive_valid`` high and all three drive codes zero, and sets the lane's bit of ``STATUS.parity_error``
(*Specification*, section 2.3). A blanked code meets ``drive_ready`` like any other. The ring
framing and forwarding rules are given in *Specification*, section 4.1, and the loader's packet rules in
section 3.

2 Lane Ports
------------

The lane partition ``buc_lane`` has the ports below. Every input is captured in a register next to its pin and
every output comes from a register, so the lane's constraints give each side of the boundary half of the 1 ns
period (500 ps). The lane runs on ``clk`` alone.

======================= ===== ===== ==================================================================
Port                    Dir   Width Function
======================= ===== ===== ==================================================================
``clk``                 in    1     core clock
``rst_n``               in    1     core reset, active low, synchronous to ``clk``, registered at the
                                    pin, so the lane's registers reset at the second edge that sees it
                                    low
``pulse_valid``         in    1     pulse present, taken at every edge where it is high
``pulse_x``             in    16    mirror x position
``pulse_y``             in    16    mirror y position
``pulse_red``           in    12    red intensity
``pulse_green``         in    12    green intensity
``pulse_blue``          in    12    blue intensity
``drive_valid``         out   1     drive code present for one cycle, in the cycle that ends 15 edges
                                    after the edge that took its pulse, also for a blanked pulse
``drive_red``           out   12    red drive code, zero while ``drive_valid`` is low and for a blanked
                                    pulse
``drive_green``         out   12    green drive code, zero while ``drive_valid`` is low and for a blanked
                                    pulse
``drive_blue``          out   12    blue drive code, zero while ``drive_valid`` is low and for a blanked
                                    pulse
``cfg_write``           in    1     configuration write, at most one a cycle (section 4)
``cfg_address``         in    4     configuration register
``cfg_data``            in    16    configuration data
``knot_valid``          in    1     knot write offered, taken at every edge where it is high
``knot_index``          in    10    knot index, 32 row + column
``knot_data``           in    64    knot word
``knot_credit``         out   1     high for one cycle for each knot written to its bank, in the cycle
                                    after the writing edge
``mbist_en``            in    1     collars own the banks from the second edge that sees it high
``mbist_command``       in    11    BIST command (section 5)
``mbist_fail``          out   4     sticky fail bit of bank ``b`` on bit ``b``
``status_parity_error`` out   1     sticky knot parity error, set by each pulse that is blanked because a
                                    corner knot fails parity
``test_mode``           in    1     reserved, read by no logic
``scan_en``             in    1     scan shift enable and test enable of every clock gate
``scan_in``             in    4     inputs of the lane's scan chains 0 to 3
``scan_out``            out   4     outputs of the lane's scan chains 0 to 3
======================= ===== ===== ==================================================================

Bank ``b`` is bank ``{row[0], column[0]}`` of *Specification*, section 2.3. Every knot passes through the lane's
write buffer, which holds four. The sender must therefore never have more than four knots sent and not yet
returned by ``knot_credit``. The top's loader keeps this count for every lane.

3 Ring Registers
----------------

Registers are 32 bits wide and addressed by the 10-bit address of a ring frame. Reads of an unmapped address and
of a command register return zero. Writes to an unmapped or read-only address are served (done is set) and
change nothing. The register map is given below.

=============== ======== ====== =========== ===========================================================
Address         Name     Access Default     Function
=============== ======== ====== =========== ===========================================================
0x000           ID       RO     0x42554308  block identity, low byte ``LANES``
0x001           SCRATCH  RW     0x00000000  ring-side register for ring tests, not copied
0x004           ARM      WO     none        [7:0] lanes to arm
0x005           DISARM   WO     none        [7:0] lanes to disarm
0x006           CLEAR    WO     none        [7:0] lanes whose overrun, drop count and parity flags clear,
                                            [8] loader error
0x008           STATUS   RO     none        status word, fields below
0x009           MBIST    RO     0x00000000  fail bit ``4 l + b`` for bank ``b`` of lane ``l``
0x010 + l       DROPS    RO     0x00000000  [15:0] drop counter of lane ``l``
0x100 + 16 l    ORIGIN_X RW     0x00000000  [15:0] x origin of lane ``l``
0x101 + 16 l    ORIGIN_Y RW     0x00000000  [15:0] y origin
0x102 + 16 l    SCALE_X  RW     0x00000800  [15:0] x scale, U4.12 (0x0800 is 0.5)
0x103 + 16 l    SCALE_Y  RW     0x00000800  [15:0] y scale, U4.12
0x104 + 16 l    ENABLE   RW     0x00000000  [0] lane enable
=============== ======== ====== =========== ===========================================================

Bits [31:16] of the lane registers, and [31:1] of ``ENABLE``, read as zero and ignore writes. Addresses
``0x105 + 16 l`` to ``0x10F + 16 l`` and from 0x180 up are unmapped. ``STATUS`` reads 0x00000001 while the core
is in reset and 0x00000000 after either reset until the first snapshot has arrived. A ring reset restores the
defaults of ``SCRATCH`` and the lane registers, and a core reset leaves them as they are. The fields of
``STATUS`` are listed below.

======= ================= ============================================================
Bits    Field             Meaning
======= ================= ============================================================
[0]     core_in_reset     core domain in reset, through its own synchronizer
[1]     shadow_valid      the status fields come from a snapshot taken after the last core reset
[2]     mbist_done        BIST complete
[3]     mbist_fail        any bank fail bit set
[4]     loader_error      sticky loader error
[5]     bist_active       BIST active
[15:8]  armed             lane ``l`` armed, enabled and ready for pulses
[23:16] overrun           sticky overrun flag of lane ``l``
[31:24] parity_error      sticky knot parity error of lane ``l``, set by each blanked pulse
======= ================= ============================================================

Every field but ``core_in_reset`` and ``shadow_valid`` reads zero while ``shadow_valid`` is 0, and so do
``MBIST`` and ``DROPS``. ``STATUS``, ``MBIST`` and ``DROPS`` are read from a ring-side shadow of the core status,
which is captured in one ``clk`` cycle and loaded whole. One read therefore returns fields of one snapshot, and
two reads can return different snapshots.

The first ``clk`` edge at which a capture holds the effect of a port event is given below. A read returns a
capture taken at most 160 ns before the edge that took its frame's first word (*Amherstia-BUC Specification*,
section 4.3). Column ``c`` is the lane's column in the floorplan, and a ``CLEAR`` is counted from the edge at
which the core side applies it, which with no transfer in flight comes within 3 ``ring_clk`` cycles of the edge
that takes the frame's last word.

================================================ ================================= ====================
Event, counted from edge ``e``                   Fields                            First capture
================================================ ================================= ====================
code offered with ``drive_ready`` low at ``e``   ``overrun``, ``DROPS``            ``e + 2``
blanked pulse taken at ``e``                     ``parity_error``                  ``e + 9 + c``
bad loader beat taken at ``e``                   ``loader_error``                  ``e + 1``
``pulse_ready`` changed at ``e``                 ``armed``                         ``e + 1``
``CLEAR`` applied at ``e``                       ``overrun``, ``DROPS``,           ``e + 3``
                                                 ``loader_error``
``CLEAR`` applied at ``e``                       ``parity_error``                  ``e + 5``
================================================ ================================= ====================

4 Lane Configuration Bus
------------------------

The top writes lane registers and commands over the lane's ``cfg_*`` pins, one write per cycle at most. A write
presented at edge ``t`` is captured by the lane's pin register and takes effect at edge ``t + 1``. The addresses
are listed below.

=============== ============ ============================================================
``cfg_address`` Register     Effect of a write
=============== ============ ============================================================
0               ORIGIN_X     origin, x
1               ORIGIN_Y     origin, y
2               SCALE_X      scale, x
3               SCALE_Y      scale, y
6               CLEAR        clears the parity-error flag
4, 5, 7 to 15   none         ignored
=============== ============ ============================================================

A core reset returns origin to 0 and scale to 0x0800, the ring defaults. Enable and arm state are held in the top
and never reach the lane.

5 BIST Command
--------------

``mbist_command`` carries one operation per cycle to every collar. The fields are listed below.

====== ========== ===========================================
Bits   Field      Meaning
====== ========== ===========================================
[10]   valid      an operation this cycle
[9]    write      1 writes, 0 reads and compares
[8]    data       the data word is all ones (1) or all zeros
[7:0]  address    word address
====== ========== ===========================================

The collar applies a valid operation to its bank at the first edge after the command reaches its input
register. For a read it compares the bank's output one cycle later with the expected word, and sets its
``mbist_fail`` bit on any difference. A fail bit clears at reset and when the collars take the banks, at the
second edge that sees the lane's ``mbist_en`` high. Commands are ignored while the collars do not own the banks.

6 Concurrent Requests
---------------------

6.1 Register Ring
~~~~~~~~~~~~~~~~~

Frames pass the station one at a time, in the order of the ring. A read samples its register at the edge after
the frame's first word is taken, and a write takes effect at the edge after its last word is taken. The outcomes
where ring accesses meet each other or a transfer are given below.

================================================ ==================================================================
Case                                             Outcome
================================================ ==================================================================
two writes to one register                       served in ring order, and the later value stays and is copied
write, then a read of that register              the read returns the written value, also in the frame right behind
                                                 the write
read of a lane register during its copy          the ring value (the new one), while the lane may still hold the
                                                 old one
write to a register whose copy is in flight      the lane receives the old value, then the new one
status read while the core updates it            a consistent value captured in the core at most 160 ns before the
                                                 edge that took the read frame's first word, never torn
frame with done set or a hop count above 0       forwarded without access
lane register write during a core reset          stored, and copied with every other register after the reset
================================================ ==================================================================

6.2 Commands and Arm State
~~~~~~~~~~~~~~~~~~~~~~~~~~

The outcomes where ``ARM``, ``DISARM``, ``CLEAR`` and register copies meet each other, BIST or a reset are given
below. A lane is armed and enabled when ``STATUS.armed`` reads 1 for it.

================================================ ==================================================================
Case                                             Outcome
================================================ ==================================================================
``ARM`` and earlier register writes              the ``ARM`` takes effect after every earlier write, and every
                                                 pending copy, has reached the lanes
``DISARM`` or ``CLEAR`` and pending copies       the command goes ahead of the pending copies
``ARM`` then ``DISARM`` of one lane              the lane ends disarmed (a pending ``ARM`` is cancelled)
``DISARM`` then ``ARM`` of one lane              the lane ends armed, the ``DISARM`` applied first
``DISARM`` and pulses in flight                  pulses taken before ``pulse_ready`` fell complete, and the next
                                                 copy waits 64 ``clk`` cycles, by which they have left the
                                                 coordinate unit
``ARM`` of a lane whose ``ENABLE`` is 0          the lane is armed, and ``pulse_ready`` rises once ``ENABLE`` 1
                                                 has been copied
``ENABLE`` written 0 on an armed lane            ``pulse_ready`` falls when the copy arrives, the lane stays
                                                 armed and opens again when ``ENABLE`` 1 arrives
configuration write while the lane is armed      each pulse in flight sees the old or the new value of each
                                                 register (order free), so software disarms first
``ARM`` reaching the core during BIST            ignored, the lane stays disarmed
BIST start and armed lanes                       every lane is disarmed
register copy during BIST                        copied to the lanes as usual
command pending or in flight at a core reset     dropped or undone by the reset, and after the reset every lane
                                                 is disarmed and every register is copied again
command while ``STATUS.core_in_reset`` is 1      dropped
command pending or in flight at a ring reset     applied if the core has already seen it, else dropped, and after
                                                 the reset every lane is disarmed first and the defaults are
                                                 copied
================================================ ==================================================================

6.3 Knot Banks and Loader
~~~~~~~~~~~~~~~~~~~~~~~~~

The outcomes where knot writes meet pulse reads, BIST, each other or a reset are given below.

================================================ ==================================================================
Case                                             Outcome
================================================ ==================================================================
knot write and pulse read in one lane            the write waits in the buffer for a cycle in which the lane reads
                                                 no bank, and the pulse reads what the bank holds in its read
                                                 cycle (the old knot if the write is still buffered)
lane taking a pulse in every cycle               its knots wait, and once its four credits are spent
                                                 ``grid_tready`` falls while the loader serves that lane, which
                                                 holds the whole stream until the pulses pause
two knots to one index                           written in arrival order, the later one stays
header in mid-packet                             not written, loader error, rest of the packet discarded
knot beat before the first header                dropped without error while the loader is in sync after a core
                                                 reset
core reset in mid-packet                         knots already in a lane's buffer may still be written, and the
                                                 loader enters sync and drops knot beats until the next header
BIST started during a packet                     ``grid_tready`` falls at edge ``b0 + 2`` (*Specification*, section
                                                 5), beats already taken are written during the drain, the march
                                                 then overwrites every word, and the packet resumes after BIST
lattice after a complete BIST run                every word is zero, which fails the parity check and would blank
                                                 every pulse, so the lattice is loaded again before the lanes are
                                                 armed
================================================ ==================================================================

6.4 Memory BIST
~~~~~~~~~~~~~~~

The outcomes where a BIST run meets pulses, its own enable or a reset are given below.

================================================ ==================================================================
Case                                             Outcome
================================================ ==================================================================
BIST started during pulse traffic                ``pulse_ready`` falls at edge ``b0 + 2`` (*Specification*, section
                                                 5), accepted pulses complete with the old lattice, then the march
                                                 starts
``mbist_en`` low in the march or results         commands stop, the collars release the banks 16 cycles later, and
                                                 the fail bits found so far stay
``mbist_en`` low during the drain                accepted pulses complete with the lattice, the collars hold the
                                                 banks for the last 8 of the 16 retire cycles, which clears the
                                                 fail bits of the previous run, and the lattice stays as it was
``mbist_en`` high again before the 16 cycles end a new run with a new drain starts after them, and ``mbist_done``
                                                 is first sampled high at edge ``d0 + 2660`` (*Specification*,
                                                 section 5)
core reset during a run                          the run ends and the fail bits clear, and a new run with a new
                                                 drain starts after the reset if ``mbist_en`` is still high, with
                                                 ``mbist_done`` first sampled high at edge ``r0 + 2644``
read of ``MBIST`` during a run                   the fail bits as they stand, cleared when the march starts
================================================ ==================================================================

6.5 Resets
~~~~~~~~~~

The outcomes where transfers meet a reset of one domain are given below. The reset timing is given in
*Specification*, section 6.

================================================ ==================================================================
Case                                             Outcome
================================================ ==================================================================
pulse offered during a core reset                not taken, ``pulse_ready`` is 0
pulses in flight at a core reset                 lost, with every drive code due after the reset reaches the port
                                                 logic
beat offered during a core reset                 not taken, ``grid_tready`` is 0
ring frame during a core reset                   served, and status reads return ``core_in_reset`` 1 and zero
                                                 fields
ring frame during a ring reset                   lost, ``ring_out_valid`` stays 0
ring write and ring reset in one frame           the frame is discarded whole and the register keeps its default
frame complete just before a ring reset          may leave the station as a fragment of one or two words, which the
                                                 next station discards
pulse traffic during a ring reset                the lanes keep running with their configuration until the
                                                 ``DISARM`` that follows the reset
end of both resets                               free in order, and the lanes hold the defaults, disarmed, once the
                                                 copy is complete
================================================ ==================================================================

6.6 Drive Codes and Flags
~~~~~~~~~~~~~~~~~~~~~~~~~

The outcomes where drive codes, error events and ``CLEAR`` meet on a flag or counter are given below.

================================================ ==================================================================
Case                                             Outcome
================================================ ==================================================================
drive code offered with ``drive_ready`` low      dropped, overrun flag set, drop counter up by one (holds at 65535)
pulse with a corner knot that fails parity       leaves valid at its fixed latency with all three codes zero, and
                                                 sets the parity flag
blanked code offered with ``drive_ready`` low    dropped and counted as an overrun like any other code, and the
                                                 parity flag is set all the same
``CLEAR`` and a drop in the same cycle           the flag and counter clear and the drop is not counted
``CLEAR`` and a parity error together            the flag stays set
``CLEAR`` and a loader error together            the flag stays set
================================================ ==================================================================

6.7 Lane Pins
~~~~~~~~~~~~~

The top never presents the cases below at a lane's pins, but a lane driven alone gives these outcomes.

================================================ ==================================================================
Case                                             Outcome
================================================ ==================================================================
knot offered while the collars own the banks     held in the buffer and written after ``mbist_en`` falls
pulse offered while the collars own the banks    processed with whatever the banks return, so its drive code is
                                                 undefined
fifth knot sent before a credit returns          corrupts the write buffer, not allowed
================================================ ==================================================================

7 The 1100 MHz Grade
--------------------

The 1100 MHz grade (levels ``buc_1100`` and ``buc_lane_1100``) has the ports, registers, functions and outcomes
of sections 1 to 6, with ``clk`` at 0.909 ns. Where those sections give a figure that follows the 1 ns period, the
grade's figure is the one given here. The top's port budgets are absolute, so every port group keeps its budget
and less of the cycle is left inside the block. The scan ports 0 to 3 alone take a smaller budget than in
release 1.3 (*Amherstia-BUC Specification*, section 11).

The grade's timing figures are listed below against those of release 1.3. The last column gives the part of the
port's clock cycle left inside the block at the grade's periods.

================================================ ============= ============== ============
Figure                                           Release 1.3   1100 MHz grade Left inside
================================================ ============= ============== ============
``clk`` period, func and bist                    1.000 ns      0.909 ns
``clk`` and ``ring_clk`` period, scan shift      10 ns         10 ns
``ring_clk`` period, func and bist               10 ns         10 ns
lane ports, each side of the boundary            500 ps        454.5 ps       454.5 ps
``rst_n``, ``ring_rst_n`` and ``mbist_en`` bound 1 ns          909 ps
crossings ``clk`` to ``ring_clk``, both ways     1 ns          909 ps
``scan_en`` at the other clock's flops, shift    2 ns          2 ns
``pulse_*``, ``pulse_ready``                     450 ps        450 ps         459 ps
``drive_*``, ``drive_ready``                     550 ps        550 ps         359 ps
``grid_*``, ``grid_tready``                      500 ps        500 ps         409 ps
``mbist_done``, ``mbist_fail``                   500 ps        500 ps         409 ps
``scan_in[3:0]``, ``scan_out[3:0]``              500 ps        450 ps         459 ps
``scan_en``, scan shift                          450 ps        450 ps         9.55 ns
``ring_*``, ``scan_in[4]``, ``scan_out[4]``      4 ns          4 ns           6 ns
latency at the top's ports                       20 cycles     20 cycles
latency across a lane                            15 cycles     15 cycles
throughput per lane                              1 pulse a     1 pulse a
                                                 cycle         cycle
================================================ ============= ============== ============

The latency is counted as in section 1. A pulse taken at edge ``t`` leaves with ``drive_valid`` high in the
cycle that ends with edge ``t + 20``, 18.18 ns later, on every lane. Across a lane the count is 15 edges, as in
section 2.

8 The Six-Lane Derivative
-------------------------

The six-lane derivative (sign-off level ``buc6``) has the ports, registers, functions and outcomes of sections 1 to
6, with ``L`` (``LANES``) at 6. Its top module is ``buc``, and its clocks, modes and port prefixes are those of
release 1.3. Where those sections give a figure that follows the lane count, the derivative's figure is the one
given here. The derivative is not a drop-in for release 1.3.

The port vectors that follow the lane count are listed below with their widths. Lane ``l`` uses the same bit slices
as in section 1, and every other port keeps its width and function. ``mbist_fail`` is the OR of the 24 bank fail
bits.

================================================ ============ ============
Port                                             Release 1.3  Derivative
================================================ ============ ============
``pulse_valid``, ``pulse_ready``                 8            6
``pulse_x``, ``pulse_y``                         128          96
``pulse_red``, ``pulse_green``, ``pulse_blue``   96           72
``drive_valid``, ``drive_ready``                 8            6
``drive_red``, ``drive_green``, ``drive_blue``   96           72
================================================ ============ ============

Every port keeps its budget of section 1, measured in the same way from the mean clock arrival at the block's port
registers. The latency at the ports is 20 cycles on every lane and the latency across a lane is 15, as in sections
1 and 2, and each lane takes up to one pulse per cycle.

The block differs from release 1.3 at its pins as listed below. The north pins carry the same ports in the same
order, and they now stand at the mouth of the channel between lane columns 0 and 1, since a row of three lanes has
no centre channel. The pin edges and layers are given in *Amherstia-BUC Integration Notes*, section 13.

====================== ================================== ========================================
Item                   Release 1.3                        Derivative
====================== ================================== ========================================
outline                559.548 x 185.760 um               424.548 x 185.760 um
lanes                  8 in two rows of four              6 in two rows of three
west pins              560                                420
east pins              304                                228
north pins             123, from x 268.624 to 290.896 um, 123, from x 133.520 to 155.920 um,
                       ``clk`` at 279.504 um              ``clk`` at 144.528 um
bumps                  44 (22 ``VDD``, 22 ``VSS``)        32 (16 ``VDD``, 16 ``VSS``)
====================== ================================== ========================================

The registers whose content follows the lane count are listed below. Bits and addresses named zero or unmapped read
as zero and ignore writes, as section 3 gives for unmapped addresses, and every other register is as in section 3.

============= =============== ============================== ==============================================
Address       Name            Release 1.3                    Derivative
============= =============== ============================== ==============================================
0x000         ID              0x42554308                     0x42554306
0x004         ARM             [7:0] lanes to arm             [5:0] lanes to arm
0x005         DISARM          [7:0] lanes to disarm          [5:0] lanes to disarm
0x006         CLEAR           [7:0] lanes, [8] loader error  [5:0] lanes, [8] loader error
0x008         STATUS          armed [15:8], overrun [23:16], armed [13:8], overrun [21:16], parity_error
                              parity_error [31:24]           [29:24], and [15:14], [23:22] and [31:30] zero
0x009         MBIST           fail bits [31:0]               fail bits [23:0], and [31:24] zero
0x010 + l     DROPS           l from 0 to 7                  l from 0 to 5, and 0x016 and 0x017 unmapped
0x100 + 16 l  lane registers  l from 0 to 7, unmapped from   l from 0 to 5, unmapped from 0x160 up
                              0x180 up
============= =============== ============================== ==============================================

The identity keeps the rule of section 3, with the lane count in its low byte. The header rule of *Amherstia-BUC
Specification*, section 3.1, takes a lane below ``LANES``, so a header naming lane 6 or 7 is a bad header. A full
register copy completes within 254 ``ring_clk`` cycles (2.54 us) in place of 334.

The outcomes that the derivative adds to section 6 are listed below.

================================================ ==================================================================
Case                                             Outcome
================================================ ==================================================================
command with bit 6 or 7 set                      bits 6 and 7 are ignored, and the lanes named by bits 0 to 5 are
                                                 served as in section 6.2
``ARM`` or ``DISARM`` of lanes 6 and 7 alone     no lane changes its arm state, and ``pulse_ready`` stays as it was
``CLEAR`` of lanes 6 and 7 alone                 no flag or counter clears, and the loader error stays set unless
                                                 bit 8 is also set
header naming lane 6 or 7                        a bad header, which sets the loader error, writes no knot and
                                                 discards the rest of the packet up to ``grid_tlast``
access to a register of lane 6 or 7              served (done is set), a write changes nothing and a read returns
                                                 zero
================================================ ==================================================================

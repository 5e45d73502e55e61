=========================
Amherstia-BUC Interface
=========================

1 Top Ports
-----------

The top-level module ``buc`` has the ports below. ``L`` is ``LANES`` (8). Lane ``l`` uses bits
``[16l+15:16l]`` of ``pulse_x`` and ``pulse_y`` and bits ``[12l+11:12l]`` of the intensity and drive-code
buses. Budgets are the share of the 1 ns period that lies outside the block, on each side of the port, measured
from the mean clock arrival at the port registers.

=================== ===== ======= ========== ======== =====================================================
Port                Dir   Width   Clock      Budget   Function
=================== ===== ======= ========== ======== =====================================================
``clk``             in    1       none       none     core clock, 1 GHz
``rst_n``           in    1       none       async    core reset, active low (specification, section 6)
``ring_clk``        in    1       none       none     register ring clock, 100 MHz
``ring_rst_n``      in    1       none       async    ring reset, active low
``pulse_valid``     in    L       ``clk``    450 ps   pulse offered, per lane
``pulse_ready``     out   L       ``clk``    450 ps   pulse taken where valid and ready are both high
``pulse_x``         in    16 L    ``clk``    450 ps   mirror x position
``pulse_y``         in    16 L    ``clk``    450 ps   mirror y position
``pulse_red``       in    12 L    ``clk``    450 ps   red intensity
``pulse_green``     in    12 L    ``clk``    450 ps   green intensity
``pulse_blue``      in    12 L    ``clk``    450 ps   blue intensity
``drive_valid``     out   L       ``clk``    550 ps   drive code offered for one cycle
``drive_ready``     in    L       ``clk``    550 ps   serializer ready; a code offered while low is dropped
``drive_red``       out   12 L    ``clk``    550 ps   red drive code, zero while ``drive_valid`` is low
``drive_green``     out   12 L    ``clk``    550 ps   green drive code, zero while ``drive_valid`` is low
``drive_blue``      out   12 L    ``clk``    550 ps   blue drive code, zero while ``drive_valid`` is low
``grid_tdata``      in    64      ``clk``    500 ps   header or knot word
``grid_tvalid``     in    1       ``clk``    500 ps   beat offered
``grid_tuser``      in    1       ``clk``    500 ps   header beat
``grid_tlast``      in    1       ``clk``    500 ps   last beat of a packet
``grid_tready``     out   1       ``clk``    500 ps   beat taken where valid and ready are both high
``ring_in_valid``   in    1       ring_clk   4 ns     ring word present
``ring_in_start``   in    1       ring_clk   4 ns     first word of a frame
``ring_in_data``    in    16      ring_clk   4 ns     ring word
``ring_out_valid``  out   1       ring_clk   4 ns     ring word present
``ring_out_start``  out   1       ring_clk   4 ns     first word of a frame
``ring_out_data``   out   16      ring_clk   4 ns     ring word
``test_mode``       in    1       none       static   scan test; high in shift, read by no logic
``scan_en``         in    1       both       static   scan shift enable, also the clock gates' test enable
``scan_in``         in    5       both       scan     chains 0 to 3 on ``clk``, chain 4 on ``ring_clk``
``scan_out``        out   5       both       scan     chain outputs
``mbist_en``        in    1       none       async    run memory BIST while high
``mbist_done``      out   1       ``clk``    static   BIST sequence and results complete
``mbist_fail``      out   1       ``clk``    static   OR of the 32 bank fail bits
=================== ===== ======= ========== ======== =====================================================

2 Lane Ports
------------

The lane partition ``buc_lane`` has the ports below, all on its long edge facing the spine. Every input is
captured in a register next to its pin and every output comes from a register, so each side of the boundary
owns half the period.

======================= ===== ===== ==========================================================================
Port                    Dir   Width Function
======================= ===== ===== ==========================================================================
``clk``                 in    1     core clock
``rst_n``               in    1     synchronous core reset from the top's reset tree, active low
``pulse_valid``         in    1     pulse present
``pulse_x``             in    16    mirror x position
``pulse_y``             in    16    mirror y position
``pulse_red``           in    12    red intensity (also ``pulse_green``, ``pulse_blue``)
``drive_valid``         out   1     drive code present, 15 cycles after its pulse entered the lane
``drive_red``           out   12    red drive code, zero while invalid (also ``drive_green``, ``drive_blue``)
``cfg_write``           in    1     configuration write
``cfg_address``         in    4     configuration register (table in section 4)
``cfg_data``            in    16    configuration data
``knot_valid``          in    1     knot write
``knot_index``          in    10    knot index, 32 row + column
``knot_data``           in    64    knot word
``knot_credit``         out   1     one-cycle pulse per knot written to its bank
``mbist_en``            in    1     collars own the banks
``mbist_command``       in    11    BIST command (table in section 5)
``mbist_fail``          out   4     sticky fail bit per bank
``status_parity_error`` out   1     sticky knot parity error
``test_mode``           in    1     scan test
``scan_en``             in    1     scan shift enable
``scan_in``             in    4     scan chain inputs
``scan_out``            out   4     scan chain outputs
======================= ===== ===== ==========================================================================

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
0x006           CLEAR    WO     none        [7:0] lanes whose overrun, drop count and parity flags clear; [8] loader error
0x008           STATUS   RO     0x00000000  status word, fields below
0x009           MBIST    RO     0x00000000  fail bit ``4 l + b`` for bank ``b`` of lane ``l``
0x010 + l       DROPS    RO     0x00000000  [15:0] drop counter of lane ``l``
0x100 + 16 l    ORIGIN_X RW     0x00000000  [15:0] x origin of lane ``l``
0x101 + 16 l    ORIGIN_Y RW     0x00000000  [15:0] y origin
0x102 + 16 l    SCALE_X  RW     0x00000800  [15:0] x scale, U4.12 (0x0800 is 0.5)
0x103 + 16 l    SCALE_Y  RW     0x00000800  [15:0] y scale, U4.12
0x104 + 16 l    ENABLE   RW     0x00000000  [0] lane enable
=============== ======== ====== =========== ===========================================================

Bits [31:16] of the lane registers, and [31:1] of ``ENABLE``, read as zero and ignore writes. The fields of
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
[31:24] parity_error      sticky knot parity error of lane ``l``
======= ================= ============================================================

Every field but ``core_in_reset`` and ``shadow_valid`` reads zero while ``shadow_valid`` is 0.

4 Lane Configuration Bus
------------------------

The top writes lane registers and commands over the lane's ``cfg_*`` pins, one write per cycle at most. The
addresses are listed below.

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
``mbist_fail`` bit on any difference. The fail bits clear when ``mbist_en`` rises and at reset. Commands while
``mbist_en`` is low are ignored.

6 Concurrent Requests
---------------------

The outcome where two requests meet on one address or resource is given below.

================================================ ==================================================================
Case                                             Outcome
================================================ ==================================================================
knot write and pulse read on one bank            the write waits in the buffer for a cycle without a read; the pulse
                                                 reads what the bank holds in its read cycle (old knot if the write
                                                 is still buffered)
two knots to one index                           written in arrival order, the later one stays
header in mid-packet                             not written, loader error, rest of the packet discarded
core reset in mid-packet                         loader enters sync and drops knot beats until the next header
ring write to a register whose copy is in flight the lane receives the old value, then the new one
``ARM`` and earlier register writes              the ``ARM`` takes effect after every earlier write has reached the lane
``DISARM`` or ``CLEAR`` and pending copies       the command goes ahead of the pending copies
``ARM`` then ``DISARM`` of one lane              the lane ends disarmed
``CLEAR`` and a drop in the same cycle           the flag and counter clear and the drop is not counted
``CLEAR`` and a parity or loader error together  the flag stays set
configuration write while the lane is armed      each pulse in flight sees the old or the new value of each register
                                                 (order free); disarm first
BIST started during pulse traffic                ``pulse_ready`` falls at once, accepted pulses complete with the old
                                                 lattice, then the march starts
BIST started during a packet                     ``grid_tready`` falls; the packet resumes after BIST
BIST ended early by ``mbist_en`` low             commands stop; the collars release the banks 16 cycles later
status read while a counter steps                a consistent value captured at most 160 ns before the read
ring write and ring reset in one frame           the frame is discarded whole; the register keeps its default
drive code offered with ``drive_ready`` low      dropped, overrun flag set, drop counter up by one (holds at 65535)
================================================ ==================================================================

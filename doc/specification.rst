====================================================
Amherstia-BUC Scan Brightness Uniformity Compensator
====================================================

Specification
=============

1 Design
--------

Amherstia-BUC sits between the scan-timing generator of a laser-scanning AR display processor and the
laser-driver serializers. The chip drives two projectors of four emitter clusters each. Every cluster has its
own lane, and each lane takes up to one pulse per cycle. For each pulse the lane turns the mirror position into
a cell of a 32 x 32 calibration lattice, reads the cell's four corner knots, interpolates six calibration
fields bilinearly, multiplies them into one gain per color and applies the gains to the pulse's red, green and
blue 12-bit intensities. The drive code leaves the block a fixed 20 cycles after the pulse entered it, on every
lane.

The block is built in ASAP7 at 1.0 GHz as one top level (``buc``) and ``LANES`` copies of one hardened lane
partition (``buc_lane``). ``LANES`` is 8. Each lane holds its lattice in four ``fakeram_256x64`` single-port
SRAMs. The top holds the pulse distribution and drive-code collection pipelines, the grid loader, the register
ring station and the memory BIST controller.

The top-level units are listed below in data-flow order.

====================== =========================================================================
Unit                   Function
====================== =========================================================================
pulse distribution     west port registers, spine stages to each lane, ``pulse_ready`` registers
drive collection       spine stages from each lane, east port registers, overrun and drop counts
grid loader            header check, knot write bus, per-lane credits, length check
register ring          ring station, register file, transfer and snapshot units (``ring_clk``)
memory BIST controller March C- sequencer, command broadcast, result collection
====================== =========================================================================

The lane units are listed below in data-flow order.

====================== =========================================================================
Unit                   Function
====================== =========================================================================
coordinate             offset, scale, clamp, cell index and fraction per axis
knot store             corner addresses, four banks with BIST collars, four-entry write buffer
corner steer           banks into corner order, knot parity check
interpolate            bilinear interpolation of six fields, along x then along y
gain                   field products, color gain and intensity, rounding and saturation
config                 origin and scale per axis, written over the ``cfg_*`` bus
====================== =========================================================================

Ports and registers are given in the document *Amherstia-BUC Interface*. This document gives the function,
the arithmetic, the timing of resets and modes, and the physical plan.

2 Pulse Processing
------------------

2.1 Notation
~~~~~~~~~~~~

All quantities are unsigned integers unless marked signed. ``>>`` is a shift toward minus infinity of an exact
integer value, ``a[m:n]`` is a bit field, and ``min`` and ``max`` act on integers. Fixed-point formats are
written Um.n (m integer bits, n fraction bits).

2.2 Coordinate
~~~~~~~~~~~~~~

Each axis is handled alike, with the pulse's ``pulse_x`` and the lane's ``ORIGIN_X`` and ``SCALE_X`` for x, and
``pulse_y``, ``ORIGIN_Y`` and ``SCALE_Y`` for y. The scale is U4.12.

.. code-block:: text

   d     = x - ORIGIN_X                       signed, 17 bits
   p     = d * SCALE_X                        signed, 33 bits
   u     = p >> 12                            signed, 21 bits
   uc    = min(max(u, 0), 31743)              15 bits, 31743 = 31 x 1024 - 1
   cx    = uc[14:10]                          cell column, 0 to 30
   fx    = uc[9:0]                            U0.10 fraction

One lattice cell is 1024 units of ``uc``. The clamp holds every pulse inside cells 0 to 30, so the far corner of
a cell is at most knot 31 and no corner address wraps. A pulse beyond the east or north edge of the lattice takes
cell 30 with fraction 1023. The y axis gives the cell row ``cy`` and fraction ``fy`` in the same way.

2.3 Knots and Banks
~~~~~~~~~~~~~~~~~~~

The lattice has 32 rows and 32 columns of knots. Knot (row r, column c) has the index ``32 r + c``, as used by
the grid loader. It lies in bank ``{r[0], c[0]}`` at word ``{r[4:1], c[4:1]}``. The four corners of a cell
therefore always lie in four different banks, and all four banks are read in the same cycle.

A knot word holds six U1.9 fields and four parity bits. The fields are listed below.

============ ========== ======================
Bits         Field      Format
============ ========== ======================
[9:0]        dwell      U1.9, 512 = 1.0
[19:10]      velocity   U1.9
[29:20]      density    U1.9
[39:30]      red gain   U1.9
[49:40]      green gain U1.9
[59:50]      blue gain  U1.9
[63:60]      parity     odd, one bit per group
============ ========== ======================

Parity bit ``60 + i`` (i from 0 to 3) makes the sixteen bits ``{word[60+i], word[15i+14:15i]}`` hold an odd
number of ones. An all-zero or all-one word fails the check. A failed check in any of the four corners sets the
lane's sticky parity-error flag and blanks the pulse, which leaves at its fixed latency with ``drive_valid`` high
and all three drive codes zero. A pulse whose four corners pass is processed as section 2.5 gives.

Blanking replaces the rule of release 1.2, under which such a pulse was processed with the fields as read. A
corrupted field can hold any value, and the product of the six fields reaches a gain of almost 16. One flipped top
bit of a U1.9 gain field takes it from 1.0 to 2.0 and doubles the pulse's drive code. In a scanned-laser display a
pulse brighter than its calibration is a failure that the eye-safety case cannot accept, while a dark pulse is a
blemish of one pixel.

The corners of cell (cy, cx) are named as follows.

====== ================== ====================
Corner Knot (row, column) Bank
====== ================== ====================
k00    (cy, cx)           {cy[0], cx[0]}
k01    (cy, cx + 1)       {cy[0], not cx[0]}
k10    (cy + 1, cx)       {not cy[0], cx[0]}
k11    (cy + 1, cx + 1)   {not cy[0], not cx[0]}
====== ================== ====================

Bank ``{br, bc}`` is read at row ``cy`` if ``cy[0] = br``, else at ``cy + 1``, and at column ``cx`` if
``cx[0] = bc``, else at ``cx + 1``. Corner ``k`` comes from bank ``k xor {cy[0], cx[0]}``, which is the steer
into corner order.

2.4 Interpolation
~~~~~~~~~~~~~~~~~

Each of the six fields is interpolated alike. With ``a``, ``b``, ``c`` and ``d`` the field in k00, k01, k10 and
k11:

.. code-block:: text

   top = (1024 a + (b - a) fx + 128) >> 8     U1.11, at most 4092
   bot = (1024 c + (d - c) fx + 128) >> 8     U1.11
   v   = (1024 top + (bot - top) fy + 512) >> 10   U1.11, at most 4092

The differences are signed. Every sum inside the parentheses is a convex combination and never negative. The
results are named ``dwell``, ``velocity``, ``density``, ``gain_red``, ``gain_green`` and ``gain_blue``.

2.5 Gain and Drive Code
~~~~~~~~~~~~~~~~~~~~~~~

Each product is rounded half up to 11 fraction bits. The color ``k`` stands for red, green and blue, and
``intensity_k`` is the pulse's 12-bit intensity of that color.

.. code-block:: text

   g1      = (dwell * velocity + 1024) >> 11        U2.11, at most 8176
   g2      = (g1 * density + 1024) >> 11            U3.11, at most 16336
   g3_k    = (g2 * gain_k + 1024) >> 11             U4.11, at most 32640
   drive_k = min((g3_k * intensity_k + 1024) >> 11, 4095)

A knot whose six fields are all 512 (1.0) leaves the intensity unchanged. ``drive_k`` is the 12-bit drive code.
A pulse blanked for a parity fault (section 2.3) has ``drive_k = 0`` for every color.

2.6 Pipeline and Latency
~~~~~~~~~~~~~~~~~~~~~~~~

The latency is 20 cycles on every lane: a pulse taken at the clock edge ``t`` (``pulse_valid`` and
``pulse_ready`` both high before it) is offered as a drive code with ``drive_valid`` high in the cycle that ends
with edge ``t + 20``, where the serializer takes it. The specification limit is 25. The stages are listed below,
one clock edge each.

======= ====== ===========================================================================
Stages  Where  Work
======= ====== ===========================================================================
1       top    west port register
c       top    distribution stages to the lane in column c (0 at the west)
1       lane   input register
1       lane   subtract origin
2       lane   multiply by scale, low and high scale bytes, then the sum
1       lane   clamp, index and fraction, bank addresses into the SRAM
1       lane   SRAM read, steer into corner order, register
1       lane   parity check, x differences
1       lane   x multiply-add
1       lane   y difference
1       lane   y multiply-add
1       lane   dwell x velocity
1       lane   x density
1       lane   x color gain
1       lane   x intensity
1       lane   round and saturate, lane output register
3 - c   top    collection stages from the lane in column c
1       top    east port register
20             total
======= ====== ===========================================================================

The lane alone has a latency of 15 cycles from its input pins to its output pins. The bank read stage holds the
SRAM access, the steer and the wire across the bank row in one cycle. The five spare cycles against the limit
are kept for later timing work and are not used.

The parity check gives a fault flag with each pulse. ``corner_fault`` is high when the corner registers hold a
valid pulse and any parity group of its four corners is even. The flag is registered at the end of the parity
check stage and follows the pulse through eight plain registers (``fault_delay``) to the x intensity stage,
where it stands beside the product. The lane output register then loads zero in place of the rounded code, while
``drive_valid`` follows the valid bit as for every pulse, so the latency is unchanged. The eight registers have no
reset and no enable. A core reset flushes them, because no valid pulse enters them while it lasts.

The ``fault_delay`` line must hold exactly as many registers as there are stages from the parity register to the
product register, which is eight in this pipeline. A change that splits a stage between those two registers must
lengthen the line by the same count. A line left short gives the product the flag of the pulse behind it, so a
good pulse is blanked and the faulty one leaves unblanked (*Amherstia-BUC Design Review Record*, section 6, case
G3).

A lane never stalls. The data registers of each stage load only with a valid pulse (clock gating), except the
lane's output registers and the top's east port registers, which load zero in every cycle without a valid code. The drive code outputs of the lane and of the top are therefore zero in every cycle where their
``drive_valid`` is low.

2.7 Drive Codes and Overrun
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A drive code is offered for exactly one cycle. The serializer must be ready in that cycle. A code offered while
``drive_ready`` of its lane is low is dropped: the lane's sticky overrun flag is set and its 16-bit drop counter
counts up, holding at 65535. ``drive_ready`` has no other effect.

2.8 Pulse Ready
~~~~~~~~~~~~~~~

``pulse_ready`` of a lane is a registered status that never depends on ``pulse_valid``. It is high only while all
of the following hold: the core domain is out of reset, the lane's ``ENABLE`` register is 1, the lane is armed, and
memory BIST is inactive. It falls in the cycle after any of these ends. With no transfer in flight, an ``ARM``,
``DISARM`` or ``ENABLE`` write changes ``pulse_ready`` within 3 ``ring_clk`` cycles of the edge that takes its
frame's last word. A lane is armed by an ``ARM`` command over the ring and disarmed by a ``DISARM`` command, by any
core reset and by any memory BIST run. The enable and arm state of every lane is held in the top, next to the
``pulse_ready`` registers, and the lanes hold only their origin and scale. Arming is a command and not a register,
so it is never part of a register copy: after a core reset or a BIST run the lane stays disarmed until a new
``ARM`` command arrives. An ``ARM`` command while BIST is active is ignored.

Every pulse that the top accepts is processed and leaves as a drive code 20 cycles later, whatever happens to
the lane's configuration or arm state meanwhile, unless a core reset intervenes.

3 Grid Loader
-------------

3.1 Packets
~~~~~~~~~~~

Knots are written from the 64-bit AXI4-Stream ``grid_*`` during frame blanking. A packet starts with a header
beat (``grid_tuser`` high) and carries ``count`` knot beats (``grid_tuser`` low), the last with
``grid_tlast``. The header fields are listed below.

========== ========= ====================================================
Bits       Field     Rule
========== ========= ====================================================
[3:0]      lane      below ``LANES``
[13:4]     first     first knot index, 0 to 1023
[24:14]    count     1 to 1024 - first
[63:25]    reserved  zero
========== ========= ====================================================

Knot beat ``k`` (from 0) carries the 64-bit knot word for index ``first + k`` of the named lane. A header that
breaks any rule is bad.

3.2 Loader States
~~~~~~~~~~~~~~~~~

The loader takes a beat in a cycle where ``grid_tvalid`` and ``grid_tready`` are both high. Its behavior by
state is listed below. ``error`` sets the sticky loader error flag.

=========== ============================== ===============================================================
State       Beat                           Outcome
=========== ============================== ===============================================================
sync        knot beat                      dropped without error (left from a packet cut by core reset)
sync, idle  good header without tlast      load
sync, idle  header with tlast              error, idle (no knot can follow)
sync, idle  bad header                     error, idle if tlast, else discard
idle        knot beat                      error, idle if tlast, else discard
load        knot beat, count not reached   written, load; with tlast: error, idle
load        knot beat, count reached       written; idle with tlast, else error and discard
load        header                         not written, error, idle if tlast, else discard
discard     any beat                       dropped, idle after the beat with tlast
=========== ============================== ===============================================================

The loader enters ``sync`` at every core reset, and stays there until a header arrives. Knots written before an
error stay written.

3.3 Ready and Credits
~~~~~~~~~~~~~~~~~~~~~

``grid_tready`` is low during core reset, while memory BIST is active (section 5), and in ``load`` while the
addressed lane has no credit. It is high otherwise, so a packet being discarded drains at one beat per cycle.
``grid_tready`` depends only on registered state, never on ``grid_tvalid``.

The loader holds four credits for each lane. It spends one for each knot sent to the lane and gets it back when the
lane's registered ``knot_credit`` pulse reports that knot written. A lane holds up to four knots in its write
buffer, in order, and writes one to its bank in a cycle in which no pulse reads the banks. A knot in flight can
therefore never find the buffer full, and a lane that takes a pulse in every cycle writes nothing until the pulses
pause. In a lane that takes no pulses, the credit spent by a knot beat taken at edge ``k`` can be spent again by a
beat taken at edge ``k + 7``. One lane therefore takes four knot beats in every 7 cycles, and a packet of a header
and 1,024 knots to such a lane is taken in 1,790 cycles (1.79 us at 1 GHz). A pulse reads the knot that the bank
holds in its read cycle. Two knots to one index are written in the order they arrived.

4 Register Ring
---------------

4.1 Frames
~~~~~~~~~~

The block is one station on a register ring clocked by ``ring_clk``. A frame is three 16-bit words taken on
three consecutive ``ring_clk`` cycles with ``ring_in_valid`` high. The first is marked by ``ring_in_start``.
The frame fields are listed below.

====== ========= ===================================================================
Word   Bits      Field
====== ========= ===================================================================
0      [15]      write (1) or read (0)
0      [14]      done: set by the station that served the frame
0      [13:10]   hops: the frame is for the first station that sees 0
0      [9:0]     register address
1      [15:0]    data[31:16]
2      [15:0]    data[15:0]
====== ========= ===================================================================

A station serves a frame whose done bit is 0 and whose hop count is 0. It writes the register for a write, or
puts the register's value in words 1 and 2 for a read, and sets done. A served write frame leaves with words 1
and 2 as received. It forwards a frame with done 0 and a hop
count above 0 with the count one lower, and forwards a frame with done 1 unchanged.

A frame is complete when its three words arrive on consecutive cycles with ``ring_in_valid`` high and with
``ring_in_start`` only on the first. A frame cut short, by ``ring_in_valid`` low, by a new start marker or by a
reset here or upstream, is discarded whole and never forwarded. Words without a start marker that do not belong
to a frame are ignored, so after a ring reset the station waits for the next start marker.

Each word of a complete frame is driven on ``ring_out_*`` in the cycle that starts three ``ring_clk`` edges
after the edge at which the station took it, so the next station takes it four edges later. A write takes effect
at the edge after the last word is taken. Because a ring reset takes effect at edge ``f0 + 2`` (section 6.3), a
frame that was complete before that can leave the station as a fragment of one or two words, which the next
station discards. ``ring_out_valid``, ``ring_out_start`` and ``ring_out_data`` are
low in every cycle that carries no word, and ``ring_out_valid`` is low during ring reset.

4.2 Transfer Unit
~~~~~~~~~~~~~~~~~

The lane configuration registers live in the ring domain and are copied to the lanes by the transfer unit. A copy
is one request and acknowledge through two-flop synchronizers, with the data held until acknowledged. Commands
(``ARM``, ``DISARM``, ``CLEAR``) travel the same way and are never stored as registers.

The transfer unit follows these rules.

* A register write marks the register for copying. A later write to a register whose copy is in flight marks it
  again, so the lane ends with the last value written.
* ``DISARM`` and ``CLEAR`` go ahead of pending register copies. ``ARM`` goes last: it is sent only once no
  register copy is pending, so a lane is armed only with every earlier register write in place.
* The handshake is four-phase: the ring side raises the request with the data, the core side applies it and
  raises the acknowledge, the ring side drops the request, and the core side drops the acknowledge. A core reset
  withdraws the ring side's request and clears the core half, and the ring side starts no request while it sees
  the core in reset or an acknowledge still high.
* A single copy takes at most 8 ``ring_clk`` cycles, and a ``DISARM`` at most 14 because of its drain. With no
  transfer in flight, a register write reaches its lane within 3 ``ring_clk`` cycles of the edge that takes the
  frame's last word, and commands and ``ENABLE`` reach ``pulse_ready`` within the same bound (section 2.8).
  Pending copies go out in this order: every ``ORIGIN_X`` from lane 0 up, then every ``ORIGIN_Y``, ``SCALE_X``,
  ``SCALE_Y`` and ``ENABLE`` in the same way, so ``ENABLE`` is copied after the origin and scale of every lane.
  Counted from the first ``ring_clk`` edge that sees a reset ended, a full copy completes within
  ``8 x 5 LANES + 14`` cycles, 334 cycles or 3.34 us for eight lanes.
* A ``DISARM`` written while an ``ARM`` for the same lane is still pending cancels that ``ARM``. An ``ARM`` takes
  effect when it reaches the core, and is ignored there while memory BIST is active. Software that arms lanes and
  then starts BIST reads ``STATUS.armed`` first, because an ``ARM`` held behind a full copy can reach the core
  after a short BIST run.
* A ``DISARM`` command drops ``pulse_ready`` of the lanes that it names, and its acknowledge waits 64 ``clk``
  cycles, so every pulse accepted before ``pulse_ready`` fell has passed the coordinate unit before any later
  copy reaches a lane.
* After a ring reset ends, the first transfer is a ``DISARM`` of every lane, and every register is then copied
  with its default value.
* After a core reset ends, every register is copied with its current value. Commands written while the ring side
  sees the core in reset, or pending when it first sees the reset, are dropped.

Once a transfer completes, the lanes' copies equal the ring registers. A configuration write to an armed lane
takes effect between two pulses, and the order against pulses in flight is free: each register of a pulse in
flight can hold its old or its new value. Software disarms a lane before it changes the lane's configuration.

4.3 Snapshot Unit
~~~~~~~~~~~~~~~~~

Status that lives in the core domain (BIST results, armed lanes, overrun flags, drop counters, parity-error and
loader-error flags) is read over the ring from a ring-side shadow. The snapshot unit refreshes the shadow
continuously: it requests a snapshot, the core side captures every status bit in one cycle and holds it until
acknowledged, and the ring side copies it. A value read over the ring was captured in the core at most 16
``ring_clk`` cycles (160 ns) before the edge that took the read frame's first word, and a multi-bit value is
never torn.

The core reset state enters the ring domain through its own two-flop synchronizer, outside the handshake. While
it shows the core in reset, ``STATUS.core_in_reset`` reads 1, ``STATUS.shadow_valid`` reads 0 and every other
status field reads 0, which is the core's own reset state. After the core reset, ``shadow_valid`` rises with the
first complete snapshot.

5 Memory BIST
-------------

The controller runs March C- on all banks of all lanes in parallel, with all-zero and all-one data words. The
march elements are listed below, over the 256 word addresses.

======= ========= ==================
Element Order     Operations
======= ========= ==================
M0      up        write 0
M1      up        read 0, write 1
M2      up        read 1, write 0
M3      down      read 0, write 1
M4      down      read 1, write 0
M5      up        read 0
======= ========= ==================

One operation takes one cycle, so the sequence is 2560 cycles long. ``mbist_en`` is asynchronous and enters the
core through a two-flop synchronizer. With ``b0`` the first ``clk`` edge that samples ``mbist_en`` high,
``pulse_ready`` and ``grid_tready`` fall at edge ``b0 + 2``, so a pulse or a beat can still be taken at that
edge, and ``mbist_done`` rises at edge ``b0 + 2642`` and is first sampled high at edge ``b0 + 2643``. The 2,642
edges are 2 of synchronizer, 64 of drain, 2,560 of march and 16 of command broadcast and result collection.
BIST is then active: every lane is disarmed, and ``pulse_ready`` and ``grid_tready`` stay low until it ends.
The controller waits 64 cycles, by which
every pulse in flight has passed its bank read and every write buffer is empty, hands the banks to the collars
and starts the march. A packet interrupted by BIST resumes when BIST ends.

The controller broadcasts registered commands (valid, write, data, address) to every collar. Each collar applies
them to its bank and compares each read with the expected word, delayed by the read latency, and keeps a sticky
fail bit for its bank. Lanes at different distances from the controller need no alignment. ``mbist_done`` rises
once the march and the result pipeline have finished, and stays high until ``mbist_en`` is seen low.
``mbist_fail`` is the OR of all fail bits. The fail bits are cleared when the collars take the banks and by core
reset, and are readable over the ring (``MBIST``).

When ``mbist_en`` is seen low, the controller stops issuing commands at once and ``mbist_done`` falls. The collars
keep the banks until the last command has retired (16 cycles), and BIST is then inactive. A run stopped during the
drain also waits the 16 cycles, and the collars take the banks only for the last 8 of them, once every pulse
taken before the ports closed has passed its bank read. Taking them clears the fail bits of the previous run. Such
a run issues no command, so the lattice stays as it was. If ``mbist_en`` is still or again high after the
retire, or after a core reset, a new run starts with a new drain. Every lane stays disarmed, with ``pulse_ready``
low, until it is armed over the ring. A run that reaches the march overwrites the lattice, which must then be
loaded again before the lanes are armed.

The ``mbist_done`` of a new run is counted as follows. With ``d0`` the first ``clk`` edge that samples
``mbist_en`` low and ``b0`` the next edge that samples it high, ``mbist_done`` is first sampled high at edge
``d0 + 2660`` or ``b0 + 2643``, whichever is later, so a run restarted before its retire ends completes at
``d0 + 2660``. This holds for a run stopped in the drain, the march or the results. With ``r0`` the first ``clk``
edge that samples ``rst_n`` high while ``mbist_en`` is high, ``mbist_done`` is first sampled high at edge
``r0 + 2644``.

6 Resets
--------

6.1 Reset Scheme
~~~~~~~~~~~~~~~~

Each clock domain has one reset input, ``rst_n`` for ``clk`` and ``ring_rst_n`` for ``ring_clk``. Each enters its
domain through a two-flop synchronizer for both assertion and release, and every register uses a synchronous
reset. Reset assertion is therefore timed as an ordinary path, and no register that drives an SRAM pin changes
inside the SRAM's setup and hold window when a reset arrives. The synchronized core reset reaches the lanes
through one register stage in the top, and each lane registers it at its pin. The core reset takes effect in
every register within 5 ``clk`` edges of the first edge that sees ``rst_n`` low. The synchronizer flops are on
the scan chains like every other register, so scan controls the resets through them and no bypass is needed.

Both clocks must run during either reset. A reset shorter than its minimum length may leave a domain partly
reset, and is not supported.

The minimum lengths are listed below.

============== ==================== ===============================================================
Reset          Minimum low time     Reason
============== ==================== ===============================================================
``rst_n``      40 ns                4 ``ring_clk`` cycles, so that the ring side sees the core reset
``ring_rst_n`` 40 ns                4 ``ring_clk`` cycles, for the synchronizer and the station
============== ==================== ===============================================================

6.2 Core Reset Alone
~~~~~~~~~~~~~~~~~~~~

A core reset clears every core-domain register: the pipelines, the lanes' configuration copies and arm state,
the loader and its credits, the drop counters and flags, and the BIST controller and collars. With ``e0`` the first
``clk`` edge that sees ``rst_n`` low, the reset is in effect in the top's port logic at edge ``e0 + 3`` (two
synchronizer stages and the distribution register) and in the lanes at ``e0 + 4``. Pulses and beats taken before
that, and drive codes due after edge ``e0 + 3``, are lost. Knots that have already reached a lane's write buffer
may still be written. The order of these against the reset is given by the edges above, with one edge of
uncertainty from the asynchronous pin. After ``rst_n`` rises, the port logic leaves reset at the third edge that
sees it high, and ``grid_tready`` can rise in the next cycle. ``pulse_ready`` and ``grid_tready`` are each the AND of a status register and the inverse of
the reset register that clears it, so they are low in every cycle in which the reset of their port logic is
asserted, and no port accepts a transfer while the logic behind it is in reset. The ring registers keep their
values. After the
reset ends, the transfer unit copies every ring register to the lanes. The lanes stay disarmed until an ``ARM``
command. The loader starts in ``sync``.

6.3 Ring Reset Alone
~~~~~~~~~~~~~~~~~~~~

A ring reset returns the ring registers to their defaults and clears the station, the ring halves of the
transfer and snapshot units and the shadow. With ``f0`` the first ``ring_clk`` edge that samples ``ring_rst_n``
low, the ring domain is reset at edge ``f0 + 2``, and ``ring_out_valid``, ``ring_out_start`` and
``ring_out_data`` are zero from then on. Words arriving during the reset are lost. After ``ring_rst_n`` rises, the
station takes words from the third ``ring_clk`` edge that sees it high, and a frame whose first word is taken at
that edge is served.
The lanes keep running with their configuration while the ring is in reset. After it ends, the transfer unit
first disarms every lane and then copies the defaults, so no pulse is accepted with a partly reset configuration.

6.4 Both Resets
~~~~~~~~~~~~~~~

Both domains return to their reset states. The order in which the two resets end is free. A reset of one
domain alone leaves the other domain's state as it was. From an arbitrary start state the lanes' configuration
and arm state are unknown until the first ``DISARM`` of every lane or the first full copy completes, so drive codes
before that are not defined. Once both have ended
and the transfer is complete, the lanes hold the defaults, disarmed.

7 Modes
-------

The block has three timing modes, set by the test ports.

======= ============= =========== ============ ===============================================
Mode    ``test_mode`` ``scan_en`` ``mbist_en`` Use
======= ============= =========== ============ ===============================================
func    0             0           0            pulses, loader and ring
shift   1             1, timed    0            scan shift at 100 MHz on both clocks
bist    0             0           1            March C- on every SRAM at 1 GHz
======= ============= =========== ============ ===============================================

Every register of the design is on a scan chain, except the eight fault flag registers of section 2.6, which
are built from spare flops. Neither those nor the idle spare flops of section 13 are on a chain, since their scan
input and scan enable are tied low. The lane has four chains on ``clk``. The top has five scan ports: chains 0
to 3 on ``clk`` pass chain 0 to 3 of every lane (lanes 0 to 3 west to east, then 7 to 4 back, as the RTL wires
them) and then a strip of the top's ``clk`` registers, and chain 4 on ``ring_clk`` holds the ring domain.
``test_mode`` marks the shift mode for timing and is read by no logic, since every reset is synchronous. No chain mixes clocks or ends on a synchronizer's first stage. Clock gates
have their test enable on ``scan_en``. In shift ``scan_en`` is not held by case analysis but timed as an input
launched on the rising edge of the shift clocks, like ``scan_in`` (*Amherstia-BUC Interface*, section 1), so its
paths to every scan flop and clock gate are checked, inside the lanes as well as in the top.

8 Clocks and Crossings
----------------------

The two clocks are asynchronous to each other. Their periods by mode are listed below.

============ ============ ===================== ==============
Clock        Port         func and bist period  shift period
============ ============ ===================== ==============
``clk``      ``clk``      1.000 ns              10 ns
``ring_clk`` ``ring_clk`` 10 ns                 10 ns
============ ============ ===================== ==============

Setup uncertainty is 30 ps and hold uncertainty 8 ps in every mode. Derates are 5% early and late on cells and
nets and 10% on the SRAMs, whose only timing view is typical. Setup is signed off at SS (0.63 V, 100 C) and hold
at SS and FF.

The crossings are listed below. Every one passes through a two-flop synchronizer or is data held stable until a
synchronized acknowledge.

============================= ========== ========== ==============================================
Crossing                      From       To         Scheme
============================= ========== ========== ==============================================
``rst_n``                     pin        ``clk``    two-flop synchronizer
``ring_rst_n``                pin        ring       two-flop synchronizer
``mbist_en``                  pin        ``clk``    two-flop synchronizer
transfer request and data     ring       ``clk``    request synchronized, data held
transfer acknowledge          ``clk``    ring       two-flop synchronizer
snapshot request              ring       ``clk``    two-flop synchronizer
snapshot acknowledge and data ``clk``    ring       acknowledge synchronized, data held
core reset state              ``clk``    ring       two-flop synchronizer
============================= ========== ========== ==============================================

9 Floorplan
-----------

9.1 Lane
~~~~~~~~

The lane is a rectangle of about 1:1.7 at 52% utilization, counted as logic cells, taps and macros over the
core area of the placed design before the clock tree. The spare cells of section 13 count as logic cells. The
decap and filler cells that fill the free row space before routing are not counted. The placed lane of run
``release_1_2`` is at 52.5%, and its final layout at 53.4% with the clock tree left out.

In its master orientation (R0) every port of the lane lies on the south (long) edge: pulse pins on the west
half, drive pins on the east half, and configuration, knot, BIST and test pins in the middle, with ``clk`` at the
centre. The four SRAMs stand in one row along the north edge, all R0, each with
a channel of at least 14 um on its west side, where its pins lie, so that the channel rows get taps and room for
hold buffers. The logic band lies between the bank row and the port edge: the coordinate unit by the pulse pins,
the steer and interpolation under the bank row, and the gain chain toward the drive pins.

The lane routes signals on M2 to M6. One third of its M6 tracks is left free for the top's buses to the far lanes,
as horizontal bands at a regular pitch, and the lane's abstract shows those bands free. The lane's power pins are
horizontal M6 straps in the other two thirds.

9.2 Top
~~~~~~~

The lanes stand in two rows of four about a horizontal spine. The north row (lanes 0 to 3) is R0 and the south
row (lanes 4 to 7) is MX, so every lane's ports face the spine. Lane ``l`` stands in column ``l mod 4``, counted
from the west. Lanes in a row are separated by plain channels of at most 10 um. A column of top logic about 12 um
wide at each end of the spine holds the pulse port registers (west) and drive port registers (east), so those pins
spread over the whole edge in lane order. The grid, ring, clock, reset and test pins enter on the north edge at the
mouth of the centre channel. The top routes signals on M2 to M7, using M7 and the free M6 bands over the lanes.
M8 and M9 carry power only.

10 Power Grid
-------------

Package bumps stand at a 50 um pitch over the whole block, VDD and VSS alternating in a checkerboard, centred at
(25 + 50 i, 25 + 50 j) um from the die origin. Each bump feeds the M9 straps under a pad of at most 20 um square,
and these points are the top's power sources. M9 (vertical) and M8 (horizontal) cover the die with interleaved
VDD and VSS straps, at least 40% of each layer per rail, aligned so that every bump lands on its own rail. M7
straps cross the lanes' M6 power pins at a pitch of at most 10 um per rail, and the standard cells hang on M1 and
M2 rails.

The specification allows a static drop of 3% per rail at 1.25 times the peak workload's power. Static drop is
linear in current, so the limit at the workload's own power is 3% / 1.25 = 2.4%. The levels' drops add, so the
limit is shared out: 0.5% inside a lane and 1.9% at the top (bumps to the lane pins and the spine cells), both at
the workload's power. The lane's own analysis is fed at the planned M7 crossing points on its M6 pins, so the drop
along the M6 straps between crossings counts in the lane's share. The workload is the testbench's sustained run:
all eight lanes take one pulse per cycle, with random mirror positions and toggling intensities. Sign-off takes
the power of every level over that window alone, from the bench's ``steady_start_ns`` to its ``steady_end_ns``
(4 us), and not over the configuration and lattice load that come before it.

The SRAM's Liberty charges 1.345 pJ on each clock edge and 0.13 mW of leakage, about 2.8 mW at 1 GHz with one
read per cycle. This is more than the 2.5 mW per SRAM that the specification counts, so nothing is added for the
SRAMs.

11 Timing Plan
--------------

The ``clk`` pin enters at the north centre, runs down the centre channel to the spine's middle and feeds a
balanced tree to the eight lane clock pins and the top's registers. Every top ``clk`` register, the west, east and
north port registers included, is balanced to one target arrival: the top tree's delay to a lane pin plus the
lane's insertion delay, taken from the lane's timing view at each corner. Boundary skew then stays near zero, and
every port register stays within 30 ps of the mean arrival. LVT is the base flavor, RVT may recover leakage, and
SLVT is held under 28% of cells.

Every lane input is registered next to its pin and every lane output comes from a register. The lane's own
constraints give each side of the boundary half the period (500 ps).

The 1100 MHz grade is the same block with ``clk`` at 0.909 ns at SS, 0.63 V and 100 C, with the same 5% OCV,
30 ps of setup and 8 ps of hold uncertainty, and hold also met at FF. ``ring_clk`` and scan shift stay at
100 MHz. Its levels are ``buc_lane_1100`` and ``buc_1100``, each with constraints of its own. The grade has
release 1.3's function, parity blanking included, and is built afresh from release 1.3's changed sources. Its
``fault_delay`` registers are therefore ordinary scan flops on the lane's chains, and every spare is free. The
latency stays 20 cycles at the top's ports and 15 across a lane. The grade's figures at the ports are given in
*Amherstia-BUC Interface*, section 7.

In the grade every bound of one core period is 909 ps. This covers the ``set_max_delay`` from ``rst_n``,
``ring_rst_n`` and ``mbist_en`` to their synchronizers and the crossings from ``clk`` to ``ring_clk`` and back.
The two copies of ``scan_en`` that reach the other clock's flops in shift keep their 2 ns, because that bound
follows the shift period and not the core period.

The grade's lane constraints give each side of the lane boundary half the grade's period, 454.5 ps.

The top's port budgets are absolute and stay as they are at 1.0 GHz, so less of the cycle is left inside the
block. The pulse ports keep 450 ps (459 ps left inside), the drive ports 550 ps (359 ps left), the loader and the
BIST status outputs 500 ps (409 ps left) and the ring 4 ns. The scan ports 0 to 3 (``scan_in[3:0]`` and
``scan_out[3:0]``) take 450 ps in place of 500 ps. Chain 0 runs 278 um from its north pin to lane 0 at the west
end, and at 500 ps it missed by 0.8 ps in the functional mode, where the lane's timing view times its scan input.
The requirements give the scan ports no budget, and they are given no less than the shortest budget on ``clk``.
Chain 4 on ``ring_clk`` keeps 4 ns.

The grade is closed in implementation. No RTL is changed, no pipeline stage is split and none of the five spare
latency cycles is spent. Synthesis at 0.909 ns closed the lane without further measures, and its placement spent
37 um2 of the 147 um2 area budget (52.8% against release 1.3's 52.5%). The top needed a timing ECO stage between
routing and fill, run on the routed and extracted top. It takes a hold buffer off a path under 15 ps of setup
slack where the hold slack at SS and at FF exceeds the 10 ps margin by the buffer's delay. An end that the routed
clock tree leaves under the margin gets a hold buffer beside it, and the decap cells within 3 um and one row make
room for it. Decap cells fill the freed row space again before the changed nets are routed. Sign-off gives the
lane +23.1 ps of setup and +8.0 ps of hold, and the top +25.7 ps and +11.4 ps (run ``grade_top_trim``).

12 Size
-------

12.1 Lane Count
~~~~~~~~~~~~~~~

``LANES`` is set from the first synthesis to the value that brings the placed total nearest 205,000 cells. The
counts of run ``lane_pins_settled`` and of the first top synthesis are given below, with taps counted as placed.

================ ================ ============== ==================================
Level            Synthesized      Placed         Note
================ ================ ============== ==================================
lane             13,203           15,729         13,895 cells and 1,834 taps
top (own cells)  12,902           not placed yet lanes as black boxes
================ ================ ============== ==================================

With eight lanes the placed total is about 8 x 15,729 + 12,902 = 138,700 cells, and with six lanes about
6 x 15,729 + 11,000 = 105,400. Eight lanes lie nearer 205,000, so ``LANES`` is 8. The lane came out at about
half of its planned 24,000 cells, because its arithmetic needs no more. No logic is added to reach the planned
size.

The final layouts of the release run (``release_1_2``) hold 17,481 placed cells a lane, 1,834 of them taps and
322 spares, and 32,082 in the top, 3,720 of them taps and 540 spares, so 171,930 in all, from 118,418 synthesized
cells (13,199 a lane and 12,826 in the top). Decap and filler cells are not counted. The top's own cells grew most
from synthesis to layout, because repair put about 14,500 buffers on the long wires across the die. Release 1.0
held 166,654 placed cells without spares. These figures are given once here, and the README quotes them.

12.2 Lane Outline
~~~~~~~~~~~~~~~~~

The outline is derived from the trial netlist. Standard-cell area is taken 10% above the synthesized area, for
scan flops, port buffers and repair, and the four SRAMs add 4 x 16.72 x 42.0 = 2,809 um2:

.. code-block:: text

   cells   1,984.5 um2 x 1.10  =  2,183 um2
   taps                           about 1,846 cells
   macros                         2,809 um2
   core    129.55 x 77.22 um   =  10,004 um2 at 1:1.68, utilization 51.9%

The bank row needs 4 x (16.72 + 14.04) = 123 um of the 129.55 um width.

13 Spare Cells
--------------

13.1 Clusters
~~~~~~~~~~~~~

Both levels carry clusters of spare gates, so that a later logic change can be made in metal alone
(*Amherstia-BUC Integration Notes*, section 11). The clusters are placed right after global placement and a
legalization, and each is anchored at a legal cell. The core is cut into rectangles of the spare pitch, and every
rectangle that holds rows gets one cluster, at the logic or tap cell nearest the rectangle's centre. A logic cell
lies at most half a diagonal from the centre of its rectangle (21.2 um in the lane and 36.9 um at the top). The
reach, which every logic cell must keep to its nearest cluster, adds a few micrometres to that for anchors away
from the centre. At the top the 62 um pitch cuts the die into three bands, and the middle band covers the spine.
The port register columns at both ends get a cluster in each of the outer bands.

The figures of each level are listed below, from the final layouts of run ``release_1_2``. The share is the count
of spares over the other logic cells of the level.

========= ============ ======== ======== ======== ================== ======================
Level     Pitch        Reach    Clusters Spares   Share              Farthest logic cell
========= ============ ======== ======== ======== ================== ======================
lane      30 x 30 um   25 um    14       322      2.10% of 15,325    22.3 um
top       40 x 62 um   40 um    18       540      1.94% of 27,822    34.5 um
========= ============ ======== ======== ======== ================== ======================

The eight lanes add 8 x 322 = 2,576 spares to the 540 of the top, 3,116 in the block. The position of every
cluster is given in *Amherstia-BUC Integration Notes*, section 11.

13.2 Mix
~~~~~~~~

Every cluster holds the cells below, all LVT (``_ASAP7_75t_L``).

================= =========== ===== ===== ======================================================
Kind              Cell        Lane  Top   Use in a change
================= =========== ===== ===== ======================================================
``tie_low``       TIELOx1     1     1     constant 0 on every spare input of the cluster
``tie_high``      TIEHIx1     1     1     spare constant 1, output open
``inverter``      INVx2       2     3     polarity, multiplexer select
``buffer``        BUFx2       2     4     fanout, delay
``strong_buffer`` BUFx12f     1     2     long net, such as a control across the lane or along
                                          the spine
``nand2``         NAND2x1     3     4     gate or qualify a control signal
``nor2``          NOR2x1      3     4     gate or qualify a control signal
``and_or``        AO21x1      2     2     add a term to a condition or a next state
``or_and``        OA21x2      2     2     add a term to a condition or a next state
``mux``           AO22x1      2     2     2:1 multiplexer that selects the source of a register
``xor2``          XOR2x1      1     1     polarity, parity
``xnor2``         XNOR2x1     1     1     polarity, parity
``flop``          SDFHx1      2     3     added register, such as a pipeline stage or a sticky bit
total                         23    30
================= =========== ===== ===== ======================================================

The mix follows the fixes that this design is likely to need, as the last column shows. The kit has no 2:1
multiplexer cell, so a multiplexer is an AO22x1 with one of the cluster's inverters on its select. XOR2 and XNOR2
would also serve a change to the lane's parity check on knots (``status_parity_error``). The top has more
buffers than the lane because repair made most of its logic into buffers on long wires (about 14,500 of its
28,000 logic cells).

Every spare input is tied to the cluster's own TIELOx1, on the net ``spare_N_tie_low`` of cluster N. The TIEHIx1
drives nothing and is kept as a spare constant 1. Every output is open. All spares but the flops are dont_touch.
The flops are not, because the tree builder stops at a dont_touch flop. A spare is named
``spare_<cluster>_<kind>_<index>`` (``spare_3_nand2_1``, for example), with the kinds of the table.

13.3 Spare Flops
~~~~~~~~~~~~~~~~

The clock pin of a spare flop joins the net of the ``clk`` port before the clock tree is built, and the tree
builder balances it like any other register. Its D, SI and SE are tied low, which keeps it off the scan chains,
and the scan check counts it apart. Each lane holds 28 spare flops, and the top 54 of its own.

From release 1.3, 8 of each lane's 28 spare flops serve the parity blanking change as the ``fault_delay``
registers (section 2.6). They take D from logic and keep SI and SE tied low, so they work as functional flops
off the scan chains. The scan check counts them apart from the idle spare flops, 8 in use and 20 idle in the
lane, and 64 in use and 214 idle in the top's run, which holds eight lanes and the top's own 54.

In the lane's sign-off power run of run ``release_1_6`` (TT, over the workload's sustained window), each spare
flop draws about 1.25 uW of internal power at its clock pin. The 28 of the lane draw 35 uW, 0.15% of the lane's
22.98 mW. The other 294 spares of the lane draw 0.4 uW of leakage (run ``release_1_2``). A spare flop with a tied clock pin would save that power,
but the change that uses it would then have to join it to a nearby leaf of a built tree, which moves the skew of
that leaf. Until then the timer would see an unclocked register. The spare flops are therefore clocked from the
start.

13.4 Spares Used by Release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The parity blanking change of release 1.3 (section 2.3) is made in metal on 18 spares of each lane and two moved
pins of other logic. The eight flops are ``fault_delay[0]`` to ``fault_delay[7]``, two in each of clusters 3, 6, 7
and 9, in pipeline order from west to east. The SDFHx1 has only an inverted output, so an inverter before each
later flop restores the polarity. The AO21x1 of cluster 3 forms ``corner_fault`` from the parity check. The two of
cluster 9 form the drive code load term with the fault flag, and ``drive_valid``'s next state (``product_valid``
and not reset), which the base lane took from the same AND2 as the 36 drive code load pins.

The spares used and left in each cluster of the changed lane are listed below. Every lane copy is alike, and the
top's own clusters are untouched.

======== ==== ============================== ==== ========================================
Cluster  Used Cells used                     Left Left of the kinds used
======== ==== ============================== ==== ========================================
3        5    2 SDFHx1, 2 INVx2, 1 AO21x1    18   1 AO21x1, no flop or inverter
6        4    2 SDFHx1, 2 INVx2              19   no flop or inverter
7        4    2 SDFHx1, 2 INVx2              19   no flop or inverter
9        5    2 SDFHx1, 1 INVx2, 2 AO21x1    18   1 INVx2, no flop or AO21x1
other 10 0                                   23   the whole mix in each
total    18   8 SDFHx1, 7 INVx2, 3 AO21x1    304  20 SDFHx1, 21 INVx2, 25 AO21x1
======== ==== ============================== ==== ========================================

A later change in a lane can draw on 304 of its 322 spares, and the block holds 8 x 304 + 540 = 2,972 unused
spares of 3,116. The map of used and left spares is printed by ``make check-spares-lane``.

14 Six-Lane Derivative
----------------------

The six-lane derivative serves a display of two projectors of three emitter clusters each. It is a product in its
own right beside the eight-lane block, with six lanes that take six pulses per cycle in all, and 24 SRAMs. Its
sign-off level is ``buc6``. The top module is still ``buc``, and ``LANES`` is set to 6 by the macro ``BUC_LANES=6``
of the derivative's design file. The derivative has release 1.3's function, parity blanking included, and keeps its
clocks, modes, port prefixes and port budgets. The latency at the ports stays 20 cycles, so the scan-timing
generator fires against mirror position with the same offset on both products.

The lane partition is reused as released. The derivative's top is laid out on release 1.3's changed lane, with that
lane's DEF (checksum ``56982e91…``), abstract, timing views and sign-off, and the lane is not laid out again. Only
the top is built afresh. Its sources are a copy of release 1.3's changed sources, to which make applies the patch
``derivatives/buc6.diff`` (``make DERIVATIVE=buc6 buc6-sources``). The patch takes the lane count from the macro
and changes the column mapping of section 14.1, so release 1.3's own sources stay byte-identical.

14.1 Lanes and Latency
~~~~~~~~~~~~~~~~~~~~~~

Lanes 0 to 2 form the north row (R0) and lanes 3 to 5 the south row (MX), so every lane's ports face the spine.
Lane ``l`` stands in column ``c = l mod 3``, counted from the west. The pulse distribution gives the lane in column
``c`` exactly ``c`` spine stages and the drive collection gives it ``3 - c``. The 3 is a constant at both lane
counts, so every lane keeps three spine stages in all, and the pipeline of section 2.6 is unchanged. The stages of
each lane are listed below.

====== ====== =========== ======= ============ ============ ==============
Lane   Row    Orientation Column  Distribution Collection   Port to port
====== ====== =========== ======= ============ ============ ==============
0      north  R0          0       0            3            20 cycles
1      north  R0          1       1            2            20 cycles
2      north  R0          2       2            1            20 cycles
3      south  MX          0       0            3            20 cycles
4      south  MX          1       1            2            20 cycles
5      south  MX          2       2            1            20 cycles
====== ====== =========== ======= ============ ============ ==============

A mapping whose stages summed to 2 at six lanes would give 19 cycles. That latency is still equal on every lane and
under the limit of 25, but a chip built for 20 cycles would fire every pulse one cycle early (*Amherstia-BUC Design
Review Record*, section 7, case D2). The model's latency therefore stays 20, and the testbench checks every drive
code against it (*Amherstia-BUC Verification*, section 12).

14.2 Registers and Grid Stream
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The register ring, the commands and the grid loader of sections 3 and 4 work as described there with ``LANES`` at
6. The identity register reads 0x42554306, whose low byte is the lane count. ``ARM``, ``DISARM``, ``CLEAR``,
``STATUS`` and ``MBIST`` keep their widths and fields, and the bits of lanes 6 and 7 in them read as zero and
ignore writes. The ``DROPS`` registers and the lane registers of lanes 6 and 7 are unmapped. A grid header that
names lane 6 or 7 breaks the rule that the lane lies below ``LANES``, so it is a bad header. The values at the
ports and registers are given in *Amherstia-BUC Interface*, section 8.

With six lanes the full copy of section 4.2 completes within 8 x 5 x 6 + 14 = 254 ``ring_clk`` cycles (2.54 us).
Memory BIST runs the march of section 5 through 24 collars with the same timing, and ``mbist_fail`` is the OR of 24
bank fail bits. Scan chains 0 to 3 pass chain 0 to 3 of lanes 0, 1 and 2 from west to east and then of lanes 5, 4
and 3 back, as the RTL wires them, and end in a strip of the top's ``clk`` registers. Chain 4 holds the ring
domain.

14.3 Floorplan
~~~~~~~~~~~~~~

The top outline is derived as for release 1.3 (*Amherstia-BUC Integration Notes*, section 2.1), with three lane
widths in a row in place of four and release 1.3's height:

.. code-block:: text

   lane pitch   5 um x ceil((129.546 + 4) / 5)            =  135.000 um, channel 5.454 um
   width        12.5 + 2 x 135 + 129.546 + 12.5           =  424.546 um, up to a whole site 424.548 um
   height       as release 1.3                            =  185.760 um, spine 30.78 um
   area         424.548 x 185.760 um                      =  78,864 um2, against a goal of 81,000 um2

The end columns of the spine are 12.528 um (west) and 12.474 um (east) wide. With three columns there is no centre
channel, so the north pins (grid, ring, clock, reset and test) enter at the mouth of the channel between columns 0
and 1, whose centre lies at 144.789 um. The ``clk`` tree is still balanced to one target arrival at every port
register and lane pin (section 11).

The bump array keeps its 50 um pitch and its origin at 25 um, and a bump is placed only where its whole 20 um pad
lies on the die. The die therefore holds 8 x 4 bumps, with the last column at 375 um. Widths from 425 to 435 um are
avoided, because there the centre of a ninth column at 425 um lies on the die while its pad reaches past the edge.
The strip east of the last bump column is 49.548 um wide, against 34.548 um in release 1.3, and a sheet estimate
put the worst drop there about a third above release 1.3's.

Release 1.3's top drop of 0.572% on ``VDD`` (run ``release_1_6``) leaves room for that rise under the top's share of
1.9%, so the grid is built as in section 10, and the shares of 0.5% in a lane and 1.9% at the top stay. Both are
taken at the derivative's own peak workload, with six lanes taking one pulse per cycle. The drop was run on the
placed top before routing, at the trial power of 44 mW a lane, and read by region (run ``buc6_trial``). The worst of
the east strip was 6.910 mV on ``VDD`` at the south-east corner, 1.33 times release 1.3's worst in the same corner
(5.182 mV on ``VSS``), as the sheet estimate gave. The worst of the die, at lane 5's pins, was 1.02% of the supply,
or 1.28% at 1.25 times the trial power, so the grid was routed as built. The drop at the workload's power is given
by region in *Amherstia-BUC Grid Note*, section 8.

14.4 Size
~~~~~~~~~

The top's own estimate of about 11,000 cells took release 1.3's 12,826 synthesized cells less a quarter of the part
that scales with the lanes (port registers, spine stages, ring registers and drop counters, about 8,000 cells at
eight lanes). The counts of the derivative's layouts (run ``buc6_signoff``) are listed below against the plan and
release 1.3. The lane row counts 1,834 taps and 322 spares, and the placed totals leave out decap and filler cells.

======================================== ================== ============ ============
Figure                                   Plan               Derivative   Release 1.3
======================================== ================== ============ ============
top, synthesized cells (lanes left out)  about 11,000       9,737        12,826
top, registers                                              2,863        3,797
top, placed cells and taps                                  23,464       32,082
of which taps and end caps                                  3,450        3,720
of which spares                                             450          540
lane, placed cells and taps, each                           17,481       17,481
SRAMs                                    24                 24           32
all levels, synthesized, sign-off count                     88,937       118,428
all levels, placed cells and taps        about 128,000      128,350      171,930
die area                                 at most 81,000 um2 78,864 um2   103,942 um2
======================================== ================== ============ ============

The top came out 1,263 cells under its estimate, because synthesis also sheds the logic that selects and decodes
among eight lanes. The placed total is 20,014 + 3,450 + 6 x 17,481 = 128,350 cells. The plan's size of about
128,000 placed cells is its corrected estimate; its first estimate, about 145,000, scaled the eight-lane mission
size of about 205,000 cells rather than the built lane, which holds 17,481 placed cells and taps against the
24,000 that the mission size allowed it. The derivative stands as a
product of six pulses per cycle at that size, and no logic is added to reach the eight-lane size or the plan's
figure (*Amherstia-BUC Design Review Record*, section 7, case D3). The placed top fills 79.7% of its core with the
lanes counted as macros, and 5.6% of its cells are SLVT against the limit of 28%.

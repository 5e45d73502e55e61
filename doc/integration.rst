=================================
Amherstia-BUC Integration Notes
=================================

1 Hand-off Views
----------------

Amherstia-BUC is delivered as one top-level block (``buc``) that contains eight copies of the hardened lane
partition (``buc_lane``). The views below are built by ``make`` from the repository and are not kept in it.

=================== ===================================== ===============================================
View                Built at                              Use
=================== ===================================== ===============================================
GDS                 ``build/handoff/buc.gds``             chip assembly, lanes and SRAMs included
LEF                 ``build/handoff/buc.lef``             abstract for the chip floorplan
Liberty             ``build/handoff/buc_ss.lib``          timing view, one file a corner (ss, tt, ff)
netlist             ``build/handoff/buc.v``               top netlist, lanes as instances
lane netlist        ``build/handoff/buc_lane.v``          lane netlist, for flat timing and simulation
SPEF                ``build/handoff/buc.spef``            top parasitics; ``buc_lane.spef`` for each lane
SDC                 ``build/handoff/sdc/``                constraints by mode
=================== ===================================== ===============================================

The views are collected by ``make handoff``. The Liberty views are written one corner a session from the
constraints without the inputs' driving cell, so that the chip's own drivers are timed once.

2 Clocks and Resets
-------------------

``clk`` runs at 1 GHz in functional and BIST use and at 100 MHz during scan shift. ``ring_clk`` runs at 100 MHz
and is asynchronous to ``clk``. The block's clock tree balances every top-level ``clk`` register to the lanes'
registers, so the chip sees one insertion delay per clock at the block's clock pins.

``rst_n`` and ``ring_rst_n`` are asynchronous inputs. Each must be held low for at least 40 ns with both clocks
running (specification, section 6). Either may be pulsed alone. A core reset leaves the ring registers as they
were and the lanes disarmed.

3 Bring-up Sequence
-------------------

The block is brought up over the register ring and the grid stream in the order below.

1. Release ``ring_rst_n`` and ``rst_n``, and wait until ``STATUS.core_in_reset`` reads 0 and
   ``STATUS.shadow_valid`` reads 1.
2. Optionally run memory BIST: raise ``mbist_en`` and wait for ``mbist_done`` (2,643 ``clk`` cycles),
   then read ``mbist_fail`` or the ``MBIST`` register, and lower ``mbist_en``.
3. Write each lane's ``ORIGIN_X``, ``ORIGIN_Y``, ``SCALE_X``, ``SCALE_Y`` and ``ENABLE`` registers.
4. Load every lane's lattice over ``grid_*``, one packet per lane or per part of a lattice.
5. Write ``ARM`` with the mask of the lanes to start. ``pulse_ready`` rises once the copies of step 3 have reached
   the lanes.

After a BIST run or a core reset the lattice must be loaded again and the lanes armed again. Before a lane's
configuration is changed, the lane is disarmed with ``DISARM``.

4 Power
-------

The block is fed by package bumps at a 50 um pitch over its whole area, VDD and VSS in a checkerboard, centred
at (25 + 50 i, 25 + 50 j) um from the block's origin. M8 and M9 carry power only. The chip grid must not route
signals over the block on M8 or M9.

5 Test
------

Scan uses ``test_mode`` and ``scan_en`` held high, with both clocks at 100 MHz. Chains 0 to 3 run on ``clk`` and
pass through every lane, and chain 4 runs on ``ring_clk``. The chain lengths are printed by ``make
check-scan-top``. The scan flops have only an inverted output, so the lane chains invert the shifted data, and
every chain's expected polarity is read from the netlist by that check.

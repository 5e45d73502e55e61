==========================
BIST Run Stopped in Drain
==========================

1 Fault
-------

With a pulse on every lane in every cycle, a BIST run whose ``mbist_en`` stayed high for only a few ``clk``
edges corrupted the pulses taken just before the ports closed. In the drain a falling synchronized enable went
straight to the retire, and ``collar_enable`` rose with it, so the lanes' collars owned the banks from about edge
``b0 + 7`` (``b0`` the first edge that samples ``mbist_en`` high). A pulse taken at edge ``t`` on the lane in
column ``c`` reads its banks at ``t + c + 5``, so the pulses taken from ``b0 - 3`` to ``b0 + 2`` on the eastmost
columns read what the collars' idle pins returned. Those words are well formed, so parity did not blank the pulses,
and they left valid at their fixed latency with codes brighter than the calibration (review case B1).

The directed test ``tests/buc_bist_stop_tb.sv`` holds ``mbist_en`` high for 1 to 12 edges under full traffic
and checks every drive code against the model. On the controller before the mend it gave the failures below, all
of them wrong codes, none missing or doubled.

=================== ======================= ==========================================
Product             Stops that fail         Wrong codes
=================== ======================= ==========================================
release 1.3         1 to 6 edges            104, columns 0 and 3, column 3 the last
1100 MHz grade      1 to 6 edges            the same pattern
``buc6``            1 to 5 edges            62, column 2 the last
=================== ======================= ==========================================

2 First Mend, Failed
--------------------

The first mend kept ``collar_enable`` low for the whole retire of a run stopped in its drain, so that the collars
never took the banks. The directed test passed on it at both lane counts, and the lattice stayed. The locked
bench's ``mbist_defect`` run then failed at all three tops, in ``signoff run --only design,bench`` (15 of 16 bench
items), because a run stopped in its drain must clear the fail bits of the run before it (review case P8), and
the collars clear them only when they take the banks:

.. code-block:: text

   BENCH FAIL ... mbist_done 0, mbist_fail 1 after a run stopped in its drain

3 Mend
------

A stop in the drain now goes to a state of its own, ``HALT``, which waits the 16 retire cycles of ``RETIRE``, and
``collar_enable`` rises only once ``HALT`` has lasted 8 cycles. The collars therefore hold the banks for the last
8 retire cycles, which clears the fail bits, and release them at the same edge as after any retire. No command is
issued, so the lattice stays. The edges seen in a scratch simulation of release 1.3's changed sources, lane 3 (the
eastmost column) at eight lanes, are listed below for ``mbist_en`` high for ``N`` edges.

=========== ============================ ================================ ===========================
``N``       ``collar_enable`` high from  lane pin register high from      last bank read of a pulse
=========== ============================ ================================ ===========================
1           ``b0 + 11``                  ``b0 + 12``                      ``b0 + 10``
``N``       ``b0 + 10 + N``              ``b0 + 11 + N``                  ``b0 + 10``
=========== ============================ ================================ ===========================

The first stop leaves two cycles between the last read and the collars' first cycle, and every later stop leaves
more. ``mbist_done`` after a restart keeps its timing, since the retire is as long as before.

The first version of this term read the count before the state changed, so at the edge that entered ``HALT`` it
saw the drain's count. A probe of ``collar_enable`` during the directed test with the wait shortened to 4 showed
the fault: after a stop of 5 edges, ``collar_enable`` rose for one cycle as ``HALT`` was entered, fell, and rose
again 5 cycles later, and the pulses taken at ``b0 + 1`` and ``b0 + 2`` on lanes 2, 3 and 7 left with wrong codes.
With the wait of 8 the same one-cycle rise came after stops of 8 edges or more, after the last read, so the
directed test passed. The term now needs ``HALT`` both before and after the edge. The same probe then showed
exactly one rise in each of the 12 stops, at the eighth cycle of ``HALT``.

Shortened waits on the mended term give the margin. With 5 or 6 cycles of ``HALT`` before the handover the
directed test still passes, and with 4 it fails on the stop after 1 edge (2 wrong codes on lanes 3 and 7), so the
handover after 7 leaves two cycles to spare.

4 Results
---------

On the mended controller the directed test passes in both simulators on all three products (``make
bench-bist-stop``): 8,704 codes checked at eight lanes, 8,912 in the grade at 0.909 ns and 6,528 at six lanes. The
locked bench passes every run on all three products (``make bench``). ``make bench-bist-stop-fault`` applies
``tests/cases/bist_drain_handover.patch``, which raises ``collar_enable`` as soon as ``HALT`` is entered, and both
simulators then fail on wrong drive codes after the stops of 1 to 6 edges at eight lanes, as before the mend:

.. code-block:: text

   BENCH FAIL 17928.5 ns: lane 3: wrong drive code 90b de7 6ed, expected 690 a74 689, pulse taken at b0-3 of the stop after 1 edges
   note: stop after 1 edges: last pulse taken at b0+2, 636 drive codes checked, 36 checks failed
   note: stop after 6 edges: last pulse taken at b0+2, 670 drive codes checked, 2 checks failed

5 Not Checked
-------------

The directed test runs on the RTL alone. Sign-off counts it among the benches for coverage and mutants but not
in its ``bench`` check, and at the release bars mutants are judged by the locked bench alone. The two cycles of
margin were found with scratch copies of the controller and are not held by a test of their own: a handover one
or two cycles earlier would still pass the directed test.

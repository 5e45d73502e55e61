=====================
Lane, SRAM Clock Feed
=====================

1 Cause
-------

The SRAM clock pins sit at the top of each macro's west edge, about 65 um above the
register leaves of the tree, which lie in the logic band by the port edge. In the
first routed runs each SRAM got a leaf buffer of the leaves' own size (``BUFx4`` to
``BUFx8``) beside its clock pin, fed over the whole 65 um from the net that feeds the
nearest ungated register leaf. The layout's report of every clock pin showed the
slowest edges at those buffers.

.. code-block:: text

   ss     84.2 ps at clkbuf_macro_0970/Y, of 2664 clock pins
   tt     55.6 ps at clkbuf_macro_0970/Y, of 2664 clock pins
   ff     48.8 ps at clkbuf_macro_1971/A, of 2664 clock pins

At SS the ``BUFx4`` of bank 0 drove the SRAM's clock pin with an 84 ps edge, and at TT
the worst pin had 4 ps left of the 60 ps that sign-off allows at clock pins.

2 Fix
-----

Each SRAM's leaf buffer is now a ``BUFx12f``, placed in the channel west of the SRAM
halfway up from the buffer that feeds it, so that neither wire is longer than about
33 um. The SRAMs stay on the register tree at the depth of the register leaves.

The figures before and after are given below, from the layout's report over all 2,664
clock pins (tree cells, clock gates, registers and SRAMs) on the extracted layout.

============================ ============== ==============
Figure                       Before         After
============================ ============== ==============
Worst clock pin slew, SS     84.2 ps        53.4 ps
Worst clock pin slew, TT     55.6 ps        43.2 ps
Worst clock pin slew, FF     48.8 ps        40.1 ps
Setup WNS, SS (layout)       +25.0 ps       +22.6 ps
Hold WNS, FF (layout)        +9.6 ps        +9.8 ps
Setup WNS, SS (sign-off)     +32.1 ps       +30.0 ps
Hold WNS, FF (sign-off)      +8.8 ps        +9.8 ps
Register clock slew, TT      33.4 ps        33.5 ps
============================ ============== ==============

3 Not Checked
-------------

The SDC sets no slew limit on clock paths, so the 60 ps bound is held by sign-off's
clocks check and by the layout's report alone.

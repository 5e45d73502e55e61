======================
Grid Vias, Both Levels
======================

1 Cause
-------

The top's whole sign-off on the first routed top found 10,722 markers of rule M4.W.3 in the 213 of its 1,064
windows that its deck reads, all inside the lane cells, and the lane's own DRC had passed. The markers sit on the M4 to M5 vias of the lane's SRAM grid. The
SRAM pins are M4 stripes 0.096 um tall, and the grid tool fills each crossing of a pin and an M5 strap with two
cuts in an M4 enclosure as tall as the pin. The SRAM has no layout in the GDS, so each enclosure stands alone
as a short piece of M4 whose height is four times the 0.024 um width. The deck bars an even multiple of the
width on a short piece of M4, M5, M6 or M7. The lane's own DRC draws each SRAM as its LEF pins, into which the
enclosures merge, so it found nothing. The top's deck reads the lane's GDS, where the SRAM is empty.

2 Fix
-----

The fix stands where the via is defined, in the lane's grid script. After the grid is built, every grid via
whose M4 enclosure is an even multiple of the M4 width is redrawn as one cut row with 0.024 um of enclosure
above and below the cut, 0.072 um in all, centred in the pin. The via keeps the name that the grid tool gave
it. The top's grid was read the same way, via by via, against the deck's width rules on M2 to M9 (minimum
width, maximum width, and the even-multiple rule on short pieces). One more fault was found there. The rail
stacks from M2 to M7 under each M7 strap, at the cut pitch of 0.078 um that the V6 spacing rule asks for, held
seven cuts a row and so drew an M5 landing 0.492 um wide, over the 0.48 um maximum width of M5 (M5.W.2). The
stacks now hold six cuts a row (``stack_cuts`` in the top's settings). The top's M9 straps were also made the
block's supply pins, so that the abstract shows where the bumps land.

3 What Each Grid Via Draws
--------------------------

The table below lists the metal of every via in the two final DEFs, as ``scripts/grid_vias.py`` prints it from
their VIAS sections. "Across" is the width across the layer's direction (height on M2, M4, M6 and M8, width on
the others), in multiples of the layer's minimum width. M1 and M2 pieces of the rail vias lie inside the rails,
and every M6 to M9 piece lies inside a strap or a lane's M6 pin, so only the short M3 to M5 pieces stand alone.

========================== ===== =============== ========== =====================================
Via                        Layer Metal (nm)      Across     Note
========================== ===== =============== ========== =====================================
lane VIA23_1_6             M3    198 x 28        11.0       M3 has no width-multiple rule
lane VIA34_1_4             M4    196 x 24        1.0
lane via4_5_216_32_1_1     M4    216 x 24        1.0        rail stack to the M5 straps
lane via4_5_216_96_2_1     M4    216 x 72        3.0        SRAM pin, was 216 x 96 (4.0)
lane via4_5_216_96_2_1     M5    216 x 24        9.0        inside the M5 strap
lane VIA56_8_3             M6    162 x 544       17.0       inside the M6 strap
top VIA23_1_6              M3    408 x 28        22.7
top VIA34_1_6              M4    430 x 24        1.0
top VIA45_1_6              M5    414 x 46        17.3       was 492 x 46, over the 480 nm maximum
top via5_6_24_32_1_1       M5    46 x 54         1.9
top via5_6_24_32_1_1       M6    46 x 54         1.7
top via6_7_544_36_1_6      M6    444 x 32        1.0        was 522 x 32 with seven cuts
top via6_7 to lane pins    M6    244 to 544 x    17.0       inside the lane's M6 pins
                                 544
top via7_8, via8_9         M7-M9 382 to 544      11 to 17   inside the M7, M8 and M9 straps
========================== ===== =============== ========== =====================================

Pin shapes were read the same way. The lane's signal pins are M5 pieces 24 x 84 nm (1.0 across), the top's
are M4 pieces 84 x 24 nm (1.0) and M7 pieces 32 x 70 nm (1.0), and every supply pin shape lies inside its
strap or rail.

4 Results
---------

The lane and the top were rebuilt from their grid stages. The lane's DRC and LVS ran alone on the rebuilt lane
(36 of 104 windows, as every lane run samples) and passed, as they had before the fix, so they say nothing new
about the SRAM vias. The top's deck reads a fifth of its windows, lanes included, and there the vias stand
alone, but no sample proves a shape gone everywhere. The geometry above, taken from the whole DEF, is what
shows the fix. The top's result stands in ``runs/top_signoff.rst``.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 886 s
   PASS  lvs          7 of 7 items passed, 109 s

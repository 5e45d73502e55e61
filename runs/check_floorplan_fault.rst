==============================
Floorplan Check on a Bad Input
==============================

The floorplan check was run on a copy of the placed lane in which one SRAM was turned
to MY and the pin ``drive_red[0]`` was moved to x = 20 um. It failed with exit status
1, on the rules below, and passes on the placed lane as built.

.. code-block:: text

   FAIL  sram_orientation       orientations MY R0
   FAIL  sram_channels          narrowest west channel 3.64 um (at least 14)
   FAIL  macro_keepout          156 cells over an SRAM
   FAIL  drive_pins_east        1 drive pins west of the centre
   check_floorplan: 4 failed

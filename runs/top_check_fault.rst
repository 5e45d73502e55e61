===================================
Top Floorplan Check on a Bad Input
===================================

The top's rules of the floorplan check were run on a copy of the placed top in which
lane 5 was turned to R0, lane 2 was moved 6 um east and the pin ``pulse_x[20]`` was
moved to the east edge, together with a copy of the sign-off settings in which one VDD
source point was moved onto a VSS strap. The check failed with exit status 1 on the
rules below, and passes on the placed top and its settings as built.

.. code-block:: text

   FAIL  lane_rows              north row R0 (lanes 0 to 3), south row MX (4 to 7); wrong: 5 R0
   FAIL  lane_channels          channels -0.570 11.478 5.430 5.478 um (at most 10)
   FAIL  lane_pitch             pitches 128.976 134.976 135.024 141.024 um (a multiple of 5 within a track)
   FAIL  channels_plain         610 cells between lanes of a row
   FAIL  top_pin_sides          pulse west, drive east, the rest north; wrong: 1 {pulse_x[20]}
   FAIL  clock_pin_mouth        clk at 279.50 um, channel centre 282.79 um
   FAIL  edge_pin_order         pulse and drive pins in lane order, north to south; wrong: {pulse 2}
   FAIL  m7_crossings           357 lane feed points on M7 straps (5 um per rail); missed: 51
   FAIL  bump_points            4400 points, 1 off their rail's M9 strap or pad {VDD 35.250 17.000}
   check_floorplan: 9 failed

The rules ``m8_m9_power_only``, ``m8_m9_share``, ``end_columns``, ``north_pins_mouth``
and ``bumps_fed`` were not seen to fail, since the bad input did not touch them.

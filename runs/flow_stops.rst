=========================
Flow Stops on Bad Inputs
=========================

The lane flow was run with constraints that leave the drive outputs without an output
delay. Synthesis reported the 37 port bits, and the flow stopped there, deleting the
netlist.

.. code-block:: text

   Note: [SDC-006] 37 port bits have no input or output delay, such as drive_green[5]:
   paths from and to them are not timed, so their logic is built for area
   make: *** [tools/flow.mk:45: build/flow/lane_bad/synth/buc_lane.v] Error 1

With the earlier constraints, which still named the removed ports ``pulse_ready`` and
``status_armed``, the layout tool printed STA-0366 for each, and that warning now
fails the stage. The placement stage also stops on an unconstrained endpoint
(``check_setup``), an unconnected supply pin or grid, and a macro outside the core,
off the rows, not fixed or overlapping another. These last checks were not seen to
fail yet, since no bad input of that kind has been run.

=========================
Flow Stops on Bad Inputs
=========================

The lane flow was run with constraints that leave the drive outputs without an output
delay. Synthesis reported 37 port bits without an input or output delay, such as
``drive_green[5]``, and noted that the paths from and to them are not timed, so their
logic is built for area. The flow stopped there, deleting the netlist.

.. code-block:: text

   make: *** [tools/flow.mk:45: build/flow/lane_bad/synth/buc_lane.v] Error 1

With the earlier constraints, which still named the removed ports ``pulse_ready`` and
``status_armed``, the layout tool warned that each port was not found, and that
warning now fails the stage. The placement stage also stops on an unconstrained
endpoint (``check_setup``), an unconnected supply pin or grid, and a macro outside the
core, off the rows, not fixed or overlapping another. These last checks were not seen to
fail yet, since no bad input of that kind has been run.

==========
RTL Freeze
==========

The RTL is frozen at commit ``9984dff``, which made the last change below. Every file under ``rtl/`` is as that commit left it, and from then on
an RTL change needs a reason from a report, a review or a failing test.

The last changes before the freeze came from sign-off reports and the testbench, as listed below.

======================================= ====================================================================
Change                                  Reason
======================================= ====================================================================
STATUS masked by the core reset state   ``core_reset`` run: a read in the edge after a core reset was seen
                                        showed a valid shadow with stale fields
lane scan chains wired in the RTL       top equivalence and RTL checks: 32 lane ``scan_in`` pins differed
                                        from the RTL's tie, after stitching
reset synchronizer bypass removed       top crossings check: synthesis folded the bypass mux into an OA222,
                                        so ``rst_n`` reached 11 unit reset registers directly
knot buffer assertion removed           top gate-level simulation, which runs the lanes as RTL from random
                                        starts: the assertion fired before the lane's reset had acted, and
                                        no form of it without an extra register tells a random start from
                                        a reset one; the testbench's credit check covers the same rule at
                                        the ports
======================================= ====================================================================

At the freeze the testbench passes every run on the RTL, and the mutant and coverage checks pass at both
levels (*Amherstia-BUC Verification*).

Release 1.3
-----------

After the freeze, release 1.3 changes the lane RTL for a change of the specification. A pulse with a corner knot
that fails parity now leaves at its fixed latency with zero drive codes, where it was processed with the fields
as read before (*Amherstia-BUC Specification*, section 2.3). The change is the patch ``eco/parity_blank.diff``
of commit ``bb5df54``, which also carries the model and the testbench. Commit ``7b723cd`` changed the sign-off
list of runs in it and left its RTL as it was. The build applies the patch to a copy (``make eco-sources``), so
``rtl/`` itself stays as frozen and release 1.2's layouts still build from it. The RTL changes are listed below.

=================================== ======================================================================
Module                              Change
=================================== ======================================================================
``buc_lane_corner_steer``           new output ``corner_fault``, the valid pulse's parity fault
``buc_lane``                        eight plain registers ``fault_delay`` carry the fault to the product
                                    stage, without reset or enable
``buc_lane_gain``                   the drive code register loads zero when ``product_blank``
                                    (``fault_delay[7]``) is set
=================================== ======================================================================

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
levels (``doc/verification.rst``).

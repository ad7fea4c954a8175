Scan ports in the early constraint check
========================================

The early sign-off check of the constraints passed on the synthesized netlist,
where the scan ports are still open or tied low. We ran it again on a stitched
placement: the netlist of "Synthesis at 16 sessions, and the choice of
SESSIONS" through ``make place`` at 4 threads, in a scratch copy of the
project, with twelve chains and the lockup latch in place.

With no delay on the scan ports in functional mode, the stitched chains left
24 ends unconstrained:

::

   FAIL  constrained  17 of 19 items passed, 144 s
           fail input_delay/func: 12 inputs have no set_input_delay: scan_in[0], scan_in[10], ...
           fail output_delay/func: 12 outputs have no set_output_delay: scan_out[0], scan_out[10], ...

Giving them port delays of 0 against the core clock, as for a port that the
whole period serves, failed the budget check instead, because the limits give
the scan ports a budget in shift mode only:

::

   FAIL  sdc          19 of 21 items passed, 144 s
           fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 9 more: no [[timing.port]] gives input_ns

In functional mode the scan ports carry no timing, so they are now treated
like the resets: a maximum delay of one ``core_clk`` period without clock
latency, and no hold check. In shift mode the last chain, which ends on the
``reg_clk`` flops, is timed against ``reg_clk`` so that its output register
is compared with its own clock's mean arrival.

=============  ===========================  ===========================
check          stitched, before             stitched, after
=============  ===========================  ===========================
placement      pass                         pass
exceptions     pass                         pass (28 exceptions)
constrained    fail, 24 scan ports          pass
sdc            pass                         pass
=============  ===========================  ===========================

Not checked
-----------

On the synthesized netlist the four scan-port exceptions match no path,
because nothing drives or reads the scan ports before stitching, and the
exceptions check fails there on exactly those four lines. The check that
matters is the one on the placed layout, which continuous integration runs.
The lock was not compared in the scratch copy, which has no locked limits
beside it.

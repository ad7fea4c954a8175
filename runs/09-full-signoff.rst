Run 9: the whole sign-off on the routed block
=============================================

The first whole sign-off on a routed layout of run 8's flow passed placement,
macros, grid, routing, DRC, LVS, equivalence and the clock checks. Its
layout misses were these:

::

   fail slew/func/SS: 9 pins over; worst _049713_/B1 0.3709 ns (at most 0.32)
   fail hold/shift/SS: -0.017632 ns, scan_in[11] to
        u_command_buffer.g_macro[0].u_sram.read_data[0]$_DFF_P_/SI

Causes and fixes
----------------

- The slew was on the one net that drives the test gates of all SRAM
  wrappers (``test_mode`` and ``scan_en`` through a ``NOR2``, 200 um long).
  Case analysis holds it constant, so the estimate gave it no wire and the
  repair passed it by. The design rules are now repaired with the test pins
  freed from case analysis.
- The scan input path missed hold in shift mode because the setup repair on
  global routes had sped up its port buffer after the shift-mode hold
  repair. That repair now comes after all functional repair, and only
  routing follows it. The estimate also put 35 ps on the wire from the port
  buffer to the chain's head, where the extracted wire has 11 ps, so every
  scan input path is padded to 45 ps of estimated hold slack.
- Leaving ``BUFx4`` out of the tree and adding ``BUFx24`` took the mean flop
  arrival from 327 to 299 ps on the same placement.

Results
-------

====================================  ================  ================
sign-off figure                       first run         this run
====================================  ================  ================
worst setup, without the latch path   met               met
worst hold, func and shift            -17.6 ps          +7.5 ps
pins over the slew limit              9                 0
clock latency, mean at SS             --                292 ps
clock skew, port skew                 --                26.7 ps, 14.0 ps
static IR drop                        not run           1.33%
power (estimate)                      not run           88.5 mW
router violations, DRC, LVS           0, pass, pass     0, pass, pass
====================================  ================  ================

The flow's own figures for this layout: setup +166.3 ps and hold +9.6 ps on
extracted wires at SS and FF, 9,081 um2 of cells (57.7%), hold cells 6.4% of
the cell area (0.4% at SRAM inputs), SLVT 1.0%. ``make clock-report`` gives
304.2 ps of insertion and 42.9 ps of skew at SS, 196.2 ps and 27.9 ps at FF,
and the port registers within 11.7 ps of their mean. All twelve chains shift.

What is left
------------

Every check passes but two. The lockup latch's path misses setup in
functional mode by 354 ps, because the functional constraints time it as a
``core_clk`` to ``reg_clk`` path; they need the bound that the layout reads
from ``flow/scan_func.sdc`` (run 5). The record check wants a committed row in
the sign-off record. The pending list still names most layout checks, which
now pass. SRAM timing rests on the typical-only views (estimate).

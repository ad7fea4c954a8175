Run 14: the whole sign-off with the designed pins and the ECO stage
===================================================================

Run 12 (commit 82b929e) was judged first, with ``signoff run
signoff/vfe.toml --record -j 8`` on its build. It failed one check:

::

   FAIL  electrical   12 of 13 items passed, 463 s
         fail port_buffers: 1 ports meet logic with no buffer or pad between: cpl_valid[0]

The placement had buffered every port, but the setup repair of the
``timing`` stage took out the buffer on ``cpl_valid[0]`` (by then a
``rebuffer`` cell) for a faster path into the completion arbiter, so the port
met a gate directly. That run was stopped once the miss was clear. Commit
5a573a0 sets the buffers on the ports' nets ``dont_touch`` once placed (1,978
cells), so that no repair can take them out.

Run 14 is commit 5a573a0 built from empty with ``make views synth gds`` at 8
threads. Both ECO passes found nothing to repair. The whole sign-off with
``--record`` then passed and wrote ``runs/signoff.csv`` (commit f5cd47a):

::

   PASS  electrical   13 of 13 items passed, 333 s
   PASS  slack        42 of 42 items passed, 334 s
   PASS  clocks       16 of 16 items passed, 983 s
   PASS  ir           2 of 2 items passed, 809 s
   PASS  drc          3 of 3 items passed, 965 s
   PASS  lvs          7 of 7 items passed, 259 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS vfe: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

That build lay outside the project's folder, so ``lock`` had nothing to
compare. The whole sign-off with every check in force followed on a clean
checkout ("Run 15: release 1.0").

=============================  ============  ============
figure                         run 10        run 14
=============================  ============  ============
worst setup, SS                +196.4 ps     +131.5 ps
worst hold, FF                 +7.5 ps       +11.4 ps
clock latency (mean), SS       292 ps        300 ps
port skew                      14.0 ps       17.3 ps
IR drop, VDD                   1.33%         1.32%
power (estimate)               88.5 mW       88.4 mW
standard-cell area             9,091 um2     8,773 um2
hold cells                     6.40%         2.60%
SLVT cells                     1.0%          4.2%
DRC, router violations         0, 0          0, 0
=============================  ============  ============

Setup lost 65 ps against run 10. Its worst path now runs from the record
parser's phase register into the scoreboard's counts of slices in the cores.
The limit is 0.

Worst paths
-----------

From ``make paths`` on the final database, the flow's own extraction, with
the sign-off constraints:

::

   WORST SETUP PATHS AT SS (slow corner, func mode)
    slack ps  class                         start point -> end point
       117.1  scoreboard                    u_record_parser.phase[0] -> u_reference_scoreboard.in_cores[24]/D
       117.6  other (u_ring_fetcher)        u_ring_fetcher.size_ring[1] -> u_ring_fetcher.command_state[2]/D
       140.2  scoreboard                    u_record_parser.phase[0] -> u_reference_scoreboard.in_cores[25]/D
       156.7  other (u_dispatch_crossbar)   u_dispatch_crossbar.queue_head[0] -> u_dispatch_crossbar.queue_count[1]/D
       156.9  other (u_ring_fetcher)        u_ring_fetcher.size_ring[1] -> u_ring_fetcher.burst_commands[0]/D

   WORST HOLD PATHS AT FF (fast corner, func mode)
        12.0  scan       u_dispatch_crossbar.g_link[4].skid[95] -> u_dispatch_crossbar.g_link[4].band[95]/SI
        12.2  scan       u_dispatch_crossbar.g_link[4].skid[2] -> u_dispatch_crossbar.g_link[4].out[0]/SI
        13.0  scan       u_dispatch_crossbar.g_link[6].out[42] -> u_completion_arbiter.g_link[6].entry[9]/SI
        13.2  scan       u_dispatch_crossbar.g_queue[3].data[30] -> u_dispatch_crossbar.g_queue[2].data[41]/SI
        13.3  scan       u_dispatch_crossbar.g_link[7].skid[117] -> u_dispatch_crossbar.g_link[7].out[106]/SI

   WORST SETUP PATHS AT SS (slow corner, shift mode)
      4672.6  scan            scan_lockup_11/Q -> u_register_port.request_write/SI (core_clk to reg_clk)
      4703.9  scan            u_dispatch_crossbar.g_link[0].out[2] -> scan_lockup_11/D
      5342.0  register port   u_register_port.reg_rdata[29] -> reg_rdata[29]
      5349.3  register port   u_register_port.reg_rdata[15] -> reg_rdata[15]
      5359.9  register port   u_register_port.reg_rdata[11] -> reg_rdata[11]

   WORST HOLD PATHS AT FF (fast corner, shift mode)
        11.4  scan       scan_in[0] -> u_command_buffer.g_macro[1].u_sram.read_data[5]/SI
        12.0  scan       u_dispatch_crossbar.g_link[4].skid[95] -> u_dispatch_crossbar.g_link[4].band[95]/SI
        12.2  scan       u_dispatch_crossbar.g_link[4].skid[2] -> u_dispatch_crossbar.g_link[4].out[0]/SI
        13.0  scan       u_dispatch_crossbar.g_link[6].out[42] -> u_completion_arbiter.g_link[6].entry[9]/SI
        13.2  scan       u_dispatch_crossbar.g_queue[3].data[30] -> u_dispatch_crossbar.g_queue[2].data[41]/SI

The sign-off's worst hold, +11.4 ps at FF in both modes, is the first of
these scan hops, from ``skid[95]`` to ``band[95]`` of link 4, whose hold
check on SI holds in functional mode too. It ends at a flop, not at an SRAM
pin. The worst hold into an SRAM pin is ``wd_in[3]`` of a slice-buffer
macro, from the record parser's carry register, at +21.0 ps. Its view is
typical-only, so we take a tenth of the view's hold time, 9.0 ps, as the
margin that its slack lacks, which leaves +12.0 ps. The layout keeps 12 ps at
every SRAM input beyond the constraints for the same reason.

The port paths, setup at SS and hold at FF in functional mode, are 187.9 and
17.8 ps from the north inputs, 184.1 and 22.5 ps to the north outputs, 224.3
and 15.2 ps from the AXI inputs, and 227.4 and 36.4 ps to the AXI outputs.

Hold cells by class
-------------------

=====================  ============  ============
class                  func repair   shift repair
=====================  ============  ============
scan hops              111           2
SRAM inputs            749           5
crossings              0             86
ports                  1,350         0
functional             283           0
scan input delays      0             4
=====================  ============  ============

In all 2,590 cells of 228.1 um2, 2.60% of the standard-cell area.

Global route
------------

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M2              908360        110326           12.15%             0 /  0 /  0
   M3             1254798        188203           15.00%             0 /  0 /  0
   M4              942527        260592           27.65%             0 /  0 /  0
   M5             1321602         95708            7.24%             0 /  0 /  0
   M6              922716        243416           26.38%             0 /  0 /  0
   M7             1012362         65275            6.45%             0 /  0 /  0
   Total          6362365        963520           15.14%             0 /  0 /  0
   Tightest area (132.2, 8.0) (134.5, 10.3) um: 122% of what detailed routing can fill;
   1.1% of the die is above 100%.

The layout
----------

.. figure:: ../doc/layout.png

   Run 14 without the M8 and M9 mesh and the M1 and M2 rails. The eight
   north pin groups and the AXI pins at the middle of the south edge are the
   blocks of colour along the two edges.

Not checked
-----------

- The clock's late arrival with OCV is 343.4 ps at SS, 6.6 ps inside the
  limit.
- ``reg_clk`` is balanced within 10 ps when the tree is built, but lies 28 ps
  before ``core_clk``'s flops at SS on the routed layout.
- The hand-off's SS model agrees with flat timing within 9.8 ps at its worst
  port, against a tolerance of 10 ps.
- Figures that rest on the SRAM views (their timing, power and IR drop) are
  estimates.

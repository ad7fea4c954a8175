Run 8: the first routed layout to GDS
=====================================

``make gds`` took the synthesis of the day (12,773 scan flops) through the
clock tree, repair at SS and FF, shift-mode hold repair, global and detailed
routing, fill and extraction to the final DEF and GDS in about two and a half
minutes at 8 threads. The router left no violation and global routing no
overflow.

The first timing sign-off
-------------------------

The first ``--only slack,electrical,clocks`` run on an earlier routed layout
gave:

::

   fail port_buffers: 250 ports meet logic with no buffer or pad between: axi_arvalid, ...
   fail setup/func/SS: -0.31134 ns, scan_lockup_11/Q to u_register_port.request_data[21]$_DFF_P_/SI
   fail hold/shift/SS: -0.071964 ns, u_register_port.request_data[5]$_DFF_P_/QN to
        u_register_file.access_data[5]$_DFF_P_/D; 42 of 25894 endpoints miss

- The placement now puts a buffer on every port that switches, and on
  ``test_mode``, which case analysis hides from ``buffer_ports``.
- In shift mode both clocks come from the tester's edge, and ``reg_clk``
  reaches its registers about 140 ps before ``core_clk``, so the register
  port's crossings into the core side miss hold. A stage after the functional
  repair reads the shift-mode constraints and repairs hold with 15 ps of
  margin.
- Two pins then broke the 320 ps slew limit by up to 10 ps on extracted
  wires. Repair now keeps 10% of the slew and load limits in hand.
- The lockup latch's path is the one left. Sign-off reads only the
  functional constraints, which do not yet bound it (run 5).

================================  ==============  ==============
sign-off, func and shift          first run       this run
================================  ==============  ==============
worst core_clk setup at SS        not read        +99.5 ps
worst hold, all corners           -72.0 ps        met
ports without a buffer            250             0
slew limit broken                 0               0
================================  ==============  ==============

Figures of the flow
-------------------

Extracted at SS and FF, functional constraints with the tree built:

==============================  =================
figure                          value
==============================  =================
worst setup slack               +89.9 ps
worst hold slack                +12.3 ps
cell area                       8,993 um2 (57.4%)
hold cells                      5.8% of cell area
hold cells at SRAM inputs       0.5% of cell area
SLVT cells                      1.1%
overflow, router violations     0, 0
==============================  =================

``make clock-report`` on the extracted layout:

===================================  ==========  ==========  =======
core_clk                             SS          FF          limit
===================================  ==========  ==========  =======
flops, earliest to latest            286 to 319  170 to 196
256x128 capture points               266 to 286  195 to 206
256x64 capture points                274 to 294  188 to 200
insertion to the latest capture      319.3 ps    205.6 ps    350 ps
skew over flops and capture points   53.6 ps     35.8 ps     80 ps
port registers about their mean      17.0 ps     10.8 ps     30 ps
===================================  ==========  ==========  =======

The SRAM capture points lie 24 and 14 ps ahead of the mean flop at SS and 19
and 12 ps behind it at FF, as the leads intend. All twelve chains of 1,064 to
1,066 flops shift through the final netlist (``make scan-check``).

Not checked
-----------

The SRAM timing rests on the typical-only views (estimate). DRC, LVS, IR
drop and the other layout checks of the whole sign-off are in the record of
its run.

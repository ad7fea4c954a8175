Run 1: the flow on a scratch top
================================

Before the RTL existed we brought the flow up on a scratch top, kept in the
build folder only. It has the real ports of ``vfe``, the 14 macros under the
RTL's instance names, and about 54,000 cells of registers and logic in the
planned units (7,722 um2 after synthesis). Its constraints were a stand-in
with the specification's clocks, port delays and loads, without derates.

What it showed
--------------

- The outline came out at 401.76 by 97.47 um of core (361 rows), with a
  12.15 um band above the columns.
- The whole flow, floorplan to placement with the global route and the
  check, takes 15 s at 4 threads. Open OpenROAD took over 5 minutes to the
  scan stage, most of it in the scan swap, which is why the router runs the
  flow.
- Of 13,120 flops, 13,114 were swapped. The 6 kept out are the four reset
  synchronizer flops and the two first stages of the crossing synchronizers.
- A second make call did nothing, and touching a file did nothing. A change
  to ``pdn.tcl`` reran that stage alone: its database came out the same, so
  the scan stage and placement were not rerun.

The stops
---------

We broke the inputs on purpose, one at a time, and each run stopped with an
error:

===============================================  =====================================================
input                                            message
===============================================  =====================================================
output delays of the north links removed         unconstrained timing ends or unclocked registers
``set_false_path -to [get_pins u_nothing/D]``    Constraint matches nothing: get_pins u_nothing/D
a slice macro turned to R90                      Illegal macro: ...g_lane[0].u_sram.u_macro is turned
one cell's VDD pin disconnected                  Unconnected supply pin: _054056_/VDD
===============================================  =====================================================

The first run also showed that ``check_power_grid`` cannot judge the supplies
after global placement, since the cells are not on the rails yet: the supply
check now follows detailed placement.

Not checked
-----------

The scratch top's timing says nothing about the design's. Its west zone and
slice-buffer channels stayed empty, which is a property of the stand-in
logic.

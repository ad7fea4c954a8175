Layout runs
===========

Every run below went through the layout flow at 4 threads. Setup is the worst
slack at SS with 5% OCV and 35 ps of uncertainty, hold the worst slack with
ideal clocks, both after detailed placement. Overflow is that of a global
route of the placed cells, and the DRC count that of ``check_placement``,
since nothing is routed yet. Area is the standard-cell area after placement,
with scan flops and repair buffers, and the utilization counts the macros.
Figures that rest on the typical-only SRAM views are estimates.

===  ===========================  ==================  ========  =======  =======  ========  ====  ===============
run  netlist                      stage reached       WNS ps    TNS ps   hold ps  overflow  DRC   area um2 (util)
===  ===========================  ==================  ========  =======  =======  ========  ====  ===============
1    scratch top, 14 macros       detailed placement  -8.4      -20.4    +11.7    0         0     9,064 (55.4%)
2    synthesis of the RTL         floorplan (failed)  --        --       --       --        --    --
3a   RTL, macros kept, 28/64/8    detailed placement  +51.5     0        -6.5     0         0     7,900 (55.2%)
3b   RTL, macros kept, 8/84/8     detailed placement  +63.0     0        -6.3     0         0     7,859 (55.1%)
4    synthesis of the RTL         detailed placement  +63.0     0        -6.3     0         0     7,859 (55.1%)
s1   synthesis, 16 sessions       synthesis           -138.3    -15314   --       --        --    6,723
e1   s1, stitched scratch copy    detailed placement  -250.8    -250.8   -6.4     0         --    7,883 (55.1%)
s2   synthesis, 5668429           synthesis           -149.4    -8435    --       --        --    6,782
===  ===========================  ==================  ========  =======  =======  ========  ====  ===============

The records of the runs are "Run 1: the flow on a scratch top", "Run 2:
synthesis drops six macros", "Run 3: the band and the zone shares on the
RTL" and "Run 4: the project's netlist through make".

Runs s1 and s2 are synthesis alone, of the RTL of commits 4ca8b37 and
5668429 at 16 sessions. Their setup figures are those of synthesis's own
timing, with ideal clocks and wires estimated by fan-out, before any repair,
and their area leaves out the macros. Their record is "Synthesis at 16
sessions, and the choice of SESSIONS".

Run e1 placed the netlist of s1 in a scratch copy to check the constraints
on stitched chains. Its one failing end is ``scan_out[11]``, a ``reg_clk``
flop timed against ``core_clk`` by the layout's scan constraints. Its record
is "Scan ports in the early constraint check".

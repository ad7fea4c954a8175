Run 11: hold cells by class, chains by clock leaf and a balanced reg_clk
========================================================================

Run 10 met its hold budget with 7,108 hold cells, 6.41% of the standard-cell
area. We broke them down by the path through each cell with ``make paths``
(``flow/paths.tcl``, commit 6af4531) on the routed layout of run 10. Each
hold cell is followed forward through buffers to the pins that it feeds and
back to the pin that launches it. The classes are scan hops (ending at a scan
flop's SI or the lockup latch), SRAM inputs, crossings (launch and capture on
different clocks), ports (starting at an input or ending at an output) and
functional paths. Run 10 did not list which repair added a cell, so its cells
have no mode. Its logs give the split instead: the shift-mode repair added
2,284 of them, at 2,493 ends.

Causes
------

- Scan hops. The chains were stitched by place after the first global
  placement, before the tree existed. On the placement of run 11, 5,601 of
  about 12,740 hops joined flops on different clock leaves, and each of those
  hold checks sees the skew between two leaves. Functional mode times the SI pins too, because the scan flop's
  hold check on SI carries no condition.
- Shift mode. Its repair ran with 20 ps of margin for the wires to come. On
  a trial layout with the balanced ``reg_clk`` below but the old chains, a
  probe of the global-routed database before that repair found 2,476 ends
  under 20 ps, of which only 26 were under 0. 1,933 of them were scan hops
  between leaves at 10 to 20 ps, and most of the rest functional ends that
  the functional repair had left at 5 ps or more.
- Crossings. ``reg_clk``'s own tree reached its 84 flops at 152 ps at SS,
  against 291 ps for ``core_clk``, so with both clocks from one tester edge
  every register-port crossing and the lockup path needed about 140 ps of
  hold delay.

Fixes (commit 824576c)
----------------------

- After the tree is built, each chain is stitched again leaf by leaf within
  its runs on one clock (``flow/restitch.tcl``). Hops between leaves fell from
  5,601 to 746 on this netlist.
- ``reg_clk`` gets ``BUFx4`` LVT delay buffers at its root until its mean
  flop arrival lies within 10 ps of ``core_clk``'s: six buffers, 155 to
  299 ps at SS. At 5 ns in functional mode the latency costs nothing.
- Shift-mode hold is repaired with the functional margin of 5 ps. What
  extraction shows later is left to the ECO stage ("Run 13: the ECO stage").
- The layout keeps 12 ps of hold slack at every SRAM input beyond the
  constraints (``flow/sram_hold.sdc``), a tenth of the typical-only view's
  hold time, which sign-off does not read. This adds cells to the SRAM line.

Results
-------

Run 11 is commit fea7b7b built from empty with ``make views synth gds`` at 8
threads, and run 12 the same flow with the designed pin order ("Run 12: the
designed pin order"). Area shares are of the standard-cell area.

==============================  ================  ================  ================
class                           run 10            run 11            run 12
==============================  ================  ================  ================
scan hops                       3,776 (3.23%)     275 (0.25%)       156 (0.14%)
SRAM inputs                     674 (0.60%)       983 (0.90%)       930 (0.84%)
crossings, shift mode           336 (0.35%)       66 (0.06%)        80 (0.07%)
ports                           1,340 (1.31%)     1,513 (1.54%)     1,326 (1.37%)
functional                      980 (0.91%)       793 (0.76%)       974 (0.92%)
scan input delays               2                 2                 2
all                             7,108 (6.41%)     3,632 (3.51%)     3,468 (3.34%)
of which the shift repair       2,284             76                85
==============================  ================  ================  ================

The flow's own count of hold cells (``final.metrics``) went from 6.40% to
3.51% and 3.34%, and the SRAM line from 0.44% to 0.58% and 0.46%. These rest
on the typical-only SRAM views and are estimates.

What remains is short by nature:

- Ports. Every port has a minimum delay of 0 at the mean clock arrival, so a
  port register whose clock arrives after the mean needs the difference, its
  hold time and 8 ps of uncertainty from cells. This follows from the budgets
  and not from the layout.
- SRAM inputs. The views' hold times of 90 and 120 ps include the internal
  clock latency, and the layout keeps 12 ps beyond them.
- Functional paths. Register-to-register paths whose logic is shorter than
  the tree's skew between the two registers plus 8 ps, such as the link
  registers' skid and output stages.
- Crossings in shift mode. The synchronizers' first stages and the held
  address and data are one flop from the other clock's flop. With the mean
  arrivals balanced, the west-end ``core_clk`` flops still see up to about
  20 ps of local skew against the ``reg_clk`` flops.
- Scan hops. The 672 to 746 hops that still cross leaves, where the
  receiving leaf is the later one.

The clock report of run 11 gives ``core_clk`` 308.6 ps of insertion at SS
(333.5 ps late with OCV) and 55.4 ps of skew, against 304.2 and 42.9 ps on
run 10. The skew grew at the flops themselves (38.0 ps spread, 25.9 before)
and stays within the 80 ps limit.

Clock report convention
-----------------------

The report's insertion figure is the rising edge midway between the early
and late arrival at each sink, and at an SRAM its internal latency later. It
now says so, and also gives each group's latest late arrival, with 5% OCV and
the SRAM latency derated by 10%, which ``make targets`` holds to 350 ps as
well (commit e14bb76). Before that change the late figure of run 10 was
328.6 ps at SS.

Not checked
-----------

The classification follows each hold cell to one launching pin and its
endpoints, and takes the worst path where a cell feeds logic. A cell shared
by two classes counts once, in the first class that fits.

Run 18: the 1.0 GHz grade's first layouts
==========================================

The grade is the RTL of release 1.1 (the released RTL with the fetch-stop
patch) synthesized at 1.000 ns and laid out in the slot of release 1.1, with
the flow's scripts and the settings of 1.1. Its constraints differ only in
the period, the north and south budgets (400 and 451 ps) and the bounds of
the resets, crossings and scan ports (1000 ps). No RTL was changed.

Synthesis and placement
-----------------------

Synthesis at 1.000 ns gave 47,670 cells (47,352 logic cells by the sign-off
size check) against 47,355 for the same RTL at 1.176 ns, with 1.1% SLVT
cells against 0.4%. The plan expected four unit pairs to start up to 59 ps
short at the new period, from the routed slack of 1.1 less 176 ps. Placed at
SS with ideal clocks, 5% OCV, 35 ps of uncertainty, scan and clock gates,
the grade's worst path had +77.7 ps, and a global route of the placed cells
had no overflow, so routing went ahead. The pairs that the placed netlist of
release 1.0 would have missed at 1.000 ns were mended by synthesis at the new
period (``reports/place.units.rpt``)::

   unit pair                                          1.0 placed,   same, less     grade placed,
                                                      at 1.176 ns   176 ps         at 1.000 ns
   u_record_parser -> u_reference_scoreboard            +130.7       -45.3           +98.8
   u_ring_fetcher -> u_ring_fetcher                     +145.0       -31.0           +88.2
   u_dispatch_crossbar -> u_dispatch_crossbar           +166.4        -9.6          +136.8
   u_core_port_reset -> port (north, 70 ps back)        +141.8       +35.8          +179.8

SRAM address inputs kept +214.3 ps at placement (``u_ring_fetcher`` to the
slice buffer's ``addr_in``).

Run 18a: the mean arrival below its band
----------------------------------------

The whole flow ran in under three minutes at 8 threads and routed with no
overflow and no router violation. The flow's own extraction after the ECO
stage gave +61.0 ps of setup and +2.1 ps of hold, but the clock report put
the mean arrival at the flops at 282.6 ps at SS, below the band of 285 to
315 ps that keeps the chip's spine matched (release 1.1: 298.2 ps in the
same report, 299.7 ps by sign-off)::

   corner   sinks                count  earliest     mean   latest   spread     late
   slow     flops                12682     261.0    282.6    302.0     41.0    326.8
   slow     all capture points   12696     260.8    282.6    302.0     41.1    326.8

Both trees measured about 294 ps when the tree builder had finished. The
SRAM clock branches then hang from buffers of the tree chosen for their lead,
and their load slows the tree below those buffers. Measured again from the
saved clock-tree stage, the grade's flops lay at 304.7 ps and those of 1.1 at
321.2 ps, and both lost about 22 ps to the routed extraction. The grade's
tree is therefore about 16 ps shorter than the one that the spine was matched
to.

A trial on the saved clock-tree stage gave the mean arrival's change for
each remedy at the root: a BUFx8 in place of the BUFx12f that the tree
builder chose, +8.9 ps; a BUFx6f, +5.7 ps; a BUFx4f, +15.4 ps; an added
BUFx4 ahead of the root, +23.1 ps. A whole added buffer would have left the
latest late arrival about 3 ps under its 350 ps limit, so the root is sized
down instead. ``flow/cts.tcl`` takes the root buffer's cell from the setting
``CLOCK_ROOT_CELL``, which releases 1.0 and 1.1 leave empty (both still
rebuild exactly), and ``flow/vfe_1ghz/cts.tcl`` sets ``BUFx8_ASAP7_75t_L``.

Run 18b: the grade with the smaller root
----------------------------------------

=======================================  ==============  ==============
figure                                   run 18a         run 18b
=======================================  ==============  ==============
mean arrival at the flops, SS            282.6 ps        289.8 ps
latest capture point, SS, late           326.8 ps        330.3 ps
skew over flops and SRAM capture points  41.1 ps         37.5 ps
setup after the ECO stage (flow)         +61.0 ps        +97.4 ps
hold after the ECO stage (flow)          +2.1 ps         +4.5 ps
hold cells, share of cell area (flow)    3.58%           4.02%
=======================================  ==============  ==============

A whole sign-off run of run 18b (``--out build/signoff/vfe_1ghz-trial``)
passed 28 checks: setup +110.1 ps at SS, hold +11.1 ps at FF, mean arrival
292.5 ps, static IR drop 1.55%, 103.6 mW, and every goal of the grade's
limits, the outline and the mean arrival among them, with the frozen ports,
pins, pin order and outline of release 1.1 unchanged. Two checks failed.
``record`` had no rows yet for the grade. ``crossings`` found the scan tail's
path to ``scan_out[11]`` unlisted, because the chain stitching ended the
reg_clk tail on ``u_register_port.reg_rdata[13]`` where the releases end it
on ``request_in``. The shared entry now names the register port's flops, and
the crossing checks of releases 1.0 and 1.1 still pass with it.

That trial ran the bench at ``+period_ns=0.999``. The bench's precision is
1 ps, so the half period of 0.4995 ns was rounded and core_clk ran at exactly
1.000 ns, in one phase with reg_clk, which is what the slid period was meant
to avoid. The grade's bench period is 0.998 ns from run 19 on
(``doc/verification.rst``, The 1.0 GHz grade's bench).

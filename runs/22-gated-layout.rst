Layouts of the low-power revision
=================================

Runs 22a to 22c took the grade's sources through synthesis with inferred
clock gates and the whole layout flow (``make lp-layout``), each judged by
the clock report and a run of the sign-off's power check over the
revision's window, 9,700 to 17,700 ns of the workload run
(``signoff run signoff/vfe_1ghz_lp.toml --only power,ir``). Release 2.0
draws 17.35 mW of standard-cell power on that window (run 21), so the
revision's target is 13.0 mW.

Synthesis
---------

With a floor of 5 and a ceiling of 32 bits behind a gate, synthesis put in
344 gates over 3,111 bits and left 4,059 flops clocked every cycle. The
log's own count gave no reason for most of them (``no gate for 25 bits in
small sets and 0 with a late or untimed enable``). Trials on copies showed
the cause: every bank that the core reset clears stayed ungated, while the
same bank without the reset got a gate. Synthesis keeps the multiplexer of
an enable that lies on a path with a timing exception, and the core reset's
register starts the exception of its crossing to the reg side. Written with
``-to`` alone the exception still blocked every gate. Without it:

================================  ===========  ===========
figure                            with it      without it
================================  ===========  ===========
inferred gates                    344          459
bits behind them                  3,111        5,060
flops clocked every cycle         4,059        3,518
cells                             44,907       42,171
================================  ===========  ===========

So the revision's synthesis reads the grade's constraints less that
exception (``constraints/vfe_1ghz_lp_synth.sdc``), which times the crossing
as an ordinary path between the clocks, a tighter bound, and layout and
sign-off read them whole. A floor of 8 bits instead of 5 gated 689 fewer
bits, most of them the reference slots' 5-bit picture numbers. The
equivalence check with synthesis's hints proves the placed netlist equal to
the grade's RTL (exit 0, 12 s).

Gates by their banks
--------------------

After global placement of run 22a the inferred gates lay a median 4.8 um
from the centre of their flops, but 41 of 344 lay over 20 um away and one
101 um. Each gate is now moved to the centre of its bank before
legalization (``CLOCK_GATE_AT_BANK``), after which the farthest is 8.6 um
away.

The tree
--------

========================================  ============  ============  ============
figure                                    22a           22b           22c
========================================  ============  ============  ============
inferred gates, bits                      344, 3,111    459, 5,060    459, 5,060
root buffer                               grade's x8    builder's     builder's
gate cells                                x1            x1            x1 to x5
tree levels, arrival before routing       --            11, 320-345   9, 287-310
mean arrival at the flops, SS             304.2 ps      311.9 ps      295.5 ps
latest, and late with OCV                 323.0, 347.2  334.1, 360.3  310.6, 335.0
skew over flops and SRAMs                 42.4 ps       56.6 ps       52.5 ps
clock network over the window             --            4.46 mW       3.56 mW
buffers behind gates                      --            851           330
standard-cell power over the window       13.94 mW      13.31 mW      12.56 mW
========================================  ============  ============  ============

With the grade's smaller root buffer the first tree came within 2.8 ps of
the 350 ps limit, so run 22b went back to the tree builder's root. It came
out later still: with every gate at x1 the tree builder needed 11 levels
and put 851 buffers behind the gates, and the late arrival was 360.3 ps,
over the limit. In run 22c the tree builder may size the gates from x1 to
x5 (``ICG*DC*`` stays barred): 483 of the 518 gates became x2 to x5, 151 of
them in SLVT, the
tree has 9 levels, and the late arrival is 335.0 ps. Release 2.0's leaf
cells and skew bound are unchanged.

Run 22c
-------

Timing at placement was +64.9 ps at SS with no overflow, and the routed
layout met +50.7 ps at SS and +6.7 ps hold by the layout's own extraction,
with no router violation. Hold cells take 3.48% of the cell area (4.02% on
release 2.0) and the utilization is 56.0%. Its power over the window, by
class (``scripts/power_report.py``):

==============================  ======  ========
class                            count  total mW
==============================  ======  ========
clock network                      559     3.561
clock gates, RTL's                  59     0.063
clock gates, inferred              459     0.224
flops behind the RTL's gates     4,842     1.302
flops behind inferred gates      5,060     0.192
flops clocked every cycle        2,863     3.555
logic                           38,126     3.657
cell total                                12.555
==============================  ======  ========

The worst enables at the gates have +141.9 ps of setup at SS and +29.4 ps
of hold at FF (``make lp-paths``). The gate check passes: 518 gates, every
test enable on the ``scan_en`` tree. Run 22c is the revision's layout, and
run 23 records its sign-off.

The macro power of run 22c over the window is 48.483 mW against the locked
bound of 48.25 mW. The estimates come to 48.244 mW, and the sign-off counts
the switching of the nets that the SRAMs drive, 0.239 mW, as macro power
too. That is listed as pending (run 23).

Run 6: the hand-built clock trunk misses the insertion limit
============================================================

The plan's ``core_clk`` structure was built as specified and measured before
any timing repair. A chain of ``BUFx24_ASAP7_75t_L`` runs from the west pin
to the middle of the strip every 98 um, and a binary tree of the same cell
leads from there to eight taps at the centres of the eighths, about 370 um of
wire from the pin. All sinks of each eighth were moved to its tap, the SRAM
clock pins were taken off, and the tree builder built the trees below the
eight taps, below all 58 clock gates and on ``reg_clk``
(``clock_tree_synthesis -clk_nets``).

What it gave
------------

Each stage of the trunk costs 40 to 58 ps at SS, late, with the wire, so the
taps are reached at 278 ps, before any leaf:

::

     1    2.85   20.75    6.06    6.06 ^ core_clk (in)
     1   19.43   18.54   31.13   37.19 ^ clock_trunk_0/Y (BUFx24_ASAP7_75t_L)
     1   16.30   19.07   52.45   89.64 ^ clock_trunk_1/Y (BUFx24_ASAP7_75t_L)
     2   36.12   33.07   50.26  139.90 ^ clock_trunk_2/Y (BUFx24_ASAP7_75t_L)
     2   18.90   23.14   58.08  197.99 ^ clock_branch_1_223/Y (BUFx24_ASAP7_75t_L)
     2   12.57   17.97   40.75  238.73 ^ clock_branch_2_223/Y (BUFx24_ASAP7_75t_L)
     9   43.96   40.92   39.77  278.51 ^ clock_tap_4/Y (BUFx24_ASAP7_75t_L)

The eighths hold very different loads (75 sinks at tap 0, 2,612 at tap 4), and
with a list of nets the tree builder balances each net on its own: the trees
below the taps took 40 to 101 ps and those below the clock gates another 36 to
178 ps, so a gated register of the record parser was clocked at 569 ps.

The tree builder alone on the whole clock, with the same SRAM pins off and
the same buffers, was built the same day on the same placement:

===========================  ==============  ================
arrival at the flops, SS     trunk and taps  tree builder
===========================  ==============  ================
earliest                     283 ps          283 ps
mean                         389 ps          291 ps
latest                       531 ps          301 ps
spread                       248 ps          18 ps
===========================  ==============  ================

Decision
--------

The trunk alone uses 80% of the 350 ps limit, so no leaf tree can follow it
in time. This is the trial tree that the specification asks for, and its
stage delay is about 45 ps against the 36 ps that the plan assumed. We build
the tree with the tree builder, take the SRAM clock pins off it first and hang
them back on it afterwards ahead of the flops (run 7). The trunk script is not
kept.

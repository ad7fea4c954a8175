Run 17: release 1.1
===================

Commit 49969a6 was cloned into a folder beside the project's own, so that the
lock check compares the project's copies with the locked files, and judged
from an empty build:

- ``make signoff`` at 8 sign-off threads. It builds the release 1.0 layout
  with ``make views synth gds`` and runs its whole sign-off, the scan shift
  check, the four-state simulation and ``make targets``. It then builds the
  ECO (``make eco-build``: patched sources, their synthesis, the fetch-stop
  edit on the 1.0 final database, the ECO passes and the final stage) and
  runs the same steps on it with ``signoff/vfe_fetch_stop.toml``. Both
  sign-off runs go without ``--record``, so that the record check compares
  them with ``runs/signoff.csv``. It took 34 minutes.
- ``signoff run signoff/vfe.toml --release`` and then ``signoff run
  signoff/vfe_fetch_stop.toml --release``, each at 8 threads with its own
  output folder, on the same build.
- ``make handoff`` on the same build: the views of release 1.1, with their
  read-back check.

The 1.0 build equals that of runs 14 and 15 (the synthesis netlist and the
final DEF have the same SHA-256 sums), and the ECO's final DEF equals that of
run 16.

A first clone of commit 6e02aa8, run the same way, passed both sign-off runs
but failed ``make targets`` on the ECO. The make for the ECO's layout folder
had been told with ``-o`` that the ECO's final database was made, but make
does not pass ``-o`` to the makes below it. The scan shift step's own make
therefore ran the release's layout flow into the ECO's folder and shifted
that netlist (56,922 cells) instead of the ECO's, and the targets step built
the ECO again, after which its check found the scan log older than the
netlist. Commit 49969a6 leaves the stage rules out of those makes, and in run
17 the scan shift check reads the ECO's netlist of 56,961 cells.

``make signoff``
----------------

Release 1.0 layout::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 167 s
   PASS  slack        42 of 42 items passed, 248 s
   PASS  drc          3 of 3 items passed, 839 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS vfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ECO's layout::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       6 of 6 items passed, 171 s
   PASS  equiv        6 of 6 items passed, 222 s
   PASS  rtl          6 of 6 items passed, 481 s
   PASS  gatesim      24 of 24 items passed, 770 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS vfe_fetch_stop: 30 passed; not applicable: antenna, rebuilt, levels, faults

   netlist build/eco/fetch_stop/layout/final.v: 56961 cells, 12 chains of 1062 to 1063 flops, 10 flops off the chains
   PASS  chain 0: 1062 flops, 130 bits out as shifted in
   PASS  chain 11: 1063 flops, 129 bits out as shifted in, inverted
   PASS  four-state: all 9 control outputs known after reset, 106 samples from 40.0 to 140.0 ns
   PASS  slvt_share    4.2% SLVT (2,379 of 56,947 cells), at most 25%
   PASS  hold_buffers  2,586 hold buffers of 227.8 um2, 2.60% of 8,777.7 um2 of standard cells, under 10%
   PASS  latency       bench_max_unblock_latency_cycles 12 cycles, at most 15
   PASS  clocks        core_clk insertion and skew 195.9 (211.5 late) and 28.8 ps at fast,
                       317.6 (343.5 late) and 58.4 ps at slow (at most 350 and 80)
   PASS  scan          12 of 12 chains of 1062 to 1063 flops shifted

   PASS  signoff-build
   PASS  signoff-run
   PASS  signoff-scan
   PASS  four-state
   PASS  targets
   PASS  eco-build
   PASS  eco-signoff-run
   PASS  eco-scan
   PASS  eco-four-state
   PASS  eco-targets

The release 1.0 steps gave the same own-check lines as run 15. Every check of
both runs passed; the antenna check has nothing to judge, since the kit has
no antenna rules, and neither configuration lists a rebuilt view, a hardened
block or a planted fault. The lock check of the release's configuration has
an item more than the ECO's, which holds that a configuration named ``vfe``
includes the locked ``vfe.limits.toml``. No limits file is locked under the
ECO's name, and its configuration includes ``vfe.limits.toml`` too.

Release runs
------------

Both release runs passed, the release's in 14 minutes and the ECO's in 17::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS vfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       6 of 6 items passed, 147 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS vfe_fetch_stop: 30 passed; not applicable: antenna, rebuilt, levels, faults

Hand-off
--------

``make handoff`` wrote the views of the ECO's layout into ``build/handoff``
and read them back::

   PASS  abstract: SIZE 399.438 by 99.63 um is the die, and its 2105 pins have the DEF's layers and rectangles
   PASS  model ss: 2103 ports with the arcs of their interfaces, 269 of them without arcs
   PASS  timing ss: 6908 slacks at 1994 north and AXI ports agree with flat timing within 10 ps
         (worst -7.2 ps at axi_rready setup fall; reconvergence credit of up to 39.4 ps left out)
   PASS  north pin list: 1312 pins with the LEF's names, layers and centres
   PASS  hand-off views

The views of release 1.0 (``make handoff-1.0``) were built and read back on
the working build of run 16, with the same lines as in run 15.

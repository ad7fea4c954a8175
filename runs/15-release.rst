Run 15: release 1.0
===================

Commit 0809afa was cloned into a folder beside the project's own, so that the
lock check compares the project's copies with the locked files, and judged
from an empty build:

- ``make signoff``, which builds with ``make views synth gds`` (at the
  default 8 layout threads), runs the whole sign-off without ``--record`` at
  4 threads, so that the record check compares the run with
  ``runs/signoff.csv``, and then the scan shift check, the four-state
  simulation and ``make targets``. It took 35 minutes.
- ``signoff run signoff/vfe.toml --release -j 8 --out build/signoff/release``
  on the same build.
- ``make handoff`` on the same build, with its read-back check.

The build equals that of run 14: the netlist and the final DEF have the same
SHA-256 sums. Commit 0809afa differs from run 14's commit 5a573a0 in the run
records, the documents and comments alone.

``make signoff``
----------------

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        42 of 42 items passed, 812 s
   PASS  electrical   13 of 13 items passed, 811 s
   PASS  clocks       16 of 16 items passed, 1448 s
   PASS  ir           2 of 2 items passed, 1290 s
   PASS  drc          3 of 3 items passed, 1863 s
   PASS  lvs          7 of 7 items passed, 204 s
   PASS  mutants      2 of 2 items passed, 1906 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS vfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  chain 0: 1062 flops, 130 bits out as shifted in
   PASS  chain 11: 1063 flops, 129 bits out as shifted in, inverted
   PASS  four-state: all 9 control outputs known after reset, 106 samples from 40.0 to 140.0 ns
   PASS  outline       die 399.44 x 99.63 um, 4.009:1 (4:1 within 1%), starting utilization 52.0%
   PASS  slvt_share    4.2% SLVT (2,379 of 56,908 cells), at most 25%
   PASS  hold_buffers  2,586 hold buffers of 227.8 um2, 2.60% of 8,773.3 um2 of standard cells, under 10%
   PASS  latency       bench_max_unblock_latency_cycles 12 cycles, at most 15
   PASS  clocks        core_clk insertion and skew 195.9 (211.5 late) and 28.8 ps at fast,
                       317.5 (343.4 late) and 58.4 ps at slow (at most 350 and 80)
   PASS  scan          12 of 12 chains of 1062 to 1063 flops shifted

   PASS  signoff-build
   PASS  signoff-run
   PASS  signoff-scan
   PASS  four-state
   PASS  targets

The antenna check has nothing to judge, since the kit has no antenna rules,
and the configuration lists no frozen database, rebuilt view, hardened block
or planted fault.

Release run
-----------

The release run judges the same checks with the release bars, under which
nothing may stand open. It took 18 minutes at 8 threads.

::

   signoff 1.6d: vfe (block, asap7); logs in build/signoff/release
   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        42 of 42 items passed, 430 s
   PASS  ir           2 of 2 items passed, 842 s
   PASS  gatesim      24 of 24 items passed, 929 s
   PASS  clocks       16 of 16 items passed, 997 s
   PASS  drc          3 of 3 items passed, 1042 s
   PASS  mutants      2 of 2 items passed, 1059 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS vfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its ``report.json`` marks the run as a release run, with no check left out.

Hand-off
--------

::

   PASS  abstract: SIZE 399.438 by 99.63 um is the die, and its 2105 pins have the DEF's layers
         and rectangles (supplies: VDD 18 on M9, VSS 19 on M9)
   PASS  model ss: 2103 ports with the arcs of their interfaces, 269 of them without arcs
         (unread inputs 122, tied outputs 147)
   PASS  model tt: (the same)
   PASS  model ff: (the same)
   PASS  timing ss: 6908 slacks at 1994 north and AXI ports agree with flat timing within 10 ps
         (worst -9.8 ps at cpl_ready[4] hold fall; reconvergence credit of up to 30.4 ps left out)
   PASS  north pin list: 1312 pins with the LEF's names, layers and centres
   PASS  hand-off views

The SS model's worst port lies 9.8 ps from flat timing, close to the
tolerance of 10 ps. That tolerance was set before this layout and is kept.

Not checked
-----------

The figures that rest on the SRAM views, their timing, power and IR drop, are
estimates. DRC ran the kit's deck on 80 of the die's 400 windows, as the
sign-off chooses them.

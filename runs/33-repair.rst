Run 33: release 2.3, the repair of release 2.2.1 laid out again
===============================================================

Directed simulations of release 2.2.1's sources showed faults that every
release since 1.0 carries: a read error that does not stop its session, a
drop that discards another frame's record bursts, a disable racing a
give-way that corrupts the session's command queue, a register access lost
across a core reset alone, and error responses on discarded data that are
not reported. A probe of the first repair found a fifth
place of the first fault. The repair is ``eco/repair/rtl.patch``, applied
after the fetch-stop and wait_records patches, with its tests in
``eco/repair/bench.patch``. The layout is made again from that RTL with
release 2.2's flow, settings and spare islands (``make repair-build``, 8
threads), and judged by ``signoff/vfe_repair.toml``.

Causes and repairs
------------------

- Read error. The scheduler masked its staging candidates at once for a
  disable only. A read error reached them through ``session_error`` two
  cycles late, and a free half named the session's next queued frame in
  between. The command buffer moves its queue head back only for a
  give-way, so the dropped frames were skipped and ``READ_POINTER``, which
  counts releases, passed them. The read-error pulse now clears the
  session's candidates in its own cycle and in the registered terms of the
  next, and holds off naming and giving way in its cycle.
- Issue in the error's cycle. The parser stopped a frame issuing in the
  cycle of a disable, not of a read error. The pulse comes a cycle after
  the candidate term, so a frame issued in that cycle was split whole and
  passed. It is now stopped before its header (``issue_stop``). The RTL
  probe that found it saw such a frame send 3 of 3 slices with the first
  repair and none with this one.
- Fetch tags. A dropped frame's record bursts were found by a four-bit tag
  alone, and a frame staged while 16 more fetches started shared its tag
  with a live fetch. A new fetch now skips the tag of the other half's last
  fetch. Only the last fetch of each half can have bursts not marked for
  discarding, so no two live fetches share a tag.
- Give-way after a disable. A give-way decided in the cycle of a disable
  reached the command buffer after the disable had cleared the session's
  queue counters. ``evict_now`` is now held off while a half is dropped by
  a disable or read error.
- Register crossing. The request to the core side followed ``reg_req``
  until the host lowered it, and the acknowledge synchronizer had no clear,
  so a held access was performed again after a core reset and its
  acknowledge answered the host's next request. The request now falls on
  the synchronized acknowledge, a new register (``answered``) keeps a held
  ``reg_req`` from being passed on again, and the peer-in-reset flag gates
  the synchronizer's input.
- Error reporting. ``error_now`` was gated by the burst's discard bit. It no
  longer is, so every error response sets ``AXI_ERROR``, and stops its
  session only if the session is enabled.

The repair adds one register (``reg_clk``) and RTL assertions: no session
named in the cycle of its disable or read error, no give-way that finds its
session's staged count at 0, no two live record fetches with one tag, and no
request to the core side while an answer is held.

Tests
-----

Six directed tests join four of the twelve runs (Libeccio-VFE verification,
Release 2.3's checks). Each fails on release 2.2.1's sources and passes on
the repaired sources at 1.176 and 0.998 ns. First lines on 2.2.1 at
1.176 ns::

   read error stop: session 3 presents a read of 16 beats at 3c030030e0 12 cycles
     after its read error (beat taken at cycle 877); it must read nothing more
   read error meeting an issue: frame 14 (session 13, command 6, 3 slices) issued
     after the read error: its header showed at cycle 4491 ... no header may show
     after cycle 4490; READ_POINTER reads 7 and passes frame 14
   error on discarded data (a): register 010 reads 00000000, expected 00000071
   error on discarded data (b): register 010 reads 00000000, expected 00000021;
     STATUS of session 2 reads 001, expected 025
   drop of another session's reads (round 0): frame 16 (session 4, 2 slices)
     never finished its split (0 of 2 slices sent, 4 of 4 record lines taken)
   disable meeting a give-way (offset 5): enabled again with fresh commands,
     session 12 issued 0 of 6 of them, STATUS 015
   register request held over a core reset: the next access, a read of
     AXI_CONTROL after the reset, returned 56464531, expected 00002800

``error_issue_race`` also fails on the repair without the parser's
``issue_stop`` (header at cycle 4185 against a bound of 4184, 1 of 3 slices
sent). Over seeds 1 to 12, both periods and both values of ``wait_records``,
the first five tests failed 240 of 240 runs on 2.2.1 and passed 240 of 240
on the repair. All twelve runs pass on the repair at both periods, and the
bench's figures move only by the register port's faster ``reg_ack`` fall:
1.3482 cycles a work item at 1.176 ns (1.3349 on 2.2.1) and 1.3541 at
0.998 ns, with the longest refill wait 66 cycles against 120. With the
released ``register_port.sv`` in the repaired sources the figures equal
2.2.1's.

Layout
------

With no repair patch the level lays out 2.2.1's sources (33a), and with it
the repaired ones (33b). Flow figures at SS (placement with ideal clocks,
final after the ECO stage):

=====  ================================  =========  ========  =======  =============
run    sources                           placement  final     hold     cells (util)
=====  ================================  =========  ========  =======  =============
26b    release 2.2 (revision netlist)    +64.9 ps   +94.7 ps  +8.8 ps  8,551 (56.2%)
33a    release 2.2.1, 2.2's flow         --         +126.6    +3.4     --
33b    release 2.3                       -42.1 ps   +26.5 ps  +3.9 ps  8,576 (56.3%)
=====  ================================  =========  ========  =======  =============

At placement the worst path of 33b ran from the parser's ``aborted`` into
the scoreboard's count of slices in the cores, a ripple of ten full adders
that synthesis chose for this netlist (-42.1 ps with ideal clocks). Repair
and the tree closed it. After routing the worst path is the fetcher's burst
address adder, ``record_length[0]`` to ``record_address[34]``, 24 cells,
with its capture clock 40.5 ps earlier than its launch (282.9 against
323.4 ps). The repair changes no RTL on either path. The router finished
with 0 violations.

Sign-off
--------

A first whole run of the level (before the sixth test was added, so with
the same layout and five tests) passed 29 checks and failed only record,
since the level had no rows yet. The run with ``--record``, with all six
tests, gave::

   PASS  frozen       4 of 4 items passed, 210 s
   PASS  equiv        6 of 6 items passed, 451 s
   PASS  rtl          6 of 6 items passed, 422 s
   PASS  gatesim      24 of 24 items passed, 818 s
   PASS  mutants      2 of 2 items passed, 1102 s
   PASS  goals        17 of 17 items passed, 0 s
   N/A   record       24 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS vfe_repair: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

It ran at 10 threads, beside CI on a clean clone, in 23 minutes.

Figures of that run: setup +33.1 ps (SS), hold +8.6 ps (FF), standard-cell
power 12.534 mW and macro power 48.481 mW over the window, drop 1.174%,
mean arrival 300.1 ps by sign-off, coverage 99.8% of lines and 99.2% of
branches, mutants 29 of 30 and 20 of 20 in control. The survivor holds the
register port's request low where the RTL keeps it, which no input within
the specified reset lengths can tell apart (Libeccio-VFE verification,
Mutants).

Own checks on the same layout::

   PASS  518 clock gates in vfe, every SE on the scan_en tree
   PASS  chain 0: 1063 flops ... PASS  chain 11: 1064 flops; scan shift check passed
   PASS  four-state: all 9 control outputs known after reset
   PASS  core_clk slow: late insertion delay 341.8 ps with OCV, at most 350
   PASS  core_clk slow: skew 53.3 ps across flops and SRAM capture points, at most 80
   PASS  spare share: 159.2 um2 of 8592.5 um2 of standard cells: 1.85%
   PASS  island reach: every one of 51669 cells within 22.9 um of an island

and ``make repair-targets`` on the release run's report::

   PASS  outline       die 399.44 x 99.63 um, core 395.118 x 95.310 um, equal to
                       build/vfe_1ghz_spare/layout/final.def, starting utilization 51.0%
   PASS  slvt_share    4.9% SLVT (2,610 of 52,942 cells), at most 25%
   PASS  hold_buffers  2,922 hold buffers of 249.6 um2, 2.90% of 8,592.5 um2 of standard cells
   PASS  latency       bench_max_unblock_latency_cycles 12 cycles, at most 15
   PASS  clocks        ... mean arrival at the flops 298.0 ps at slow (285 to 315)
   PASS  scan          12 of 12 chains of 1063 to 1064 flops shifted

Release run
-----------

``signoff run signoff/vfe_repair.toml --release -j 12`` on the same build,
once the recorded run's reports had been copied aside, in 19 minutes::

   PASS  frozen       4 of 4 items passed, 277 s
   PASS  gatesim      24 of 24 items passed, 829 s
   PASS  mutants      2 of 2 items passed, 978 s
   PASS  goals        17 of 17 items passed, 0 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS vfe_repair: 30 passed; not applicable: antenna, rebuilt, levels, faults

Hand-off
--------

``make handoff`` (now ``repair-handoff``) wrote the views into
``build/handoff-vfe_repair/`` and read them back::

   PASS  abstract: SIZE 399.438 by 99.63 um is the die, and its 2105 pins have the DEF's layers
   PASS  timing ss: 6908 slacks at 1994 north and AXI ports agree with flat timing within 10 ps
         (worst +8.7 ps at cpl_ready[7] setup rise; reconvergence credit of up to 21.5 ps left out)
   PASS  north pin list: 1312 pins with the LEF's names, layers and centres

Eight ``cpl_valid`` hold tables were moved for the adders' arcs at SS. Built
beside them, 2.2.1's views (``make wait-handoff``) compare with
``make handoff-compare``: ``vfe.lef`` (``b0defdb1``), both SDC files, the
north pin list and pattern and the notes are equal byte for byte, and the
netlist, parasitics, timing models, clock report and GDS differ.

Clean make signoff
------------------

Commit ``6753704`` was cloned beside the project's folder and built from
empty with ``make signoff SIGNOFF_THREADS=12`` (layout at 8 threads). It
built release 2.2's layout (final DEF ``3fcab8a3``, as in run 32) and
release 2.3 (netlist ``633f2cf6``, final DEF ``d7ddb0a3``, the same as the
judged build), and all seven steps passed in 25 minutes::

   SIGNOFF PASS vfe_repair: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  spare-layout
   PASS  repair-build
   PASS  repair-gates
   PASS  repair-signoff-run
   PASS  repair-scan
   PASS  repair-four-state
   PASS  repair-targets

Not run, and weaknesses
-----------------------

- The hand-off's model reads ``cpl_ready[7]``'s setup 8.7 ps better than
  flat timing once the reconvergence credit is left out, within the
  read-back's 10 ps but the largest such difference of any release so far.
  Its cause was not looked into.

- CI (``bash .ci/run`` with an empty ``HOME``) passed on a clean clone of
  ``f0a71fc`` in 36 minutes at 5 threads, beside the recorded sign-off and
  the release run, and alone on one of ``1321773`` in 26 minutes at its 8
  threads, over its 20-minute aim.
- The earlier releases' ``make signoff`` now runs at ``54f10c2``, which was
  not run itself (its sources and configurations equal ``2ddb026``'s, run
  32).
- The bench's weaknesses that the new tests leave are listed in
  Libeccio-VFE verification, Release 2.3's checks.
- The late insertion delay with OCV is 341.8 ps of 350, 9.2 ps later than
  2.2.1's, and setup keeps +33.1 ps against 2.2.1's +110.4 ps.

Run 29: release runs and hand-off of releases 2.1.1 and 2.2
============================================================

Run 28 built commit ``dce3146`` from empty in a clone beside the project's
folder and gave ``SIGNOFF PASS`` at all five levels. This run judged that
same build further:

- ``signoff run signoff/NAME.toml --release -j 12``, one level after the
  other, each with its own output folder;
- ``make handoff`` on the same build, first at ``dce3146`` and then, after
  the fix below, at ``14a2edb`` and ``5de72b1``, whose changes since
  ``dce3146`` touch only the hand-off's scripts and their tests, a report of
  the arcs' cost, ``signoff/pending``, the tools' notes and the records;
- release 2.1's hand-off rebuilt from empty at its own commit ``0f28936`` in
  a second clone, to compare 2.1.1's views with 2.1's file by file.

Release runs
------------

::

   SIGNOFF PASS vfe_1ghz_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS vfe_1ghz_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS vfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vfe_fetch_stop: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS vfe_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults

They took 26, 24, 26, 24 and 25 minutes; the first ran beside the rebuild of
release 2.1 (below). Lines of release 2.2's run::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 387 s
   PASS  lvs          7 of 7 items passed, 640 s
   PASS  power        4 of 4 items passed, 1012 s
   PASS  routing      6 of 6 items passed, 1057 s
   PASS  drc          3 of 3 items passed, 1494 s
   PASS  goals        17 of 17 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   figures: ... setup_slack_ns=0.11045 hold_slack_ns=0.008375 ... cell_power_mw=12.451

Release 2.1.1's run gave ``lock`` 3 of 3, ``frozen`` 4 of 4, ``goals`` 17
of 17 (macro power 48.447 mW against 48.75) and ``record`` 21 of 21.

Release 2.2's run was made again at ``14a2edb``, with the tool item of
``signoff/pending`` (below) in place, to see that the sign-off takes such a
row without opening the verdict: see "Release run with the tool item".

Hand-off at ``dce3146``
-----------------------

``make handoff`` stopped on release 2.2's read-back, after the grade's and
release 2.1.1's had passed (2.1.1: worst -1.9 ps at ``axi_arlen[1]`` hold,
as in run 24)::

   FAIL  timing ss: port cpl_valid[4] setup fall: model 247.6 ps, flat 235.9 ps
         (235.9 with 0.0 of reconvergence credit), +11.7 ps, beyond 10

Every other of the 6,908 port slacks agreed within 1.7 ps; the same port's
setup for a rise read 4.2 ps better in the model. The model was optimistic.

Cause. The flat path runs ``cpl_valid[4]`` through ``_66383_``, a full adder
(FAx1), from its CI pin to its CON output and then from CON to its SN output,
on to ``u_completion_arbiter.credit[8]``. The kit's Liberty gives the adders
(FAx1 and HAxp5, every flavour) timing arcs from CON to SN, an output to an
output. With those arcs disabled in flat timing, the port's setup slack for
a fall became 247.4 ps and for a rise 215.1 ps, within 0.2 ps of the model:
the model writer leaves the output-to-output arcs out, and flat timing
follows them. In release 2.1 the same port's worst path took another
adder's input, so its model agreed.

Fix (``1e3994a``, ``300303b``). ``flow/output_arcs.tcl`` times every port
for setup and hold at a rise and a fall with the arcs and without them, once
in the model's own constraints (ideal inputs) and once with the hand-off's
input driver, and ``scripts/model_arcs.py`` moves the tables of each port
that loses slack by the larger loss: a constraint grows, a late delay grows
and an early delay shrinks. A model with no loss stays the writer's, byte for
byte. Its tests fail on a slack that rises with the arcs, on a loss at a port
timed by a path delay, on a port or arc missing from the model and on a
table that can't be read.

Hand-off at ``14a2edb``
-----------------------

``make handoff`` built every view again and all four read-back checks passed:

==================  ===================================  ===========================
views of            moved (SS, TT, FF)                   read-back at SS, worst
==================  ===================================  ===========================
release 1.1         6, 8, 8 port checks, at most 1.7 ps  -7.2 ps, ``axi_rready`` setup
release 2.0         3, 4, 5, at most 1.6 ps              +8.6 ps, ``cpl_ready[7]`` setup
release 2.1.1       6, 6, 6, at most 1.8 ps              -1.9 ps, ``axi_arlen[1]`` hold
release 2.2         9, 10, 9, at most 11.5 ps            -2.7 ps, ``cpl_valid[6]`` hold
==================  ===================================  ===========================

Every moved check is at a ``cpl_valid`` input; all but release 2.2's
``cpl_valid[4]`` setup (11.5, 8.9 and 6.3 ps at SS, TT and FF, and 4.0 ps
for a rise at SS) are hold constraints of under 3 ps. Release 2.2's worst
read-back figure is now a hold check that reads 2.7 ps pessimistic, since
its loss was measured with ideal inputs and is smaller with the hand-off's
driver. Beside the dates that the GDS writer stamps, ``make
handoff-compare`` found every view of the four hand-offs equal to those of
``dce3146`` except the three models and ``README.txt`` of each.

Release 2.2's views at ``14a2edb``: GDS ``e745a451``, LEF ``b0defdb1``
(release 2.1's and 2.0's, byte for byte), netlist ``d9291b0a``, SPEF
``20c3f80d``, Liberty ``8a4bb144`` at SS, ``1ab6e4e8`` at TT and
``3b2e56e8`` at FF.

Release 2.1.1's views against release 2.1's
-------------------------------------------

A clean clone of ``0f28936`` ran ``make lp-build lp-handoff`` at 8 layout
threads in 11.4 minutes: netlist ``cccfcf08`` and final DEF ``746b7d5b``, as
in run 24. ``make handoff-compare`` (``1143bcf``) against the views of
release 2.1.1 built at ``dce3146``::

   vfe.gds: PASS 11339585 records equal, 231 structures; 232 date records differ and were not compared
   PASS vfe.lef: equal, b0defdb1
   PASS vfe_ss.lib: equal, 803cfcac
   PASS vfe_tt.lib: equal, 9efb9258
   PASS vfe_ff.lib: equal, bfebcab9
   PASS vfe.v: equal, 475975e0
   PASS vfe.spef: equal, c1dc6734
   PASS vfe_func.sdc: equal, 9c314625
   PASS vfe_shift.sdc: equal, 213c4e8e
   PASS vfe_north_pins.csv: equal, 792deef3
   PASS vfe_north_pattern.rpt: equal, 9e0a115d
   PASS vfe_clocks.rpt: equal, 58a2a9cf
   PASS README.txt: equal, f3d04865

So release 2.1.1's views as released are release 2.1's. The GDS files differ
only in the times of writing that their writer stamps on the library and on
each structure, so GDS sums differ between any two builds; the comparison
reads every other record. Given a copy of 2.1.1's views with one Liberty
edited and one removed, the target failed (``FAIL vfe_ss.lib: differs``,
``FAIL vfe_tt.lib: missing``). The views built at ``14a2edb`` differ from
these in the three models, by the moves above.

The sign-off's timer and the output-to-output arcs
--------------------------------------------------

The sign-off's timing logs warn, for each of these Liberty groups, that a
timing group from an output port is not read: its setup and hold leave the
adders' CON-to-SN arcs out, as the model writer does. ``make
spare-output-arcs`` (``6f3a7a0``) times every end of release 2.2 in
functional mode with and without them, as the layout flow's timing does::

   corner ss, functional mode, slacks in ps
   setup: 28441 ends; 173 lose more than 0.5 ps to the arcs; most 22.1 at u_dispatch_crossbar.credit[14]$_SDFF_PP1_/D;
          least slack of those 128.1 at u_dispatch_crossbar.queue_count[1]$_SDFF_PP0_/D; least slack of every end 94.7
   hold: 28375 ends; 224 lose more than 0.5 ps to the arcs; most 10.5 at u_completion_arbiter.credit[13]$_SDFF_PP1_/D;
          least slack of those 86.2 at u_reference_scoreboard.in_cores[22]$_SDFF_PP0_/D; least slack of every end 24.9
   corner ff, functional mode, slacks in ps
   setup: 28441 ends; 140 lose more than 0.5 ps to the arcs; most 10.9 ...; least slack of those 393.6 ...; least slack of every end 310.3
   hold: 28375 ends; 103 lose more than 0.5 ps to the arcs; most 5.8 ...; least slack of those 32.7 at u_completion_arbiter.credit[9]$_SDFF_PP1_/D; least slack of every end 9.4

The arcs touch only the credit and count logic of the dispatch crossbar, the
completion arbiter and the scoreboard, none of it near the worst ends. The
sign-off's figures leave these arcs out, so the item stands in
``signoff/pending`` as a tool row, and the layout flow's own timing, which
follows them, stands in (release 2.2's final stage: +94.7 ps setup and
+8.8 ps hold over both modes and corners). Only release 2.2 was measured.

Release run with the tool item
------------------------------

At ``14a2edb``, with the tool row in ``signoff/pending`` (its key is the
project's own, so it names no check of the sign-off's), release 2.2's
release run gave, in 25 minutes::

   SIGNOFF PASS vfe_1ghz_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults

Hand-off at ``5de72b1``
-----------------------

``make handoff`` at ``5de72b1``, which adds ``make output-arcs`` and the
tools' note to ``14a2edb``, built the views again in 11 minutes; the four
read-backs passed with the figures above, and ``make handoff-compare`` found
every view of the four hand-offs equal to those of ``14a2edb`` (13 of 13
each). ``make spare-output-arcs`` there gave the report above.

Not done
--------

- The views of releases 1.1, 2.0 and 2.1.1 as released, and those of
  release 2.2 at ``dce3146``, keep the writer's models; the moved models
  come only from ``make handoff`` at ``14a2edb`` or later.
- ``make output-arcs`` was run on release 2.2 alone.
- A clean ``make signoff`` of ``5de72b1`` was not made. Its layouts and
  sign-off configurations are those of ``dce3146``, and only release 2.2's
  release run was repeated after ``dce3146``.

Erratum: the sign-off's timer and the output-to-output arcs
-----------------------------------------------------------

The section "The sign-off's timer and the output-to-output arcs" above is
wrong, and its tool row is cleared from ``signoff/pending``. openroad warns
``STA-1212`` ("timing group from output port") on each of the adders'
CON-to-SN groups as it reads the Liberty, and we took the warning for the
arcs being dropped. The reader builds the arcs all the same, and the
sign-off's setup and hold follow them. Its timing step suppresses the
warning, so its logs never showed it.

We checked this on release 2.2's own sign-off inputs at SS in functional
mode: the Liberty files, database, SPEF and constraints that the sign-off's
timing script reads, loaded in the same order in openroad 26Q2. They gave
the sign-off's worst setup and hold, +110.4 and +25.5 ps, and the setup
slack of the sign-off's table at every one of its 28,441 ends. The end that
``make spare-output-arcs`` finds most touched at SS,
``u_dispatch_crossbar.credit[14]``, runs through the full adder
``_66428_``::

   report_edges -from _66428_/CON
   CON -> SN combinational
     ^ -> v 25.96:31.14
     v -> ^ 25.20:31.99

   report_checks -path_delay max -through _66428_/CON -through _66428_/SN
      1.5   70.7  951.5 v _66428_/CON (FAx1_ASAP7_75t_R)
      0.5   33.6  985.1 ^ _66428_/SN (FAx1_ASAP7_75t_R)
      0.6   46.1 1031.1 ^ _66429_/Y (OR2x2_ASAP7_75t_R)
                 220.6   slack (MET)

The sign-off's report gives this end +220.6 ps. With ``set_disable_timing
-from CON -to SN`` on every FAx1 and HAxp5 the path runs from the adder's CI
to SN, and the slack becomes +242.0 ps. ``flow/output_arcs_ends.tcl`` on
the same inputs counts what the arcs cost in the sign-off's own timing,
beside the layout flow's figures above, which were given again by its
script at SS on the same layout:

====================================  =========================  ====================
at SS, functional mode                 layout flow's timing       sign-off's timing
====================================  =========================  ====================
setup ends losing over 0.5 ps, most   173, 22.1 ps               168, 21.8 ps
least setup slack of those             +128.1 ps                  +137.8 ps
hold ends losing over 0.5 ps, most    224, 10.5 ps               218, 10.4 ps
least hold slack of those              +86.2 ps                   +89.6 ps
least slack of every end               +94.7 ps setup, +24.9 ps   +110.4 ps setup,
                                       hold                       +25.5 ps hold
====================================  =========================  ====================

So the sign-off's figures of release 2.2 already carry the arcs' cost. The
model writer's omission and the moved models stand as measured above. Only
SS in functional mode was checked on the sign-off's inputs. FF, TT, the
shift mode and the other levels were not.

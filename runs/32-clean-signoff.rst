Run 32: clean judgement of all six levels, with release 2.2.1
===============================================================

Commit ``2ddb026`` was cloned into a folder beside the project's own and
judged from an empty build with ``make signoff SIGNOFF_THREADS=12`` (layout
at its 8 threads). It builds release 1.0, the ECO of release 1.1, the
1.0 GHz grade, its low-power revision (release 2.1.1), the level with spares
(release 2.2) and the change in metal alone (release 2.2.1), and runs on
each its whole sign-off without ``--record``, then the scan shift check, the
four-state simulation and the targets, the gate check on 2.1.1, 2.2 and
2.2.1, the spare check after every stage of 2.2 and the mask comparison of
2.2.1. ``make signoff`` took 203 minutes and all 37 steps passed.

Release 2.2.1 is commit ``0d732d9``. The commits after it up to ``2ddb026``
change records, documents, ``runs/signoff.csv`` rows of the working-flop
trial's scratch level, and one make rule: ``make wait-targets`` reads
release 2.2's floorplan (``48c4b3a``), which 2.2.1 keeps. No source, patch,
edit list, flow script, constraint or sign-off configuration changed, and
2.2.1's final DEF is the judged one.

=====================  ===============  ============  ============  =====================
level                  netlist          final DEF     same as       verdict
=====================  ===============  ============  ============  =====================
release 1.0            ``3aec0c50``     ``027c9075``  run 28        SIGNOFF PASS, 29
release 1.1 (ECO)      --               ``3a9b5b00``  run 28        SIGNOFF PASS, 30
release 2.0            ``4553bd01``     ``6f2df124``  run 28        SIGNOFF PASS, 30
release 2.1.1          ``cccfcf08``     ``746b7d5b``  run 28        SIGNOFF PASS, 30
release 2.2            ``cccfcf08``     ``3fcab8a3``  run 28        SIGNOFF PASS, 30
release 2.2.1          ``2058301a``     ``cbefabcd``  run 31        SIGNOFF PASS, 30
=====================  ===============  ============  ============  =====================

Release 2.2.1's netlist column is the changed sources' own synthesis, its
equivalence reference. Its layout is 2.2's final database changed by the
metal-only stage. Lines of its run::

   PASS  frozen       5 of 5 items passed, 463 s
   PASS  equiv        6 of 6 items passed, 718 s
   PASS  rtl          6 of 6 items passed, 890 s
   PASS  goals        22 of 22 items passed, 0 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS vfe_wait_records: 30 passed; not applicable: antenna, rebuilt, levels, faults

and of its own steps::

   PASS  clocks        core_clk insertion and skew 198.9 (214.7 late) and 35.2 ps at fast,
                       308.2 (332.6 late) and 49.8 ps at slow (at most 350 and 80),
                       mean arrival at the flops 294.3 ps at slow (285 to 315)
   PASS  scan          12 of 12 chains of 1062 to 1064 flops shifted
   layers changed: M1, M2, M3, M4, M5, M6, M7, V1, V2, V3, V4, V5, V6; cell and macro references changed: 0

Each record check compared the rows in ``runs/signoff.csv``, so every level's
figures equal those recorded:

=====================  ==========  =========  ==========  ===========  ========
level                  setup       hold       cells       macros       drop
=====================  ==========  =========  ==========  ===========  ========
release 1.0            +131.5 ps   +11.4 ps   --          41.172 mW    0.976%
release 1.1 (ECO)      +131.5 ps   +11.4 ps   --          41.172 mW    0.976%
release 2.0            +110.1 ps   +11.1 ps   --          48.442 mW    1.150%
release 2.1.1          +62.0 ps    +6.9 ps    12.555 mW   48.447 mW    1.151%
release 2.2            +110.4 ps   +8.4 ps    12.451 mW   48.449 mW    1.172%
release 2.2.1          +110.4 ps   +8.5 ps    12.453 mW   48.449 mW    1.172%
=====================  ==========  =========  ==========  ===========  ========

Cells and macros of 2.1.1 to 2.2.1 are over the revision's window; 1.0 to
2.0 have no such window, and their macro figure is over the whole run.

Release runs
------------

On the same build, ``signoff run signoff/NAME.toml --release -j 12``, one
level after the other, once the reports of ``make signoff`` had been copied
aside (a release run writes to the level's default output folder, which
``make signoff`` had used). Release 2.2.1 first::

   PASS  frozen       5 of 5 items passed, 465 s
   PASS  goals        22 of 22 items passed, 0 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS vfe_wait_records: 30 passed; not applicable: antenna, rebuilt, levels, faults

It took 29 minutes. Then releases 1.0 and 1.1::

   SIGNOFF PASS vfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vfe_fetch_stop: 30 passed; not applicable: antenna, rebuilt, levels, faults

in 28 minutes each, and release 2.0 in 22::

   SIGNOFF PASS vfe_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 2.1.1's run was first started by the same loop and stopped within
seconds of its start, when the loop was cut to fit the session's time. It
was then started again alone, at 14 threads, and took 18 minutes::

   SIGNOFF PASS vfe_1ghz_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults

Hand-off views by corner
------------------------

Each Liberty view is written in a session that loads one corner alone
(``flow/handoff.tcl``), because with several corners loaded every view gets
the slow corner's clock-to-output and hides hold at the chip. On release
2.2.1's views (``make wait-handoff``, run 31) the first values of
``work_valid[0]``'s clock-to-output table read 486.3 ps at SS, 347.9 ps at
TT and 271.1 ps at FF, so each view carries its own corner. The views are
also written without the input driving cell (``mk/handoff.mk``).

Not run
-------

- Release 2.2's release run was not made on this build. Its configuration
  is unchanged since it passed with 30 checks on the project's own build
  (run 31), with the same final DEF.
- CI was not run on the commits of this record, which change documents
  alone.



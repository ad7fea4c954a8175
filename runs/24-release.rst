Run 24: release 2.1
===================

Commit ``0f28936`` was cloned into a folder beside the project's own, so that
the lock check compares the project's copies with the locked files, and
judged from an empty build:

- ``make signoff`` at 12 sign-off threads and 8 layout threads. It builds the
  release 1.0 layout, the ECO of release 1.1, the 1.0 GHz grade and its
  low-power revision, and runs on each its whole sign-off without
  ``--record``, then the scan shift check, the four-state simulation and
  the targets, and on the revision the gate check. It took 73 minutes.
- ``signoff run ... --release`` for ``signoff/vfe_1ghz_lp.toml``,
  ``signoff/vfe_1ghz.toml``, ``signoff/vfe.toml`` and
  ``signoff/vfe_fetch_stop.toml``, one after the other at 12 threads, each
  with its own output folder, on the same build.
- ``make handoff`` on the same build.

Every build equals the earlier one (the same SHA-256 sums)::

   build/synth/vfe.v                        3aec0c50...  release 1.0, runs 14 to 21
   build/layout/vfe/final.def               027c9075...  release 1.0, runs 14 to 21
   build/eco/fetch_stop/layout/final.def    3a9b5b00...  release 1.1, runs 16 to 21
   build/vfe_1ghz/synth/vfe.v               4553bd01...  release 2.0, runs 19 to 21
   build/vfe_1ghz/layout/final.def          6f2df124...  release 2.0, runs 19 to 21
   build/vfe_1ghz_lp/synth/vfe.v            cccfcf08...  release 2.1, runs 22c and 23
   build/vfe_1ghz_lp/layout/final.def       746b7d5b...  release 2.1, runs 22c and 23

``make signoff``
----------------

::

   SIGNOFF PASS vfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vfe_fetch_stop: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS vfe_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF OPEN vfe_1ghz_lp (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, levels, faults

The three released levels passed with their rows of run 21 (record in
force). The revision's run is open on its one pending item::

   OPEN  goals        16 of 17 items passed, 0 s
           fail macro_power_mw: 48.447 (at most 48.25) [open: ...]
   PASS  record       21 of 21 items passed, 0 s

Its ``frozen`` check passed (ports, pins, pin order and outline of release
2.0), and so did every other check. ``make signoff`` counts only
``SIGNOFF PASS``, so its step ``lp-signoff-run`` failed and the whole command
exited 2. Every other step passed::

   PASS  signoff-build      PASS  eco-build          PASS  grade-build          PASS  lp-build
   PASS  signoff-run        PASS  eco-signoff-run    PASS  grade-signoff-run    PASS  lp-gates
   PASS  signoff-scan       PASS  eco-scan           PASS  grade-scan           FAIL  lp-signoff-run
   PASS  four-state         PASS  eco-four-state     PASS  grade-four-state     PASS  lp-scan
   PASS  targets            PASS  eco-targets        PASS  grade-targets        PASS  lp-four-state
                                                                                PASS  lp-targets

The revision's scan shift check read ``build/vfe_1ghz_lp/layout/final.v``
(51,983 cells, 12 chains of 1,062 to 1,063 flops, 10 flops off the chains),
and its gate check found 518 gates, every test enable on the ``scan_en``
tree.

Release runs and hand-off
-------------------------

::

   SIGNOFF FAIL vfe_1ghz_lp (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS vfe_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS vfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vfe_fetch_stop: 30 passed; not applicable: antenna, rebuilt, levels, faults

A release run takes no pending row, so the revision's fails on the same
goal. The release runs took 12, 15, 14 and 14 minutes.

``make handoff`` then built the views of release 1.1, of the grade and of the revision in 2 minutes, and all three read-back checks passed.

After the judged commit
-----------------------

CI's placement of the revision then failed its floorplan check, which wanted
the 52% starting utilization of the grade where the revision's cells give
51.0% of the kept outline. Commit ``bf8e943`` sets the revision's wanted
figure to 51%. The revision's layout built again with that setting has the
same final DEF (746b7d5b), and CI passed on a clean clone of it. The later
commits add records and documents only.

Run 20: release 2.0
===================

Commit ``374adf5`` was cloned into a folder beside the project's own, so that
the lock check compares the project's copies with the locked files, and
judged from an empty build:

- ``make signoff`` at 8 sign-off threads. It builds the release 1.0 layout,
  the ECO of release 1.1 on it and the 1.0 GHz grade, and runs on each its
  whole sign-off without ``--record``, so that the record check compares it
  with ``runs/signoff.csv``, then the scan shift check, the four-state
  simulation and ``make targets``. It took 57 minutes.
- ``signoff run signoff/vfe_1ghz.toml --release``, then the same for
  ``signoff/vfe.toml`` and ``signoff/vfe_fetch_stop.toml``, each at 8
  threads with its own output folder, on the same build.
- ``make handoff`` on the same build: the views of release 1.1 and of the
  grade, each with its read-back check.

Every build equals the earlier one (the same SHA-256 sums)::

   build/synth/vfe.v                        3aec0c50...  release 1.0, runs 14, 15 and 17
   build/layout/vfe/final.def               027c9075...  release 1.0, runs 14, 15 and 17
   build/eco/fetch_stop/layout/final.def    3a9b5b00...  release 1.1, runs 16 and 17
   build/vfe_1ghz/synth/vfe.v               4553bd01...  the grade, run 19
   build/vfe_1ghz/layout/final.def          6f2df124...  the grade, run 19

``make signoff``
----------------

::

   SIGNOFF PASS vfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vfe_fetch_stop: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS vfe_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults

In the grade's run, ``record`` passed 20 of 20 items against the rows of run
19, ``frozen`` 4 of 4 (ports, pins, pin order and outline of release 1.1)
and ``goals`` 15 of 15, the outline and the mean arrival among them. Every
step of the project's own passed, for each layout::

   PASS  signoff-build      PASS  eco-build           PASS  grade-build
   PASS  signoff-run        PASS  eco-signoff-run     PASS  grade-signoff-run
   PASS  signoff-scan       PASS  eco-scan            PASS  grade-scan
   PASS  four-state         PASS  eco-four-state      PASS  grade-four-state
   PASS  targets            PASS  eco-targets         PASS  grade-targets

The grade's scan shift check read ``build/vfe_1ghz/layout/final.v`` (59,278
cells, 12 chains of 1,062 to 1,063 flops, 10 flops off the chains), and its
targets gave the same lines as in run 19.

Release runs and hand-off
-------------------------

The three release runs, one after the other on the same build, took 53
minutes with the hand-off::

   SIGNOFF PASS vfe_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS vfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vfe_fetch_stop: 30 passed; not applicable: antenna, rebuilt, levels, faults

``make handoff`` built the views of release 1.1 in ``build/handoff/`` and
those of the grade in ``build/handoff-vfe_1ghz/``, and both read-back checks
passed. The grade's SS model agrees with flat timing within 8.6 ps at its
worst port, 1.1's within 7.2 ps as in run 17::

   PASS  timing ss: 6908 slacks at 1994 north and AXI ports agree with flat timing within 10 ps
         (worst +8.6 ps at cpl_ready[7] setup rise; reconvergence credit of up to 29.5 ps left out)
   PASS  hand-off views

Not run here: CI, which passed on a clean clone of the same commit in 15
minutes, beside the release runs, and the reset-window probe and the seed sweep of the
grade, which CI runs for seeds 2 to 11 and which ran for seeds 2 to 100 on
the same sources (``doc/verification.rst``, The 1.0 GHz grade's bench).

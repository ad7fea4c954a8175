Run 28: release 2.2, and the clean judgement of every level
=============================================================

Commit ``dce3146`` was cloned into a folder beside the project's own, so that
the lock check compares the project's copies with the locked files, and
judged from an empty build:

- ``make signoff`` at 12 sign-off threads and 8 layout threads. It builds
  release 1.0, the ECO of release 1.1, the 1.0 GHz grade, its low-power
  revision (release 2.1.1) and the level with spares (release 2.2), and
  runs on each its whole sign-off without ``--record``, then the scan shift
  check, the four-state simulation and the targets, on the revision and on
  2.2 the gate check, and on 2.2 the spare check after every stage.

``make signoff`` took 157 minutes and every step passed. The release runs
and ``make handoff`` were made on this build in run 29
(``runs/29-release-runs.rst``): every release run passed, and the hand-off
passed once the timing models were moved for the adders' output-to-output
arcs.

=====================  ===============  ============  ============  =====================
level                  netlist          final DEF     same as       verdict
=====================  ===============  ============  ============  =====================
release 1.0            ``3aec0c50``     ``027c9075``  runs 14, 24   SIGNOFF PASS, 29
release 1.1 (ECO)      --               ``3a9b5b00``  runs 16, 24   SIGNOFF PASS, 30
release 2.0            ``4553bd01``     ``6f2df124``  runs 19, 24   SIGNOFF PASS, 30
release 2.1.1          ``cccfcf08``     ``746b7d5b``  runs 23, 24   SIGNOFF PASS, 30
release 2.2            ``cccfcf08``     ``3fcab8a3``  run 26b       SIGNOFF PASS, 30
=====================  ===============  ============  ============  =====================

The scan shift check, the four-state simulation and the targets passed on
every level, the gate check on 2.1.1 and 2.2, and the spare check after
every stage of 2.2. Release 2.2's record check compared run 26's rows.

Run 25: release 2.1.1
=====================

Release 2.1 (run 24) stayed open on one pending item, its macro power:
48.447 mW over the window against the locked bound of 48.25 mW, which
counted the SRAM estimates (48.244 mW) alone while the sign-off also books
to each macro the switching of the read-data wires that it drives. The
corrected lock bounds macro power at 48.75 mW, the estimates and 0.5 mW for
those wires (Libeccio-VFE design review, row P5). Commit ``17ae592``
copies the lock in (``33596b1``) and clears the pending row, and changes
nothing of the revision's sources, settings or flow. Release 2.1.1 is that
commit.

First clean run
---------------

``make signoff`` was started on a clean clone of ``17ae592``, beside the
project's folder, at 10 sign-off and 8 layout threads. It rebuilt release
1.0 with the same netlist and final DEF (``3aec0c50``, ``027c9075``) and its
whole sign-off gave ``SIGNOFF PASS`` with 29 checks, in 42 minutes beside
the spare level's layout runs. The run was then stopped, to give the machine
to release 2.2's work, while it simulated 1.0's scan chains, so that step and
1.0's targets, which read its log, were cut off and not judged. The four
levels were judged again in the clean run of commit ``dce3146`` (run 28),
whose flow scripts changed only for the level with spares.

Judgement
---------

The clean run of run 28 built release 2.1.1 with the same sums as runs 23
and 24:

=========================  ============  ============
file                       run 24        run 28
=========================  ============  ============
synthesized netlist        ``cccfcf08``  ``cccfcf08``
final DEF                  ``746b7d5b``  ``746b7d5b``
=========================  ============  ============

The revision's whole sign-off in that run, without ``--record``, so that
the record check compared the rows of run 23, gave::

    PASS  lock         3 of 3 items passed
    PASS  frozen       4 of 4 items passed
    PASS  goals        17 of 17 items passed
    PASS  record       21 of 21 items passed
    SIGNOFF PASS vfe_1ghz_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults

==========================================  ===============  ===============
figure                                      bound            run 28
==========================================  ===============  ===============
macro power over the window                 48.75 mW         48.447 mW
standard-cell power over the window         13.0 mW          12.555 mW
power over the window                       none             61.00 mW
static IR drop over the window, worst rail  3%               1.151%
setup, every mode and corner                0 or more        +62.0 ps
hold, every mode and corner                 0 or more        +6.9 ps
mean arrival by sign-off, SS                285 to 315 ps    296.9 ps
==========================================  ===============  ===============

The figures equal run 23's, so the rows were not recorded again: no report
showed that the corrected limits changed what they hold. The gate check,
the scan shift check, the four-state simulation and the targets passed on
the same build. Releases 1.0, 1.1 and 2.0 passed in the same run with the
same sums as run 24 (run 28). The revision's layout built again in the
project's folder, after the flow's shared scripts had changed for the spare
level, also gave the final DEF ``746b7d5b``.

The hand-off views of release 2.1.1 built in the project's folder from that
layout have these sums (GDS ``c8cb0458``, LEF ``b0defdb1``, netlist
``475975e0``, SPEF ``c1dc6734``, Liberty ``803cfcac`` at SS, ``9efb9258``
at TT and ``bfebcab9`` at FF), and the read-back check passed, within
1.9 ps of flat timing at SS as in run 24. Run 24 did not keep the sums of
2.1's views, and ``make handoff`` was not run on run 28's build, so that the
views are 2.1's rests on their layout's sums alone, not on a check of the
hand-off's files.

Release runs and views (run 29)
-------------------------------

``signoff run signoff/vfe_1ghz_lp.toml --release`` on run 28's build gave
``SIGNOFF PASS`` with 30 checks, and so did the release runs of releases
1.0 (29), 1.1 (30) and 2.0 (30) on the same build. ``make handoff`` there
wrote release 2.1.1's views, and its read-back passed, within 1.9 ps of
flat timing at SS. Release 2.1's views, built again from empty at its own
commit ``0f28936``, are equal to them view by view, byte for byte, and the
GDS record by record apart from the dates that its writer stamps
(``runs/29-release-runs.rst``).

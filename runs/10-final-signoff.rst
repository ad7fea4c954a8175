Run 10: the whole sign-off on the frozen outline
================================================

A fresh clone of commit cf32b2e was built from empty with
``make views synth gds`` (about six minutes at 8 threads) and judged by
``signoff run signoff/vfe.toml --record -j 8``. The outline was frozen in the
same commit at 7,317 sites by 353 rows.

First run, cf32b2e
------------------

Run 9 had left one setup miss, the lockup latch's path into the ``reg_clk``
tail of the last chain, because the sign-off read only the functional
constraints. The functional mode now also reads ``flow/scan_func.sdc``, which
bounds that path like the other crossings. Timing then passed, and one check
failed:

::

   FAIL  crossings    7 of 8 items passed, 85 s
         fail unlisted/func: 1 crossings with no [[crossing]] entry:
         u_register_port.request_in (reg_clk) to scan_out[11] (core_clk).
   SIGNOFF FAIL vfe (not signed off): 26 passed; failed: crossings

The scan constraints give ``scan_out[11]`` a delay against ``core_clk`` so
that no end is unconstrained, while the last flop of that chain is on
``reg_clk``. With ``scan_en`` at 0 the port carries nothing, so the crossing
is listed as ``other`` with that reason (commit 0db370d). Nothing in the
layout changed.

Second run, 0db370d
-------------------

The same layout, with the configuration and bench of 0db370d:

::

   PASS  crossings    9 of 9 items passed, 73 s
   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  mutants      2 of 2 items passed, 972 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS vfe: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The clone lay outside the project's folder, so ``lock`` had nothing to
compare there; the lock check passes in the project's own folder and in CI.

=========================  ============  ============
figure                     run 9         run 10
=========================  ============  ============
worst setup, SS            -354 ps       +196 ps
worst hold, FF             +7.5 ps       +7.5 ps
clock latency (mean), SS   292 ps        292 ps
clock skew                 26.7 ps       26.7 ps
port skew                  14.0 ps       14.0 ps
IR drop                    1.33%         1.33%
power (estimate)           88.5 mW       88.5 mW
DRC, router violations     0, 0          0, 0
mutants, all and control   --            100%, 100%
coverage, lines, branches  --            99.6%, 98.7%
=========================  ============  ============

Not checked
-----------

Power and IR drop rest on the macros' stated powers, and SRAM timing on
typical-only views with an assumed internal latency: both are estimates. The
sign-off does not trace scan chains; ``make targets`` ran the scan shift
check on the same layout (12 chains of 1,062 to 1,063 flops pass).

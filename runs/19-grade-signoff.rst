Run 19: the 1.0 GHz grade's recorded sign-off
==============================================

The layout of run 18b, built by ``make grade-build`` from commit ``40e9f4e``
(the later commits up to ``af4570d`` change no input of its stages), was
judged by a whole sign-off run of ``signoff/vfe_1ghz.toml`` with ``--record``
at 8 threads, the grade's first run with that flag. It wrote the grade's rows
of ``runs/signoff.csv`` (commit ``3019027``). The configuration includes the
locked limits of the grade and the checks shared with releases 1.0 and 1.1,
with the grade's constraints in both modes and a frozen table that keeps the
ports, pins, pin order and outline of release 1.1's final DEF. The bench ran
at 0.998 ns. The run took 16 minutes::

   PASS  frozen       4 of 4 items passed, 146 s
   PASS  slack        42 of 42 items passed, 186 s
   PASS  crossings    9 of 9 items passed, 344 s
   PASS  ir           2 of 2 items passed, 704 s
   PASS  goals        15 of 15 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS vfe_1ghz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The project's own checks on the same layout (``make grade-scan``,
``make grade-four-state``, ``make grade-targets``, ``make grade-paths``,
``make grade-reset-window`` and ``make grade-handoff``) all passed::

   PASS  outline       die 399.44 x 99.63 um, core 395.118 x 95.310 um, equal to
                       build/eco/fetch_stop/layout/final.def, starting utilization 52.1% against 52.0% there
   PASS  slvt_share    4.9% SLVT (2,894 of 59,264 cells), at most 25%
   PASS  hold_buffers  4,262 hold buffers of 359.6 um2, 4.02% of 8,955.4 um2 of standard cells, under 10%
                       on SRAM inputs: 866 buffers of 71.6 um2, 0.80% of the standard cells
   PASS  latency       bench_max_unblock_latency_cycles 12 cycles, at most 15
   PASS  clocks        core_clk insertion and skew 205.3 (222.0 late) and 38.7 ps at fast, 305.8 (330.3 late)
                       and 37.5 ps at slow (at most 350 and 80), mean arrival at the flops 289.8 ps at slow (285 to 315)
   PASS  scan          12 of 12 chains of 1062 to 1063 flops shifted, build/vfe_1ghz/layout/final.v

Figures beside release 1.1
--------------------------

=============================================  ==============  ==============
figure                                         release 1.1     1.0 GHz grade
                                               (run 16)        (run 19)
=============================================  ==============  ==============
period of ``core_clk``                         1.176 ns        1.000 ns
setup, SS (sign-off)                           +131.5 ps       +110.1 ps
hold, FF (sign-off)                            +11.4 ps        +11.1 ps
mean arrival, SS (sign-off)                    299.7 ps        292.5 ps
latest capture point, SS, late with OCV        343.5 ps        330.3 ps
skew over flops and SRAM capture points, SS    58.4 ps         37.5 ps
standard-cell area                             8,777.7 um2     8,955.4 um2
cells placed (sign-off)                        56,947          59,264
hold buffers, share of cell area               2.60%           4.02%
SLVT share of cells                            4.2%            4.9%
power at the workload                          88.4 mW         103.7 mW
static IR drop, VDD and VSS                    1.32%, 1.05%    1.56%, 1.24%
=============================================  ==============  ==============

The grade's worst setup path runs from ``u_record_parser.release_session``
to the register file's ``read_pointer`` (+97.4 ps on the flow's extraction),
its worst port path from ``work_ready[0]`` to a link's skid clock gate
(+103.6 ps), and its worst hold path is a scan path at FF (+11.7 ps), by
``make grade-paths``. The hold cells grew from 2.60% to 4.02% of the cell
area, 0.80% on SRAM inputs. The SRAM powers in the IR check are those of the
grade's limits, scaled to 1.0 GHz, and all figures that involve the macros
rest on typical-only views and are estimates.

Not checked here: the grade's sign-off without ``--record``, which compares
with the rows written here, runs in the release run (run 20).

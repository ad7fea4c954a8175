Run 31: release 2.2.1, the wait_records bit in metal alone
==========================================================

Release 2.2.1 adds ``AXI_CONTROL.wait_records`` to release 2.2 (Libeccio-VFE
interface, Scheduling). The RTL change is ``eco/wait_records/rtl.patch``,
applied after the fetch-stop patches in ``build/vfe_wait_records/source``
(``make wait-source``). Its own synthesis with the revision's settings
(``make wait-synth``) is the equivalence reference and has 12,766
registers, one more than the revision's. The layout is release 2.2's final
database changed by the metal-only stage with one edit list,
``eco/wait_records/wait_records.edits`` (``make wait-layout``, 8 threads),
and is judged by ``signoff/vfe_wait_records.toml``.

Edit list
---------

The edit list was derived gate by gate on release 2.2's netlist, which is
the revision's synthesis. The nets that it reuses were found by tracing the
cones of the AXI_CONTROL bank, of acknowledge data bit 16 and of the two
candidate terms:

- ``_25140_`` is the AXI_CONTROL write (global write and offset 2),
  ``_25141_`` its complement and ``net3393`` the bank's ``~in_reset``.
  ``_01788_`` is ``~access_data[16]``.
- ``_15482_`` is a global read, ``_23829_`` offset 2 and ``net1213``
  ``access_perform``. Acknowledge data bit 16 reads 0 in 2.2, and its D
  (``_24813_``) holds its QN between accesses.
- ``records_requested[h]`` reaches the scheduler only through one pin of
  each half's candidate term, as ``~records_requested`` (``_46147_/E`` and
  ``_46071_/C``). Every other load of the two registers ends in the fetcher.
  ORing the bit into those pins masks the early term and nothing else.

The bit's flop takes D = ``~in_reset & ((write & data) | (~write & bit))``
from two NOR2 and an OA21, since the spare flop has only QN and no reset.
An INV gives the bit, an AND4 the read term and an OR2 joins it to
acknowledge data bit 16's D. Two OR2 mask the early terms. The stage put
the flop at island 23 near ``_46147_``:

======================  ===============  ==========  =============================================================
edit                    spare            distance    pins
======================  ===============  ==========  =============================================================
flop wait_records       spare_23_sdfh_2  at _46147_  clknet_leaf_119_core_clk, chain 2 after g_session[12].size[2]
wait_load (NOR2)        spare_21_nor2    10.0 um     _25141_, _01788_
wait_hold (NOR2)        spare_26_nor2    8.1 um      _25140_, QN
wait_next (OA21)        spare_23_oa21    8.0 um      both terms, net3393
wait_true (INV)         spare_23_inv_2   7.1 um      QN
wait_read (AND4)        spare_27_and4    12.9 um     net1213, _15482_, _23829_, the bit
wait_acknowledge (OR2)  spare_22_or2     10.6 um     _24813_, the read term
wait_mask_0 (OR2)       spare_23_or2     9.6 um      net1182, the bit
wait_mask_1 (OR2)       spare_18_or2     9.1 um      net3611, the bit
======================  ===============  ==========  =============================================================

Distances are from the centre of the pins each spare joins, or from the cell
named by ``near=``. The stage edited 29 nets (9 new), each with one driver
and a load, routed them again with 0 violations at the end, and changed no
cell. The spare check passed with the nine used spares listed.

Timing of the change
--------------------

The plan's risk was the scheduler's candidate term, which is on the issue
path. We read the slack of the candidate term's ends and of acknowledge
data bit 16 on 2.2 before the change and on 2.2.1 after it, by the layout
flow's timing and by the sign-off's, in ps at SS:

=====================================  ===========  ===========  ==========  ==========
end                                    flow, 2.2    flow, 2.2.1  sign-off,   sign-off,
                                                                 2.2         2.2.1
=====================================  ===========  ===========  ==========  ==========
``half_named[0]/D``                    +150.7       +150.5       +156.2      +156.2
``issue_loaded/D``                     +154.3       +154.4       +163.0      +163.0
``issue_session[0]/D``                 +156.2       +156.0       +168.1      +168.0
``issue_valid/D``                      +176.8       +176.6       +187.4      +187.4
``acknowledge_data[16]/D``             +204.6       +110.8       +219.9      +128.4
the bit's flop, D                      --           +269.8       --          +286.8
worst of all ends                      +94.7        +94.7        +110.4      +110.4
=====================================  ===========  ===========  ==========  ==========

The masked pins had slack to spare (``_46147_/E`` +365.9 ps and
``_46071_/C`` +323.5 ps on 2.2 by the sign-off's parasitics, +242.6 and
+200.4 ps after the change by the flow's), so the candidate ends moved by
0.3 ps at most. Acknowledge data bit 16 lost 91.5 ps: its new path runs from
the bit's flop at island 23 (164, 44 um) through the INV to the AND4 at
island 27 (185, 27 um), back to the OR2 at island 22 (163, 27 um) and on to
the register (146, 16 um), about 90 um of wire in all. It keeps +128.4 ps,
above the block's worst end. The bit's flop holds by +207.0 ps at
SS, since its D comes from registers. The flow's figures are 5.7 to 17.6 ps
lower than the sign-off's, for the reasons below.

Sign-off
--------

The whole sign-off of ``signoff/vfe_wait_records.toml`` was first run with
``--record`` on the layout above (commit ``5859d5f`` for the sources and
bench, ``0d732d9`` with the rows), at 12 threads, in 34 minutes::

   PASS  frozen       5 of 5 items passed, 498 s
   PASS  equiv        6 of 6 items passed, 985 s
   PASS  rtl          6 of 6 items passed, 1122 s
   PASS  gatesim      24 of 24 items passed, 1462 s
   PASS  mutants      2 of 2 items passed, 1774 s
   N/A   record       24 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS vfe_wait_records: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

=========================================  ==================  ==================
figure                                     release 2.2         release 2.2.1
=========================================  ==================  ==================
setup, worst, SS                           +110.4 ps           +110.4 ps
hold, worst (shift, FF)                    +8.4 ps             +8.5 ps
standard-cell power over the window        12.451 mW           12.453 mW
macro power over the window                48.449 mW           48.449 mW
static IR drop, VDD                        1.172%              1.172%
mean ``core_clk`` arrival by sign-off      294.2 ps            294.2 ps
cells added, removed, moved, resized       --                  0, 0, 0, 0
nets routed again (bound 58)               --                  34
coverage, lines and branches               99.6%, 98.9%        99.6%, 98.9%
mutants, all and control                   30 of 30, 20 of 20  30 of 30, 20 of 20
=========================================  ==================  ==================

Both equivalence checks proved the edit list: ``equiv`` against the
changed sources' synthesis and ``rtl`` against the changed RTL. A run of
``--only equiv,rtl,frozen,structure`` had passed the same layout before the
bench patch was final.

Own checks on the same layout: the scan shift check passed on all 12 chains
(1,062 to 1,064 flops, chain 2 at 1,064 with the bit's flop, 133 spare flops
off the chains); the clock report counts 12,683 flops at SS with the mean at
294.3 ps, the latest late arrival 332.6 ps and skew 49.8 ps (35.2 ps at FF),
all within the limits; the gate check found 518 gates with every test enable
on ``scan_en``; the four-state simulation found all 9 control outputs known
after reset; and ``make wait-masks`` found only M1 to M7 and V1 to V6
changed against 2.2's GDS (3,358 shapes and vias differ, no cell or macro
reference). ``make wait-handoff`` wrote the views, with the LEF equal to
2.2's byte for byte, and its read-back passed within 2.7 ps of flat timing.
The flow's path report (``make wait-paths``) lists the same five worst setup
and hold paths and the same worst port paths as 2.2's, within 1.1 ps.

The release run, ``signoff run signoff/vfe_wait_records.toml --release`` on
the same build at commit ``0d732d9``, passed with the recorded rows compared::

   SIGNOFF PASS vfe_wait_records: 30 passed; not applicable: antenna, rebuilt, levels, faults

``make wait-targets`` first failed on the outline, as it looked for a
floorplan in the level's own folder, which a metal-only layout does not
have. It now reads release 2.2's floorplan, which the level keeps, and
passes every target: starting utilization 51.0% as 2.2's, SLVT 6.0%, hold
cells 2.35%, latency 12 cycles, the clocks and the 12 chains.

Clean rebuild
-------------

A fresh clone of commit ``2ba3615`` beside the project's folder ran ``make
wait-signoff SIGNOFF_THREADS=8 LAYOUT_THREADS=8`` from an empty build. It
rebuilt release 2.2 with run 28's sums (netlist ``cccfcf08``, final DEF
``3fcab8a3``), the changed sources' synthesis as here (``2058301a``) and
release 2.2.1's layout with the same final DEF as the judged one
(``cbefabcd``), in 17 minutes up to its sign-off step. That step was
stopped, since the release run above was still going and only one whole
sign-off runs at a time, and was then run alone at 12 threads::

   SIGNOFF PASS vfe_wait_records: 30 passed; not applicable: antenna, rebuilt, levels, faults

The gate check, mask comparison, scan shift and four-state steps passed,
and the target step passed once the clone had the outline fix
(``440cc0d``). This is a clean build of the new level alone, not the clean
``make signoff`` of all six levels, which was not made.

Layout timing against the sign-off on release 2.2
--------------------------------------------------

On release 2.2's final layout the layout flow's own timing gives +94.7 ps
of setup at SS in functional mode, at ``u_reference_scoreboard.in_cores[64]``,
and the sign-off gives +110.4 ps, at ``u_register_file.acknowledge_data[5]``.
The metal-only stage judges its edits on the flow's timing, so we split the
15.7 ps into its causes. Both extractions were timed by both timers at SS in
functional mode:

- the layout tool's timer, loaded as the flow's final stage loads the
  layout (its database, the kit's Liberty, the flow's SRAM views, the
  functional constraints with the scan and SRAM hold margin files,
  propagated clocks). With the flow's own SPEF it gives the stage's
  +94.7 ps at the same end, with one corner loaded as with two.
- openroad 26Q2, loaded with the sign-off's Liberty, database, SPEF and
  constraints in the order of the sign-off's timing script. With the
  sign-off's SPEF it gives the sign-off's +110.4 ps of setup and +25.5 ps
  of hold, and the setup slack of the sign-off's table at every one of its
  28,441 ends.

==============================================  =======  ========================
timer and parasitics                             worst    worst end
==============================================  =======  ========================
layout tool, flow's SPEF (the flow's figures)    +94.7    ``in_cores[64]``
layout tool, joint inputs off, flow's SPEF       +99.3    ``acknowledge_data[5]``
layout tool, sign-off's SPEF                     +101.8   ``in_cores[64]``
layout tool, joint inputs off, sign-off's SPEF   +110.4   ``acknowledge_data[5]``
openroad, sign-off's inputs, flow's SPEF         +99.7    ``acknowledge_data[5]``
openroad, sign-off's inputs (the sign-off)       +110.4   ``acknowledge_data[5]``
==============================================  =======  ========================

Cause 1: joint inputs. By default the layout tool's timer times the inputs
of a gate that carry one signal as switching together, which slows the late
edge and speeds the early one. openroad's delay calculation has no such
term, so the sign-off reads the single-input tables. The flow's worst path
runs a carry chain of FAx1 cells. At ``_68054_`` the layout tool adds
8.1 ps to the arc from CI for inputs that switch together (8.5 ps with the
5% derate), and reads the four gates after it 8.5, 4.3, 2.4 and 2.0 ps
slower. The same SPEF in both timers::

   layout tool:  2.12   84.38   49.42 1020.02 ^ _68054_/CON (FAx1_ASAP7_75t_L)
                 1.94   38.49   23.86 1043.88 v _68061_/Y (AOI21x1_ASAP7_75t_SL)
   openroad:     2.12   81.84   40.88 1011.38 ^ _68054_/CON (FAx1_ASAP7_75t_L)
                 1.94   36.35   15.36 1026.74 v _68061_/Y (AOI21x1_ASAP7_75t_SL)

With joint inputs off, 577 ends gain more than 2 ps and up to 38.5 ps, 284
of them in the reference scoreboard.

Cause 2: extraction. The flow's SPEF comes from the layout tool's extractor
and the sign-off's from openroad's, both with the platform's
``rcx_patterns.rules``. On the 52,647 nets in both files, the flow's holds
7.2% more total capacitance (99.87 against 93.17 pF, with less of it as
coupling, 37.9 against 52.8 pF) and 1.6% less resistance. Timed by either
timer, the flow's SPEF reads the median end 2.9 ps worse and the 200 worst
ends 8.7 ps worse on average, at most 19.3 ps. On ``acknowledge_data[5]``
the flow's data path is 12.3 ps longer and its launch clock 1.1 ps later,
and a capture clock 1.3 ps later gives some back. Which extractor is nearer
the truth was not judged here.

=========================  ======  ============  ==========  =====  ========
end                        flow    joint inputs  extraction  rest   sign-off
=========================  ======  ============  ==========  =====  ========
``in_cores[64]``           +94.7   26.0          6.8         0.0    +127.5
``acknowledge_data[5]``    +99.0   0.3           11.0        0.1    +110.4
``acknowledge_data[6]``    +101.9  0.1           13.5        0.2    +115.7
``record_address[33]``     +105.3  0.0           6.7         -0.1   +111.9
``in_cores[168]``          +105.8  32.1          6.9         0.1    +145.0
``in_cores[167]``          +108.0  38.5          8.3         0.0    +154.8
worst of all ends          +94.7   4.6           11.0        0.1    +110.4
=========================  ======  ============  ==========  =====  ========

Setup in ps at SS: the flow's six worst ends, which hold the sign-off's
three worst, with each part taken out in the order of the columns. Taken
the other way round at the worst of all ends, extraction gives 7.1 ps and
joint inputs 8.6 ps, because the worst end moves.

The rest agrees. With the same SPEF and joint inputs off, the two timers
give ``acknowledge_data[5]``'s launch clock as 313.69 and 313.72 ps, its
capture clock as 273.63 and 273.70 ps, reconvergence pessimism as 33.97 and
33.93 ps, 35.0 ps of uncertainty in both and a setup time of 18.30 and
18.31 ps, with the constraints' 5% derates on cells and wires in both. The
sign-off reads its own copies of the kit's SEQ Liberty (the clock gates'
``when`` conditions removed) and SRAM views without internal power, and
the flow reads the kit's files and its own views. Timed by openroad with
the flow's Liberty, views and constraints, no setup end moved except by
the margin file below.

Two smaller differences reach no worst end:

- Output port budgets. ``at_mean_arrival`` takes another route in the
  layout tool, which lacks OpenSTA's inner commands, and picks another
  reference register, so the flow reads each of the 1,334 output ports 11
  to 31 ps worse than the sign-off. The least port slack is +130.5 ps in
  the flow.
- The SRAM hold margin file sets a hold uncertainty on each macro clock
  pin. In openroad a pin's uncertainty replaces its clock's for setup as
  well, so openroad with that file reads the 1,100 SRAM input ends with no
  setup uncertainty, 35.0 ps better than the sign-off. The layout tool
  keeps the clock's 35 ps at those pins and the sign-off does not read the
  file, so neither set of figures is moved. Note that the file must not be
  read in openroad for setup.

For the metal-only stage, the flow is the more pessimistic near the worst
ends. Each of the 181 ends under +192.5 ps in the sign-off reads at least
2.5 ps worse in the flow. The 957 ends that read better in the flow by more
than 0.5 ps (up to 33.7 ps, at slice buffer read-data flops) all have
+192.5 ps or more in the sign-off. No change to the flow was made: a pass
of the stage holds for the sign-off near the worst ends, and an edit that
the stage refuses for a narrow miss can still be judged by the sign-off.

Not checked: hold (at SS the flow reads +24.9 ps against the sign-off's
+25.5 ps), TT and FF, the shift mode, and whether the layout tool's
joint-input model or either extractor is the closer to silicon.

Not run
-------

- Release 2.2's release run was made again on the same build, with the
  output-arcs row gone from ``signoff/pending``, and passed with 30 checks.
  Those of releases 1.0, 1.1, 2.0 and 2.1.1 were not made again; their
  configurations did not change.
- A clean ``make signoff`` of all six levels from a fresh checkout was not
  made in this run (run 32 made it later, on ``2ddb026``). The layout of 2.2 that the change starts from is the one
  built at 8 threads on this machine, with run 28's sums (final DEF
  ``3fcab8a3``).
- The working-flop trial (run 30) passed every check of its scratch level
  but the record check, which had no rows for that level.
- Gate-level simulation covered the level's 12 bench runs in the whole
  sign-off. The bench's own notes list what it leaves out.

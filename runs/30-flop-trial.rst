Run 30: trial of a working spare flop on release 2.2
=====================================================

The next metal-only change needs a new register bit made from a spare scan
flop whose output logic reads. The trial of run 27 had put a spare flop on
the tree and a chain only, with its D on its tie, and the metal-only stage
could not yet build a flop that works. This run mends the stage and makes
one such flop on the final database of release 2.2 (run 26), with the
function unchanged. It is not a release. ``make spare-flop-trial`` makes
the edit list ``flow/vfe_1ghz_spare/flop_trial.edits`` in
``build/vfe_1ghz_spare/metal/flop_trial``, and
``signoff/vfe_1ghz_spare_flop.toml`` judges it with base layers, ports,
pins, pin order and outline frozen against 2.2's final DEF.

Faults in the stage
-------------------

Three faults stood in the way, all in the ``flop`` edit:

- An edit that named the flop's output for logic (``QN=NET``) lost it.
  The stage connected QN to the named net, then moved QN onto a chain net
  of its own, so the logic's net was left without a driver. The chain is
  now spliced from the named net: the next chain member's SI joins it, and
  its logic loads keep the flop as driver. Only a flop whose QN is not
  named gets a net ``LABEL_scan_out``.
- A flop whose D is on a new net, with no pins yet, went to the spare flop
  nearest any leaf of the strip. An edit can now place it with
  ``near=CELL`` or ``island=N`` (the island's number in the spare record),
  and the flop is the nearest free SDFH to that point.
- A net that clocked only clock gates (whose CLK pins the stage counted)
  was taken for a leaf, which would clock the flop a stage early. A leaf
  must now drive the clock pin of a flop other than a clock gate, with
  buffers alone between it and the clock port.

The edit reading is now in ``flow/metal_edits.tcl``. After the edits and
before any routing it checks every net whose pins changed, and every added
net, for exactly one driver (a cell output or an input port) and at least
one load, and stops with an error that names each net that fails. Its tests run it in the
open OpenROAD on a strip of a few ASAP7 cells with two islands, a leaf that
clocks flops and a nearer one that clocks only a clock gate, and one chain
(``tests/metal``, about 4 seconds under ``pytest``). An edit list that
takes a register's D onto an undriven net stops with::

    Error: read_edits.tcl, 6 after the edits, net n_b has no load; net cut has no driver

A second driver, an unread net and an island tie left without loads stop
it too. Each of the three faults and the check, taken out of the stage
one at a time, failed between two and four of the ten tests. Read on
release 2.2's final database, the edit list of run 27 takes the same
spares, leaf, scan enable and chain position as it did, and the chain
record and the list of used spares are the same byte for byte.

The flop
--------

The flop copies the register file's ``access_active``: its D joins that
register's D net, and a spare NAND2 and the chain read its QN. The NAND2's
output stays open, and the chain input that the flop drives is read only
in shift, so the function does not change. The edit list is::

    net flop_trial_q
    flop flop_trial core_clk D=u_register_file.access_active$_SDFF_PP0_/D QN=flop_trial_q near=u_register_file.access_active$_SDFF_PP0_
    cell flop_trial_read NAND2 A=flop_trial_q near=u_register_file.access_active$_SDFF_PP0_

===========================  ==================================================
item                         result
===========================  ==================================================
spare flop                   ``spare_16_sdfh_2`` at 145.287, 10.665 um
D                            ``_40760_``, driven by ``_69363_`` (AND2x2)
clock leaf                   ``clknet_leaf_136_core_clk``
scan enable                  ``scan_enable_1_142_output``
chain                        1, after ``u_register_file.access_data[9]``
                             and ahead of ``u_register_file.access_data[12]``,
                             1,064 flops
QN net ``flop_trial_q``      ``spare_16_nand2/A`` and ``access_data[12]/SI``
spare gate                   ``spare_16_nand2`` at 147.150, 10.665 um,
                             output open
===========================  ==================================================

The stage used 2 spares, added 1 net and routed 7 nets again (the D net,
the chain net ahead of the flop, the leaf, the scan enable net, the new
output net and island 16's two ties). The router ended with 0 violations,
no cell changed, and the spare check passed with both spares in use. The
stage took 2 minutes 53 seconds at 8 threads, the GDS included.

Results
-------

==========================================  ==============  ==============
figure                                      2.2 (run 26b)   flop trial
==========================================  ==============  ==============
setup at SS, func (flow, extracted)         +94.7 ps        +94.7 ps
hold at FF, func (flow, extracted)          +8.8 ps         +8.1 ps
hold at FF, shift (flow, extracted)         +7.6 ps         +7.6 ps
flop D, setup and hold (flow, func)         --              +538.5, +50.4 ps
``access_active`` D, setup and hold         +573.7, +49.5   +564.2, +53.6 ps
flops on core_clk (clock report)            12,682          12,683
mean arrival at the flops, SS               294.3 ps        294.3 ps
latest late arrival with OCV, SS            332.7 ps        332.7 ps
skew, SS                                    49.8 ps         49.8 ps
scan chains                                 1,062 to 1,063  1,062 to 1,064
==========================================  ==============  ==============

The worst functional hold is now the flop's own scan path, from its QN to
``access_data[12]/SI``: that register is on a gated leaf whose clock
arrives 24 ps after the spare's at FF, which leaves 8.1 ps.

The whole sign-off run of ``signoff/vfe_1ghz_spare_flop.toml`` (``make
spare-flop-trial-signoff``, ``-j 8``, without ``--record``) passed every
check but the record, which has no rows for a new scratch level::

    PASS  frozen       5 of 5 items passed
    PASS  slack        42 of 42 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for vfe_1ghz_spare_flop: run once with --record, and commit it
    SIGNOFF FAIL vfe_1ghz_spare_flop (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

So the scratch level is not signed off. Base layers were kept with 0
cells added, removed, moved or resized and 7 nets routed again. With
``scan_en`` and ``test_mode`` held at 0, the equivalence check proved
12,770 of 12,770 registers' next states equal to the synthesized netlist,
and the RTL check proved 12,770 of 12,926 and found 0 differences in 64
random runs. The sign-off's worst hold is the flop's scan path, as in the
flow::

    hold/func/FF | 0.008059 ns (at least 0), spare_16_sdfh_2/QN to u_register_file.access_data[12]$_DFF_P_/SI

=========================================  ==============  ==============  ==============
figure (sign-off)                          2.2 (run 26)    trial (run 27)  flop trial
=========================================  ==============  ==============  ==============
setup, SS                                  +110.4 ps       +110.5 ps       +110.4 ps
hold, FF                                   +8.4 ps         +8.7 ps         +8.1 ps
mean ``core_clk`` arrival, SS              294.2 ps        294.2 ps        294.2 ps
standard-cell power over the window        12.451 mW       12.453 mW       12.453 mW
macro power over the window                48.449 mW       48.449 mW       48.449 mW
static IR drop, worst rail                 1.172%          --              1.172%
=========================================  ==============  ==============  ==============

By hand, these figures lie within the record's bands (2%, and 2% of the
period for a slack) of both earlier levels' rows. The run took 47 minutes
at 8 threads beside other runs.

The level's whole sign-off was then run again with ``--record``, at 6
threads beside a CI run, on the same layout. It wrote the level's rows to
``runs/signoff.csv`` and passed::

    SIGNOFF PASS vfe_1ghz_spare_flop: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

So the working-flop trial passed the whole sign-off of its scratch level,
the scan shift check and the clock report before release 2.2.1's edit list
was judged (run 31), although the recorded pass came after that edit list
had been made.

The scan shift check (``make spare-flop-trial-scan``) passed through all
12 chains, chain 1 with 1,064 flops and the spare in it, and accepted 133
spare flops off the chains. The clock report (``make
spare-flop-trial-clock-report``) passed, with the figures in the table.

What was not checked
--------------------

- The flop was not simulated as a working register: the function checks
  see it as unread, and the scan shift check sees it shift. A capture
  through its D in a simulation of the netlist was not run.
- The edit list names its cells as the layout of run 26b names them, so a
  rebuilt layout may need it written again.
- The stage was not run on release 2.2 with an edit list that uses
  ``island=``, which only the tests cover.

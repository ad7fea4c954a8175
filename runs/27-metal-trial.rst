Run 27: trial of the metal-only stage on release 2.2
=====================================================

The trial puts spares to work on the final database of release 2.2 (run 26)
without changing the function, to show that the metal-only stage can use
every kind of spare, put a spare flop on the clock tree and a chain, and
leave a layout that passes its whole sign-off with only metal and vias
changed. It is not a release. ``make spare-trial`` chooses the edits on the
layout's timing (``flow/spare_trial.tcl``) and makes them
(``flow/metal_eco.tcl``) in ``build/vfe_1ghz_spare/metal/trial``.
``signoff/vfe_1ghz_spare_trial.toml`` judges it, with the revision's limits
and ``[frozen]`` keeping ``base_layers``, ports, pins, pin order and outline
against 2.2's final DEF.

Edits
-----

In each of the eleven units one load of a register output was given spares
in front of it, a load with at least 300 ps of setup slack at both corners
and an island within 20 um. The dispatch crossbar took a second one, so
that every kind was used:

=======================  ==================  ==================  =========  =========
unit                     spares              load                setup      setup
                                                                 before     after
=======================  ==================  ==================  =========  =========
dispatch crossbar        INVx1 and INVx2     ``_44667_/A``       615.9 ps   557.3 ps
reference scoreboard     NAND2 and NOR2      ``_60645_/A``       768.1 ps   692.7 ps
register file            XNOR2 and OAI21     ``_44659_/E``       628.7 ps   521.1 ps
ring fetcher             BUFx2               ``_45365_/A``       659.3 ps   607.4 ps
command buffer           BUFx4               ``_65653_/A``       491.6 ps   449.5 ps
record parser            AND2                ``_43878_/C``       539.1 ps   472.4 ps
completion arbiter       OR2                 ``_69337_/A``       530.9 ps   488.5 ps
session scheduler        XOR2                ``_45348_/A``       415.6 ps   369.3 ps
slice buffer             OA21                ``_57891_/C2``      688.6 ps   656.6 ps
descriptor table         OA222               ``rebuffer3811/A``  539.2 ps   476.4 ps
register port            AND4                ``_43526_/A``       4692.8 ps  4648.3 ps
dispatch crossbar        OR5                 ``_44677_/A``       623.9 ps   519.4 ps
=======================  ==================  ==================  =========  =========

NAND2, NOR2, XNOR2 and OAI21 work as inverters and the others as buffers,
with only their first input moved off its tie. Hold at the moved pins is
57.9 to 110.0 ps after the change (``reports/metal_slack.rpt``). The spare
flop ``spare_37_sdfh_2`` took its clock from ``clknet_leaf_168_core_clk``,
its scan enable from ``scan_enable_1_563_output``, and went into chain 6
after ``u_reference_scoreboard.busy[490]``, whose next flop now takes the
spare's output. Its D input stays on its tie, so its output is read by the
chain alone. The chain record was renumbered, chain 6 now has 1,064 flops.

The stage used 16 spares, added 16 nets and routed 44 nets again (the
touched signal nets, the island tie nets, the leaf and the scan enable net),
with no cell added, removed, moved or resized and no filler touched. The
router reported 0 violations.

Results
-------

==========================================  ==============  ==============
figure                                      2.2 (run 26b)   trial
==========================================  ==============  ==============
setup at SS, func (flow, extracted)         +94.7 ps        +94.2 ps
hold at FF, func (flow, extracted)          +8.8 ps         +8.8 ps
hold at FF, shift (flow, extracted)         +7.6 ps         +7.6 ps
flops on core_clk (clock report)            12,682          12,683
mean arrival at the flops, SS               294.3 ps        294.3 ps
latest late arrival with OCV, SS            332.7 ps        332.7 ps
skew, SS                                    49.8 ps         49.8 ps
scan chains                                 1,062 to 1,063  1,062 to 1,064
==========================================  ==============  ==============

The whole sign-off run of ``signoff/vfe_1ghz_spare_trial.toml``, the first
of the scratch level and so with ``--record``, gave::

    PASS  frozen       5 of 5 items passed
    PASS  equiv        6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS vfe_1ghz_spare_trial: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with ``base_layers`` kept: 0 cells added, removed, moved or resized and 44
nets routed again. By sign-off, setup went from +110.4 to +110.5 ps and hold
from +8.4 to +8.7 ps, the mean arrival stayed at 294.2 ps, standard-cell
power over the window went from 12.451 to 12.453 mW and macro power stayed
at 48.449 mW. It took 29 minutes at 12 threads, beside other runs.

The scan shift check passed through all 12 chains, chain 6 with the spare
flop in it and 133 spare flops accepted off the chains. The spare check
passed with the 16 spares listed as in use, each other spare still on its
ties.

What failed on the way
----------------------

- The first run stopped at the first spare: a don't-touch cell cannot have a
  pin taken off its net. The stage now clears the flag on a spare that it
  puts to work, and on its tie net for the moment of the move.
- The second run passed, but the spare check then failed it twice: the used
  flop's output counted as a loaded spare output, and the chain net that the
  stage had named after the spare was taken for an island tie. The stage now
  counts the flop's QN as in use and names that net after the edit's label.
- The stage's make rule first went by file dates, and an edit of its script
  during a run left the older result standing. It now goes by the sums of
  its inputs, like the layout stages.

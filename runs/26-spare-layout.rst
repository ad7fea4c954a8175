Run 26: release 2.2, the revision with spare islands
=====================================================

Release 2.2 is release 2.1 laid out again with 67 islands of spare cells
(Floorplan, clock tree and routing, Spare cells), from the revision's
synthesis copied unchanged (``cccfcf08``). It was built with ``make
spare-build`` at 8 layout threads. The stages up to placement equal the
revision's, and their DEF has the same sum (``a15ae668``). The spare stage
then put in 1,273 cells, 159.2 um2, and legalization moved the cells that
they covered by 1.2 um at the most.

Run 26a
-------

The first build stopped in the shift stage. The shift-mode hold repair put
a buffer between ``scan_in[11]`` and the port's own buffer, which the flow
keeps (don't-touch), and the padding of the scan inputs that follows took
the cell after the port for the port's buffer and tried to buffer the kept
cell's input. The padding now walks past the repair's buffers to the kept
one (``flow/shift.tcl``). A port that drives its buffer directly, as in
every earlier level, is padded as before.

Built again, the layout routed with no overflow and no DRC violation, and
the spare check passed after every stage from the insertion to the final
database. The clock report gave 285.5 ps of mean arrival at the flops at SS,
0.5 ps inside the band of 285 to 315 ps, against 295.5 ps for release 2.1.
Around the islands the tree builder had put a BUFx12f at the root, where in
2.1 it had put a BUFx8.

Run 26b
-------

The BUFx8 of release 2.1 was set at the root (``CLOCK_ROOT_CELL`` in
``flow/vfe_1ghz_spare/cts.tcl``), and the level was built again from the
floorplan:

==========================================  ============  ============  ============
figure (flow, after the ECO stage)          2.1 (22c)     26a           26b
==========================================  ============  ============  ============
setup at SS, func                           +50.7 ps      +106.0 ps     +94.7 ps
hold at FF, func                            +6.7 ps       +9.1 ps       +8.8 ps
hold cells, share of cell area              3.48%         2.70%         2.36%
utilization, routed                         56.0%         56.3%         56.2%
mean arrival at the flops, SS               295.5 ps      285.5 ps      294.3 ps
latest late arrival with OCV, SS            335.0 ps      322.7 ps      332.7 ps
skew, SS                                    52.5 ps       48.4 ps       49.8 ps
port registers about their mean, SS         14.7 ps       13.9 ps       14.6 ps
==========================================  ============  ============  ============

Placed timing at SS was +64.9 ps on the spare stage, within 5% of the
period, and global routing had no overflow, so the level was routed. The
spare check on the final layout::

    PASS  spares present: all 1273 recorded spares, each of its own cell
    PASS  spares unmoved: each fixed where it was inserted
    PASS  spares tied: every input on its island tie, every tie on its own island, no output loaded
    PASS  spare share: 159.2 um2 of 8550.6 um2 of standard cells, taps and fillers left out: 1.86%
    PASS  island reach: every one of 51100 cells within 22.8 um of an island (output5494 farthest)
    PASS  island density: 2.71 islands per 1,000 um2 over the control logic (40), 1.16 over the
          macro columns and channels (27), none in the north band
    PASS  change by kind: 41 islands reach u_ring_fetcher and u_session_scheduler (2052 cells)

The floorplan check of the spare stage's DEF accepts the 134 spare flops off
the chains, and fails them without the spare record. The equivalence check
of the spare stage's netlist against the grade's RTL, with synthesis's
hints, ended with exit 0 in 38 s, and the early sign-off check on that DEF
passed (constraints, exceptions, taps). The gate check found 518 gates with
their test enables on ``scan_en`` and 9,902 flops behind them, and the scan
shift check passed through all 12 chains with the 134 spare flops accepted.

Worst paths
-----------

``make spare-paths`` on 26b::

    WORST SETUP PATHS AT SS (slow corner, func mode)
     94.7  scoreboard  u_record_parser.first_valid -> u_reference_scoreboard.in_cores[64]/D
     99.0  other       u_register_file.session_index[0] -> u_register_file.acknowledge_data[5]/D
    WORST HOLD PATHS AT FF (fast corner, func mode)
      9.4  scan        u_dispatch_crossbar.g_queue[3].data[11] -> u_dispatch_crossbar.g_link[4].band[61]/SI
     10.6  north link  cpl_data[32] -> u_completion_arbiter.g_link[1].entry[0]/D

The worst setup path runs from the record parser's first-record flag
through the adder chain of the in-core count into the scoreboard's slot
state. In release 2.1 the worst setup end in the sign-off was an inferred
gate's enable in the record parser (run 23).

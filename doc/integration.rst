Libeccio-VFE integration notes
==============================

Libeccio-VFE is the decode command front end of one media engine, and the
accelerator holds four of them. Each is a hard block, a strip four times as
wide as it is high, between the row of eight decode cores to its north and the
memory fabric to its south. Its ports and registers are given in Libeccio-VFE
interface and its design in Libeccio-VFE specification. Each figure below
names the layout run that gave it (Layout runs), and figures that rest on the
abstract, typical-only SRAM models are estimates.

Releases and errata
-------------------

Release 1.1 is the current one, and its views replace those of release 1.0.
It differs from 1.0 by one functional ECO (run 16): 39 gates added on the
routed layout of 1.0, with no register, port, pin, clock cell or placed cell
changed. The abstract, the pin order, the supply and the clock figures below
hold for both, and the timing models and netlist must be taken again.

Release 2.0 is the 1.0 GHz grade of release 1.1, for the same slot. Release
1.1 stays the part for 850 MHz. The grade has the same function, abstract
and pins, and its own timing models, netlist, constraints, clock and supply
figures (The 1.0 GHz grade, below).

Release 2.1 is the low-power revision of the 1.0 GHz grade, a drop-in for
release 2.0 with the same function, abstract, pins and constraints, its own
netlist and timing models, and lower power (The low-power revision, below).
It was first released with its sign-off open on the bound on macro power,
which left no room for the SRAMs' read-data wires. Release 2.1.1 is the same
layout signed off under the corrected bound (run 25). Its views are those of
2.1: built at release 2.1.1's judged build and at release 2.1's own commit,
every view is equal byte for byte, and the GDS record by record apart from
the dates that its writer stamps (run 29, ``make handoff-compare``).

Release 2.2 is release 2.1 laid out again with islands of spare cells, for
later changes in metal alone (Spare cells and metal-only changes, below). It
has the same function, abstract, pins and constraints as 2.1 and its own
netlist, parasitics and timing models.

Release 2.2.1 is release 2.2 with one control bit, ``AXI_CONTROL.wait_records``,
made in metal alone on 2.2's spare cells (Release 2.2.1, below). Its base
layers, abstract, pins and constraints are 2.2's, and its netlist,
parasitics, timing models, GDS and clock report are its own.

Release 2.3 is the current part for the 1.0 GHz slot and replaces release
2.2.1. It has 2.2.1's function with the repairs of the erratum below, and
is laid out again with release 2.2's flow and spare islands (Release 2.3,
below). Its abstract, pins, pin order, supply and constraints are those of
2.2.1, and its netlist, parasitics, timing models, GDS and clock report are
its own. The 850 MHz releases 1.0 and 1.1 have no repaired part, so the
erratum stands for them.

Releases 1.0 to 2.0 have an erratum in their power and drop. Their figures
counted each SRAM twice, once by the specification's estimate and once by
the power that the SRAM views carried from the kit. The released layouts
are unchanged, and their corrected figures, from the same layouts (run 21),
are below. The chip grid has more of the 3% than the published notes gave.

Releases 1.1 to 2.1.1 have an erratum in their timing models, and so does
release 2.2 as built at ``dce3146``. The kit's full and half adders time
their sum output also from their own carry output, and the model writer
leaves those arcs out, so a port whose worst path takes one reads better in
the model than in flat timing. Views built from release 2.2's commit on move
each such port's tables by what flat timing loses to the arcs (Hand-off
views, below). The released models read better than flat timing by:

================  ==================================================================
release           optimistic in the model, at SS (run 29)
================  ==================================================================
1.1               hold at six ``cpl_valid`` inputs, up to 1.7 ps
2.0               hold at three ``cpl_valid`` inputs, up to 1.6 ps
2.1, 2.1.1        hold at six ``cpl_valid`` inputs, up to 1.8 ps
2.2 at dce3146    setup at ``cpl_valid[4]``, 11.5 ps for a fall and 4.0 for a
                  rise; hold at seven ``cpl_valid`` inputs, up to 2.8 ps
================  ==================================================================

The losses are measured with ideal inputs; with the hand-off's input driver
they are smaller. Every released figure stayed within the read-back check's
10 ps except 2.2's ``cpl_valid[4]``, which failed it.

=====================================  ===============  ===============  ===============
figure                                 release 1.0      release 1.1      release 2.0
=====================================  ===============  ===============  ===============
power at the workload, published       88.4 mW          88.4 mW          103.7 mW
power at the workload, corrected       54.5 mW          54.5 mW          64.1 mW
of it, the SRAMs                       41.2 mW          41.2 mW          48.4 mW
drop, worst rail, published            1.32%            1.32%            1.56%
drop, worst rail, corrected            0.98%, 6.8 mV    0.98%, 6.8 mV    1.15%, 8.1 mV
left to the chip grid, published       1.68%            1.68%            1.44%
left to the chip grid, corrected       2.02%, 14.2 mV   2.02%, 14.2 mV   1.85%, 12.9 mV
=====================================  ===============  ===============  ===============

Release 1.0 has one erratum. When a session is disabled, or one of its reads
gets an error response, while a record fetch of its frame is still running
and that frame has already issued, the fetch goes on and its beats are not
discarded. They land in the slice-buffer half of the next frame. That frame,
of any session, and frames after it in the same half then send the earlier
frame's slice records in their slice items, so the decode cores get wrong
slice parameters. The window is open while a frame has issued and its record
fetch still has bursts to send, which is most likely for frames of one or
two slices and while the read address path is full. No status shows it.
From its cause, a session disabled only once its ring is empty and its
frames have completed cannot meet it, but that was not tested, and work
items sent after an AXI read error may be wrong. Release 1.1 fixes it
(Libeccio-VFE design review, row E1).

Releases 1.0 to 2.2.1 have a second erratum, of five faults in the handling
of read errors, disables and the register crossing. Each is in the RTL of
every release up to 2.2.1, and release 2.3 repairs all five (run 33):

- A read error does not stop its session at once. When the failing read
  belongs to a frame that is staged, or to a command burst, while more
  frames of the session are queued, the block can stage, read and issue the
  session's next frames after the error. The frames that the error dropped
  are skipped, ``READ_POINTER`` passes them, and the host takes back their
  ring entries and records although they never issued, so the cores get the
  session's frames out of order. A frame whose issue falls in the cycle of
  the error is also split whole. ``STATUS`` shows ``error_code`` 2, but
  ``READ_POINTER`` and the frames sent after the error cannot be trusted.
- A drop can discard another frame's record reads. A frame that stays
  staged, for example blocked on a reference, while 16 or more record
  fetches of other frames start shares its fetch tag with a live fetch. When
  it is dropped, by a disable, a read error of its session or an ordinary
  give-way, the live fetch's reads are discarded too. The frame that they
  belonged to then waits for its records for ever, and no frame of any
  session issues again until a core reset, or it issues with the records of
  the frame before it in the same half. No status shows it.
- A disable performed in the cycle in which one of the session's blocked
  frames gives way leaves a stale entry at the head of its command queue.
  When the session is enabled again, that entry is taken as its first
  command: ``STATUS`` shows ``error_code`` 1 on a ring of good commands, or
  the session stages a command that its ring does not hold and reads
  records at its address.
- A register access is answered with the data of the access before it after
  a core reset alone, when the host held ``reg_req`` high past ``reg_ack``
  while the core reset came. The core side performs the held access again
  after the reset, and from then on each acknowledge answers the access
  after its own, a write included. No status shows it.
- An error response on read data that the block was discarding (the data of
  a disabled session, or of a frame that gave way) sets no ``AXI_ERROR``,
  and the enabled session of a frame that gave way goes on.

No setting of the released parts avoids them. From their causes, a part
meets none of them while no read gets an error response, no session is
disabled with frames staged, no frame stays staged blocked while other
frames stream, and the host lowers ``reg_req`` before any core reset alone.
That was not tested.

The 1.0 GHz grade
-----------------

The grade is the design of release 1.1 implemented again with ``core_clk`` at
1.000 ns (runs 18 and 19). It takes the same slot of the core row: die,
core, pins, pin order and supply pins are those of release 1.1, and its
abstract is the same file, byte for byte. The register port, the resets and
their lengths, the scan chains and the test ports are unchanged. The timing
models, the netlist, the parasitics and the functional constraints are its
own, and ``make handoff`` writes them into ``build/handoff-vfe_1ghz/``, read
back like those of 1.1. At SS the model agrees with flat timing within
8.6 ps (``cpl_ready[7]``, setup), and leaves out a reconvergence credit of up
to 29.5 ps at the outputs.

=================================  ================  ================
figure                             release 1.1       1.0 GHz grade
=================================  ================  ================
``core_clk`` period                1.176 ns          1.000 ns
north budget outside, in and out   470 ps            400 ps
AXI budget outside, in and out     530 ps            451 ps
register port, shift mode          2.5 ns, 4 ns      the same
mean arrival at the flops, SS      298.2 ps          289.8 ps
mean arrival by sign-off, SS       299.7 ps          292.5 ps
latest late arrival with 5% OCV    343.5 ps          330.3 ps
skew, SS and FF                    58.4, 28.8 ps     37.5, 38.7 ps
power at the bench's workload      54.5 mW           64.1 mW
static IR drop, VDD and VSS        0.98%, 0.86%      1.15%, 1.01%
left to the chip grid, worst rail  2.02%, 14.2 mV    1.85%, 12.9 mV
=================================  ================  ================

The north and south budgets keep the share of the period that they have at
850 MHz, since the decode cores and the memory fabric of the faster
accelerator run at 1.0 GHz too. The spine that was matched to release 1.1
still fits the grade: its mean arrival lies 7.2 ps earlier by sign-off,
within the 15 ps that the grade allows, so its north outputs launch that
much earlier and its inputs are sampled that much earlier than the cores
expect. The grade draws more power, so its drop leaves the chip grid 1.85%
of the 3% instead of 2.02% (1.44% and 1.68% before the erratum above). The SRAM powers of the IR check are scaled to
1.0 GHz (4.706 and 2.942 mW), and power and drop are estimates.

The low-power revision
----------------------

Release 2.1 is the 1.0 GHz grade implemented again with clock gates on the
register banks that load on an enable (runs 22 and 23). It drops into the
slot of release 2.0: die, core, pins, pin order, supply pins, constraints,
modes, resets, test ports and function are those of 2.0, and its abstract is
the same file, byte for byte. Its netlist, parasitics and timing models are
its own, and ``make handoff`` writes them into
``build/handoff-vfe_1ghz_lp/``, read back like those of 2.0. At SS the model
agrees with flat timing within 1.9 ps (``axi_arlen[1]``, hold), and leaves
out a reconvergence credit of up to 43.4 ps at the outputs.

The scan chains are those of 2.0 in count and length. Every clock gate, the
518 of which 459 were put in by synthesis, takes its test enable from
``scan_en``, so every bank shifts while ``scan_en`` is high.

=========================================  ===================  ===================
figure                                     release 2.0          release 2.1
=========================================  ===================  ===================
mean arrival at the flops, SS              289.8 ps             295.5 ps
mean arrival by sign-off, SS               292.5 ps             296.9 ps
latest late arrival with 5% OCV            330.3 ps             335.0 ps
skew, SS and FF                            37.5, 38.7 ps        52.5, 22.0 ps
power over the sustained window            65.9 mW              61.0 mW
of it, standard cells                      17.35 mW             12.56 mW
power over the whole workload run          64.1 mW              59.3 mW
of it, standard cells                      15.63 mW             10.91 mW
standard cells, idle block                 11.50 mW             7.18 mW
static IR drop over the window, VDD, VSS   1.15%, 1.01%         1.15%, 1.09%
left to the chip grid, worst rail          1.85%, 12.9 mV       1.85%, 12.9 mV
=========================================  ===================  ===================

The sustained window is 9,700 to 17,700 ns of the bench's workload run at
0.998 ns, in which a read beat arrives every cycle. The idle block has both
resets released and both clocks running, with no session enabled and every
port at rest, in a simulation of the routed netlist of our own
(``make lp-idle-power``, activity from the simulator's VCD, power by OpenSTA
at TT). Its SRAM power is left out, since the estimates are figures at work.
Every figure that holds the SRAMs counts each at its estimate (4.706 and
2.942 mW) plus the switching of the nets that it drives, and is an
estimate. The drop under load is that of 2.0, since it is set near the SRAMs
of the slice buffer, so the chip grid keeps the same share.

Spare cells and metal-only changes
----------------------------------

Release 2.2 comes from the same synthesis as release 2.1 and takes the same
slot: die, core, pins, pin order, supply pins, constraints, modes, resets,
test ports and function are those of 2.1, and its abstract is the same file.
Its cells are placed again around 67 islands of spare cells, and its
netlist, parasitics and timing models are its own. ``make handoff`` writes
them into ``build/handoff-vfe_1ghz_spare/``, and its read-back passed with
the models moved for the adders' arcs, within 2.7 ps of flat timing at SS
(run 29). Without the move, ``cpl_valid[4]``'s setup read 11.7 ps better in
the model than in flat timing.

=========================================  ===================  ===================
figure                                     release 2.1          release 2.2
=========================================  ===================  ===================
mean arrival at the flops, SS              295.5 ps             294.3 ps
mean arrival by sign-off, SS               296.9 ps             294.2 ps
latest late arrival with 5% OCV            335.0 ps             332.7 ps
skew, SS and FF                            52.5, 22.0 ps        49.8, 35.2 ps
power over the sustained window            61.0 mW              60.9 mW
of it, standard cells                      12.56 mW             12.45 mW
power over the whole workload run          59.3 mW              59.3 mW
IR drop over the window, worst rail        1.15%                1.17%
=========================================  ===================  ===================

Each island holds two SDFHx1 scan flops, INVx1, INVx2, BUFx2, BUFx4, NAND2,
NOR2, AND2, OR2, XOR2, XNOR2, OA21, OAI21, OA222, AND4 and OR5, with its own
TIEHI and TIELO. There are 40 islands in a grid of 8 by 5 over the control
logic between the descriptor table and the slice buffer, and three up each
SRAM channel and end strip, so every cell lies within 25 um of one. The
spares are named ``spare_N_KIND``, with N the island, and the netlist shows
them with their inputs tied and their outputs open. Their list with places
and ties is ``build/vfe_1ghz_spare/layout/spares.tsv``, and
``build/vfe_1ghz_spare/layout/spares.png`` draws them.

A change in metal alone is written as an edit list and made with ``make
spare-metal METAL_EDITS=FILE`` on the final database of 2.2. A line is one
of:

=============================================  ===========================================
line                                           effect
=============================================  ===========================================
``net NAME``                                   a new net
``cell LABEL KIND PIN=NET ... [near=CELL]``    the nearest free spare of KIND (``INV``, or
                                               one size such as ``INVx2``) to the pins it
                                               joins or to CELL, with the named pins moved
                                               from their ties onto the nets
``move CELL/PIN NET``                          a pin taken onto another net
``flop LABEL CLOCK [D=NET] [QN=NET]``          a spare flop, clocked from the nearest
``[near=CELL | island=N]``                     ungated leaf of CLOCK that clocks flops,
                                               enabled from the nearest scan enable net
                                               and spliced into the nearest chain; with
                                               QN named, the chain is spliced from that
                                               net and its loads keep the flop
=============================================  ===========================================

A net is named as itself or by a pin on it (``CELL/PIN``), and a label
stands for the spare that its line took. Pins not named stay on their
ties, which leave the first input (A, or A1) in control, so any kind can
stand in as a buffer or an inverter. The stage moves, adds or removes no
cell and no filler, routes only the touched nets again, and fails on
negative setup or hold in either mode after extraction. A miss is mended
with more spares in the edit list. The folder
``build/vfe_1ghz_spare/metal/NAME`` then holds the database, DEF, netlist,
SPEF, GDS, the updated chain record and ``reports/metal_edit.rpt``, which
lists the spare each line took, the nets routed again and the pins that
left their ties. Its sign-off keeps ``base_layers`` against 2.2's final DEF,
as ``signoff/vfe_1ghz_spare_trial.toml`` does for the trial of run 27.

Release 2.2.1
-------------

Release 2.2.1 adds bit 16 of ``AXI_CONTROL``, ``wait_records``, to release
2.2. It is 0 after a core reset, and at 0 the block behaves as 2.2. At 1 a
staged frame waits for the last beat of its slice records before it can
issue, so a frame's items leave only with all of its own records on chip
(Libeccio-VFE interface, Scheduling). A driver that must not have a read
error on a frame's records cut that frame short in the cores sets the bit.
Read errors on other reads of the session and disables still stop a frame
that is being split. With the bit at 1 the bench's sustained workload takes
1.50 cycles a work item against 1.34 at 0, and the unblock latency stays at
12 cycles with the records on chip.

The change was made in metal alone on 2.2's final database, from nine of
its spare cells, by the edit list ``eco/wait_records/wait_records.edits``:

=================  =====================  ==========================================
spare              kind                   use
=================  =====================  ==========================================
spare_23_sdfh_2    SDFHx1                 the bit, on ``clknet_leaf_119_core_clk``,
                                          after ``g_session[12].size[2]`` on chain 2
spare_21_nor2      NOR2x1                 load term of its D input
spare_26_nor2      NOR2x1                 hold term of its D input
spare_23_oa21      OA21x2                 its D input, cleared by the core reset
spare_23_inv_2     INVx2                  the bit, from the flop's QN
spare_27_and4      AND4x1                 a read of ``AXI_CONTROL`` with the bit set
spare_22_or2       OR2x2                  into acknowledge data bit 16
spare_23_or2       OR2x2                  masks half 0's early issue
spare_18_or2       OR2x2                  masks half 1's early issue
=================  =====================  ==========================================

What is the same as 2.2: every cell and filler in its place, so the base
layers are 2.2's; the abstract (``vfe.lef`` equal to 2.2's byte for byte),
the pins and pin order, the supply pins, the constraints and modes, and the
port timing within the read-back's tolerance. The chains keep their count,
with chain 2 one flop longer (1,064), so the chains run from 1,062 to 1,064
flops. The clock has one more sink, 12,683 flops in all.

The masks that change are M1 to M7 and V1 to V6, and no other layer: a
comparison of the two GDS files layer by layer (``make wait-masks``) finds
3,358 shapes and vias changed on those 13 layers and no cell or macro
reference changed. The change touched 29 nets, 9 of them new.

After the change 1,130 of the 1,139 usable spares are free: 133 SDFHx1,
67 each of INVx1, BUFx2, BUFx4, NAND2, AND2, XOR2, XNOR2, OAI21, OA222 and
OR5, 66 each of INVx2, OA21 and AND4, 65 NOR2 and 64 OR2. Islands 18, 21,
22, 23, 26 and 27, between the register file and the scheduler, each gave
one to three cells.

``make handoff`` writes 2.2.1's views into
``build/handoff-vfe_wait_records/``. Its netlist, parasitics, timing models,
GDS and clock report are its own. Its read-back passed, within 2.7 ps of
flat timing at SS (``cpl_valid[6]``, hold).

Release 2.3
-----------

Release 2.3 repairs the five faults of the second erratum above in the RTL
of release 2.2.1 (``eco/repair``) and is laid out again from that RTL with
release 2.2's flow, settings and spare islands. Its function is 2.2.1's,
``AXI_CONTROL.wait_records`` included, and what the registers and ports do
is Libeccio-VFE interface as it stands. The repaired behaviour a driver can
rely on:

- A read error stops its session at once. No frame of the session issues
  later than the cycle in which the block takes up the error beat,
  ``READ_POINTER`` stays at the frame that the error cut short or dropped,
  and the session reads nothing more, apart from up to two reads already
  decided, until it is disabled.
- An error response on data that the block discards sets ``AXI_ERROR``. It
  stops its session if the session is enabled, and sets ``AXI_ERROR`` alone
  for a draining one.
- A disable or read error discards only its own session's reads, and the
  next enable starts at ``READ_POINTER`` with an empty queue.
- One host access is one core access, however long the host holds
  ``reg_req`` and whenever a core reset alone comes (Resets, below).

What is the same as 2.2.1: the outline, pins, pin order and supply pins
(kept against 2.2's final DEF, which 2.2.1 keeps), the abstract, the
constraints and modes, the clocks and port budgets, and the 67 spare
islands with their mix. What is its own: the netlist (12,767 registers, one
more ``reg_clk`` flop in the register port), the placement and clock tree,
the parasitics, timing models, GDS and clock report. The chains run from
1,063 to 1,064 flops, the ``reg_clk`` tail on chain 11.

=========================================  ===================  ===================
figure, at SS unless stated (run 33)       release 2.2.1        release 2.3
=========================================  ===================  ===================
setup slack, both modes                    +110.4 ps            +33.1 ps
hold slack, every corner                   +8.5 ps              +8.6 ps
mean ``core_clk`` arrival at the flops     294.3 ps             298.0 ps
latest late arrival with OCV               332.6 ps             341.8 ps
skew over flops and SRAM capture points    49.8 ps              53.3 ps
standard-cell power over the window        12.453 mW            12.534 mW
macro power over the window                48.449 mW            48.481 mW
IR drop over the window, worst rail        1.17%                1.17%
=========================================  ===================  ===================

The setup slack is smaller because the new placement gave the fetcher's
burst address adder (``record_length`` to ``record_address``) a capture
clock 40 ps earlier than its launch. The repair changes no RTL on that
path. The latest late arrival leaves 8.2 ps of the 350 ps limit.

``make handoff`` writes 2.3's views into ``build/handoff-vfe_repair/``. Its
``vfe.lef``, SDC files and north pin list equal 2.2.1's byte for byte. Its
read-back passed within 8.7 ps of flat timing at SS (``cpl_ready[7]``
setup, the model reading better than flat timing).

Placement
---------

The die is 399.438 by 99.63 um and the core 395.118 by 95.31 um, 2.16 um
inside the die on every side. The block is placed as drawn (R0), with the
north edge toward the decode core row and link 0 at the west, the south edge
toward the memory fabric, and the register port, clocks and resets on the
west edge. Link k must face core k, so the block is never mirrored.

Signals inside are routed on M2 to M7, and M8 and M9 carry the supply. The
abstract (``vfe.lef``) obstructs M1 to M9 and the threshold implant layers
over the whole die, so the chip routes nothing over the block and reaches it
only at its pins.

Pins
----

Every signal pin is placed by name in a fixed order, so a new layout run
moves none. The orders are derived in Floorplan, clock tree and routing, Pins.

=====  ======================================  =====  =====  ========  =====================
edge   pins                                    count  layer  pitch um  span (um)
=====  ======================================  =====  =====  ========  =====================
north  per link ``work_*``, then ``cpl_*``     1,312  M5     0.288     link k in eighth k
south  AXI channels AR, R, AW, W, B            682    M5     0.192     x 134.364 to 265.116
west   register port, clocks, resets, test     109    M4     0.288     y 27.084 to 58.188
=====  ======================================  =====  =====  ========  =====================

The eight cores are identical, so every link has the same pattern of 164
pins. Link 0's pattern starts 1.500 um into the first eighth of the edge, and
link k is link 0 moved east by k W/8 rounded to the nearest M5 track
(0.048 um). W/8 is 49.92975 um, so a link lies at most half a track
(0.024 um) from an exact k W/8. Bit b of a signal in link k is port bit
w k + b, with w the signal's width in a link.

==================================  ====  =======================
group of link k, west to east       pins  offset in the eighth
==================================  ====  =======================
``work_valid[k]``                   1     1.500 um
``work_ready[k]``                   1     1.788 um
``work_data[128k]`` to ``+127``     128   2.076 to 38.652 um
``cpl_valid[k]``                    1     38.940 um
``cpl_ready[k]``                    1     39.228 um
``cpl_data[32k]`` to ``+31``        32    39.516 to 48.444 um
==================================  ====  =======================

The hand-off states the pattern and the shift of each link in
``vfe_north_pattern.rpt`` and lists every north pin with its link, layer and
centre in ``vfe_north_pins.csv``. ``make handoff`` stops if a link departs
from the pattern. The pins of the cores should be placed from these files.

The AXI channels stand side by side in the middle of the south edge, from the
west AR (59 pins from x 134.364 um), R (265 from 145.692 um), AW (59 from
196.572 um), W (291 from 207.900 um) and B (8 from 263.772 um). Each channel
has its valid and ready first, then its fields in the order of the port list.
On the west edge, from the south, come ``reg_req``, ``reg_write``,
``reg_addr``, ``reg_wdata``, ``reg_ack`` and ``reg_rdata``, then
``core_clk``, ``reg_clk``, ``core_rst_n``, ``reg_rst_n``, ``scan_en``,
``test_mode``, ``scan_in`` and ``scan_out``. ``core_clk`` takes the M4 track
nearest the middle of the edge (y 49.836 um), where the tree starts.

Port timing
~~~~~~~~~~~

Every north, AXI and register port is registered inside the block. Each
budget below is the time left outside the block, counted from the mean clock
arrival at the block's registers. The block assumes a minimum delay of 0
outside, so hold across the boundary must be checked at the chip with the
timing models. In shift mode every port has 4 ns of the 10 ns period outside.

===============  ========================  ========  =======  ========
interface        ports                     clock     outside  period
===============  ========================  ========  =======  ========
north links      ``work_*``, ``cpl_*``     core_clk  470 ps   1.176 ns
AXI manager      ``axi_*``                 core_clk  530 ps   1.176 ns
register port    ``reg_*``                 reg_clk   2.5 ns   5 ns
===============  ========================  ========  =======  ========

Supply
------

The block's grid ends in an M8 and M9 mesh of 1.6 um straps at a 21.6 um
pitch, M8 running east to west and M9 north to south, joined at every
crossing. The M9 straps are the supply pins of the LEF, 18 for ``VDD`` and 19
for ``VSS``. The abstract closes M9 everywhere else over the die, so the
chip grid meets the block only on these straps. It must connect to every one
of them, because the IR drop of the block was computed with all of them fed.

===============================  ==============  ==========================
figure                           value           from
===============================  ==============  ==========================
power at the bench's workload    54.5 mW         run 21 (estimate)
current on each rail             78 mA           that power at TT, 0.7 V
static IR drop, worst rail       0.98%, 6.8 mV   run 21, VDD (estimate)
limit, block and chip together   3%, 21 mV       the specification
left to the chip grid            2.02%, 14.2 mV  the limit less the block
===============================  ==============  ==========================

The drops of the two levels add, so the block takes its measured 0.98% of
the 3% and the chip grid, from the bumps to the M9 pins of the block, may
take the rest. Power and drop rest on the macros' stated powers.

Clocks
------

``core_clk`` must come from the same spine as the decode cores' clock. The
spine must match the block's insertion delay against the cores', so that the
link registers on both sides of the north edge take the same edge. The figure
to match is the mean arrival at the block's flops, from which the port
budgets count. An arrival is the rising edge midway between the early and the
late arrival, and the late arrival with 5% OCV is given as well.

=========================================  ========  ========  =====
``core_clk``, run 14                       SS        FF        limit
=========================================  ========  ========  =====
mean arrival at the flops                  298.2 ps  179.8 ps
latest flop or SRAM capture point          317.5 ps  195.9 ps  350 ps
latest late arrival with 5% OCV            343.4 ps  211.5 ps  350 ps
skew over flops and SRAM capture points    58.4 ps   28.8 ps   80 ps
port registers, farthest from their mean   19.0 ps   12.1 ps   30 ps
=========================================  ========  ========  =====

The hand-off's ``vfe_clocks.rpt`` gives, for each clock and corner, the
earliest, mean, latest and late arrival and the spread of the flops, of the
capture points of each SRAM shape, of all of these together and of the port
registers. A capture point is the macro's clock pin plus an assumed internal
latency, 70 ps for the 256x128 and 40 ps for the 256x64 (estimate).

``reg_clk`` runs at 200 MHz, asynchronous to ``core_clk``, and has a small
tree of its own at the west end. Delay buffers at its root bring its mean
arrival to within 10 ps of that of ``core_clk`` when the tree is built. On
the routed layout of run 14 the mean arrival at its flops is 270.4 ps at SS
and 164.2 ps at FF, 28 and 16 ps ahead of the ``core_clk`` flops, because
repair and routing moved the ``core_clk`` flops later. In shift mode the
tester drives both clocks at 100 MHz in phase. The paths between the two
trees then need hold cells only for that difference and their local skew
(86 cells on run 14, against 336 on run 10 before the balance).

Resets
------

``core_rst_n`` and ``reg_rst_n`` are active low, asserted asynchronously and
synchronized inside, and each may be asserted alone. ``core_rst_n`` must be
held for at least 32 ``core_clk`` cycles and ``reg_rst_n`` for at least 8
``reg_clk`` cycles (Libeccio-VFE specification, Resets). While a reset is
asserted no port of its domain takes a transfer, and the neighbours need not
drop their valid signals.

The memory fabric and the decode cores must be reset with ``core_rst_n``,
because a read response or a completion from before a core reset would reach
a block that no longer expects it. A core reset clears every session
register, so the host programs its sessions again and writes
``WRITE_POINTER`` again before it enables each session.

Register port and AXI manager
-----------------------------

The host drives the register port synchronously to ``reg_clk``, so that
every level of ``reg_req`` lasts at least one rising edge. A request made
while the core domain is in reset is held and completes after the reset, so
a host timeout must be longer than the longest core reset plus one access
(about 8 ``reg_clk`` cycles).

Every AXI read and write carries the one ID in ``AXI_CONTROL.id``, so the
fabric must return read data in request order, never interleaved. Reads are
INCR bursts of up to 16 beats, never across 4 KB, with up to 16 outstanding,
and writes are single beats, one at a time (Libeccio-VFE interface, AXI4
manager). The block has no lock, cache, protection, QoS, region or user
signals, and the chip ties them to their defaults. ``AXI_CONTROL.read_lead``
should be set to the fabric's read latency in ``core_clk`` cycles. A wrong
value costs throughput, never data.

Test
----

The block has twelve scan chains from ``scan_in[k]`` to ``scan_out[k]``.
Shift runs at 100 MHz with both clocks in phase, ``scan_en`` at 1 and
``test_mode`` at 1, which keeps the SRAM macros idle. In functional use both
must be held at 0. The chains of run 14 are:

=====  ==========  ===============================================
chain  flops       clocks, from ``scan_in``
=====  ==========  ===============================================
0      1,062       ``core_clk``
1-10   1,063 each  ``core_clk``
11     1,063       983 ``core_clk``, the lockup latch, 80 ``reg_clk``
=====  ==========  ===============================================

The 80 ``reg_clk`` flops of the register port end the last chain, behind a
lockup latch on ``core_clk`` that is open while ``core_clk`` is low.
``scan_out[11]`` is therefore driven from ``reg_clk``, and both clocks must
pulse together during shift.

Hand-off views
--------------

``make handoff`` brings the routed layout of release 1.1 up to date and
writes the views from its final database into ``build/handoff/``
(``make handoff-1.0`` writes those of release 1.0 into
``build/handoff-1.0/``):

=======================================  ===============================================
file                                     contents
=======================================  ===============================================
``vfe.gds``                              layout, SRAM macros as empty cells (the kit
                                         has no layout of them)
``vfe.lef``                              abstract, as under Placement and Supply
``vfe_ss.lib``, ``vfe_tt.lib``,          timing models, one corner each
``vfe_ff.lib``
``vfe.v``                                final netlist with scan chains and clock tree
``vfe.spef``                             parasitics (the kit has one set of RC rules)
``vfe_func.sdc``, ``vfe_shift.sdc``      constraints by mode, the functional file with
                                         the scan ports and the lockup latch
``vfe_north_pins.csv``                   every north pin, west to east
``vfe_north_pattern.rpt``                one link's pattern and each link's shift
``vfe_clocks.rpt``                       the clock report
``README.txt``                           what the views are and what they leave out
=======================================  ===============================================

It then reads the views back and fails on any difference. The size, pins,
layers and rectangles of the LEF are compared with the final DEF and its pins
with the ports of the netlist. Each model must hold every port with the arcs
of its interface. The slack of the SS model at every north and AXI port must
agree with flat timing of the routed block within 10 ps, and the north pin
list must agree with the LEF.

The models have these limits:

- The SRAM macros inside are timed with typical-only views at every corner,
  so arcs through them are estimates.
- The clock-to-output arcs carry no OCV derate, and the chip applies its own
  cell derates to them. The setup and hold checks at the inputs already hold
  the block's derates.
- The model's clock starts at its pin, so it cannot take the reconvergence
  credit of the clock path that a port path and its budget share inside the
  block. At the outputs it reads worse than flat timing by that credit, up
  to 30.4 ps on run 14 and 39.4 ps on run 16.
- At SS the model agreed with flat timing within 9.8 ps at its worst port
  (``cpl_ready[4]``, hold) on run 14, close to the read-back check's
  tolerance of 10 ps, and within 7.2 ps (``axi_rready``, setup) on run 16,
  the layout of release 1.1.
- They are written without the input driving cell, so the drivers of the
  chip are counted once.
- The model writer leaves out the kit's arcs from an adder's carry output to
  its sum output, which flat timing follows. ``flow/output_arcs.tcl`` times
  every port for setup and hold at a rise and a fall with those arcs and
  without them, once with ideal inputs and once with the input driver of
  ``vfe_func.sdc``, and ``scripts/model_arcs.py`` moves the tables of each
  port that loses slack by the larger loss: a constraint grows, a late
  delay grows, an early delay shrinks. Each table moves as a whole, so it
  is exact at the two measured points and keeps the writer's shape
  elsewhere. The library comment counts the moved tables, and
  ``work/vfe_CORNER.arcs.log`` names them. All are at ``cpl_valid``
  inputs: at SS 6 on release 1.1, 3 on 2.0, 6 on 2.1.1 and 9 on 2.2
  (run 29).
- ``make handoff-compare HANDOFF_A=DIR HANDOFF_B=DIR`` compares two
  hand-offs. The GDS carries the time of writing, so its sum changes with
  every build.

Not checked
-----------

- Timing of the chip with the block flat in it. Only the SS model is compared
  with flat timing, and only at the north and AXI ports.
- Antenna rules. ASAP7 has none, so neither the block nor the wires of the
  chip to its pins were checked for them.
- The SRAM internals. Their layout, timing and power are abstract, their
  internal clock latency is assumed, and DRC and LVS treat them as black
  boxes.
- Power and IR drop at any workload other than the bench's, dynamic IR drop
  and current density.
- Crosstalk. No signal-integrity analysis was run, inside the block or across
  its boundary.

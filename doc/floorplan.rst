Floorplan, clock tree and routing
=================================

Libeccio-VFE is laid out as one flat strip, four times as wide as it is high,
with the decode core row to the north and the memory fabric to the south. The
14 SRAM macros stand in nine columns on the south edge, the link registers run
along the north edge, and the logic fills the centre and the channels between
the columns. This page derives the outline, the columns, the pins, the power
grid, the scan chains and the clock tree as the layout scripts in ``flow/``
build them, with the figures of the latest synthesis of the RTL. The targets
themselves are those of the specification (Floorplan, Clocks, Power and
Test).

.. figure:: floorplan.png

   Placed cells (blue), macros (grey) with their pin edges (orange) and the
   ports (red), from a synthesis of the current RTL at 16 sessions.

Outline
-------

The outline follows from the synthesized netlist: its cells and macros at 52%
utilization give the core area, and the die, which is the core with a margin
of 2.16 um (8 rows) on every side, is 4:1. The margin is a multiple of both
the row height (0.27 um) and the M4 track pitch (0.048 um), so that the rows
line up with the M2 tracks and the macro pins on M4 lie on track.

==================================  ==================  ======================
item                                value               from
==================================  ==================  ======================
synthesized cells                   6,709 um2           16 sessions (estimate)
macros                              12,640 um2          4 x 1,404 + 10 x 702
core area                           37,210 um2          (6,709 + 12,640) / 0.52
die                                 396.95 x 99.09 um   4:1 with the margin
core                                392.63 x 94.77 um   351 rows, 7,271 sites
==================================  ==================  ======================

The synthesis at the chosen ``SESSIONS`` fixes the outline until RTL freeze,
so every figure below moves with the netlist. The floorplan script computes
them anew on each run.

The 1.0 GHz grade keeps the frozen outline of release 1.1 (``FROZEN_CORE``),
so its utilization is what its netlist gives there: 52.1% at the floorplan
against 52.0% for release 1.1, 56.0% placed, under the floorplan check's
bound of 62%, and 57.9% routed, by sign-off (runs 18 and 19).

Height and the north band
-------------------------

===========================  =====  =======
item                         rows   um
===========================  =====  =======
macro column (84.0 um)       312    84.24
halo above the column        4      1.08
north band                   35     9.45
core height                  351    94.77
===========================  =====  =======

The specification asks for a north band of at least 12 um above the columns. With
6,709 um2 of cells the 52% outline is 2.6 um too short for that, and macros
are never turned, so the columns cannot be laid down instead. We keep the
outline and narrow the band above the columns to what it leaves (35 rows,
9.45 um). The band is full height wherever there is no column, in the
channels and in the logic zones, and the link registers that do not fit
above the columns are placed in the channels and the centre.

The link registers need about 2,600 scan flops (two stages of 8 x 164 bits),
950 um2, against about 3,700 um2 of band along the strip. The floorplan check
holds the band to at least 9.18 um (34 rows), one row under what the outline
gives now. Should the cells shrink further, the run stops and the band has to
be settled again.

Macro columns and channels
--------------------------

The macros are found by instance name and master, and sorted by their index:

==============================  ========================  ======  ==============
column                          macros                    side    orientation
==============================  ========================  ======  ==============
command buffer, 4 columns       ``u_command_buffer``      west    MY
descriptor table, 1 column      ``u_descriptor_table``    west    MY, R180 above
slice buffer lane j, 4 columns  ``u_slice_buffer``        east    R0, MX above
==============================  ========================  ======  ==============

Every macro pin lies on the left edge in R0. West of the centre the columns
are mirrored so that their pins face east, toward the central logic, and east
of it they stay in R0 so that their pins face west. A slice-buffer column holds
macro j of half 0 below and macro j of half 1 above, so each column is one
64-bit lane of both halves. The upper macro of a pair is mirrored, which puts
both clock pins at the middle of the column. The upper macro starts 156 rows
(42.12 um) above the lower one.

Each pin side carries up to 266 signals (for a 256x128, 138 inputs and 128
outputs). Its channel holds the input and read-data registers and the hold
buffers of the SRAM inputs:

- 266 scan flops of 0.36 um2, 97 um2,
- five BUFx2 an input (estimate), 138 x 5 x 0.073 um2, 50 um2.

At half density that is 3.5 um over the 84 um of the column. We take a 6.48 um
channel (120 sites), which also leaves room for the wires that fan out of the
pins, and a 1.08 um halo around each macro, in which no rows are made. A
column with its channel is 25.36 um wide, and nine of them take 228.24 um.

The 164.39 um left of the core width is shared out as 8% at the west end,
84% in the centre and 8% at the east end (13.15, 138.09 and 13.15 um). The
specification's first floorplan gave 28% to the west end for the register
port and register file. On the synthesized RTL that zone stayed empty,
because the register file talks mostly to the central units and the placer
drew it to the centre. Giving the width to the centre raised the worst setup
slack after placement from +51.5 to +63.0 ps (Layout runs, run 3).

Pins
----

Every signal pin is placed by name at a position that follows from a fixed
order, so that a new run never moves one. The pins stand on the tracks of
their layer (0.048 um on M4 and M5), every pitch is a whole number of tracks,
and each pin has the least size that its layer allows, 0.024 um wide and
0.084 um deep. Each list of signals in the settings gives the order along
its edge, and every bus runs from bit 0 up. A signal that matches no port,
or a port that no list names, stops the run.

==========  ==========================================  =====  =====  ========  ======  ==================
edge        order                                       count  layer  pitch um  tracks  place (um)
==========  ==========================================  =====  =====  ========  ======  ==================
north       per link: ``work_*``, then ``cpl_*``        1,312  M5     0.288     6       link k in eighth k
south       channels AR, R, AW, W, B, from the west     682    M5     0.192     4       134.364 to 265.116
west        register port, clocks, resets and test,     109    M4     0.288     6       27.084 to 58.188
            from the south
==========  ==========================================  =====  =====  ========  ======  ==================

The eight decode cores above the block are identical, so every link has the
same pattern of 164 pins, west to east:

==================================  ====  =================
group of link k                     pins  offset in eighth
==================================  ====  =================
``work_valid[k]``                   1     1.500 um
``work_ready[k]``                   1     1.788 um
``work_data[128k]`` to ``+127``     128   2.076 to 38.652 um
``cpl_valid[k]``                    1     38.940 um
``cpl_ready[k]``                    1     39.228 um
``cpl_data[32k]`` to ``+31``        32    39.516 to 48.444 um
==================================  ====  =================

The pattern spans 46.944 um and is centred in the 49.930 um eighth (W/8 of
the 399.438 um die). Link k is link 0 shifted by the whole number of M5
tracks nearest k W/8, because W/8 is neither a whole number of tracks nor of
database units. The shift therefore differs from k W/8 by at most half a
track (0.024 um), and by 0.020 um at most on the current die. Neighbouring
links stand about 3 um apart.

Each AXI channel starts with its valid and ready, followed by its fields in
the order of the port list (for AR: ``axi_arid``, ``axi_araddr``,
``axi_arlen``, ``axi_arsize``, ``axi_arburst``). The row is centred on the
middle of the south edge, in front of the fetcher and parser, and fits the
middle third. Its westmost eight pins lie below the descriptor column and
its halo, and their wires leave on M5, which the macros leave free.

On the west edge the register port comes first from the south (``reg_req``,
``reg_write``, ``reg_addr``, ``reg_wdata``, ``reg_ack``, ``reg_rdata``), then
``core_clk``, ``reg_clk``, ``core_rst_n``, ``reg_rst_n``, ``scan_en``,
``test_mode``, ``scan_in`` and ``scan_out``. ``core_clk`` takes the M4 track
nearest the middle of the edge (49.836 um), where the clock tree starts, and
the other pins are counted out from it.

The M5 straps of the power grid end at the core boundary, about 2 um inside
the die edge, so the pins need no gaps for them. The floorplan check holds
the placed pins to these rules: the order, layer and width of every link
against link 0, with each pin's offset from k W/8 within half a track of
link 0's, the order of the AXI channels and of the west edge, and
``core_clk`` within half a track of the middle. The hand-off lists every
north pin and states the pattern with the shift of each link.

Power grid
----------

=========  ====================  ========  =========  ==================================
layer      use                   width um  pitch um   vias
=========  ====================  ========  =========  ==================================
M1, M2     rails along the rows  0.018     0.54       M1 to M2, M2 to M5
M5         straps                0.12      5.4        M5 to M6; M4 to M5 over the macros
M6         straps                0.288     5.4        M6 to M7, cut pitch 0.078
M7         straps                0.544     21.6       M7 to M8
M8         mesh                  1.6       21.6       M8 to M9, cut pitch 0.114
M9         mesh and block pins   1.6       21.6
=========  ====================  ========  =========  ==================================

M8 and M9 carry power only. The macros' supply bars lie on M4, and the core's
M5 straps run on over them, so the macro grid only adds the vias from M4 to M5
within each macro and its halo. The vias between M6 and M7 keep a cut pitch of
0.078 um and those between M8 and M9 0.114 um: the default arrays break the
kit's via spacing there. The platform gives M8 and M9 no resistance, so the
flow sets them to the extraction rules' 8.4e-3 and 8.9e-3. The block is fed at
its M9 straps, which are its supply pins.

Rows, taps and routing layers
-----------------------------

Taps stand every 25 um along each row, and a tap cell also ends each row, so
the short rows in the channels have taps at both ends. Signals route on M2 to
M7 (M1 holds the cell pins only) and clocks on M4 to M7. The floorplan check
holds both ranges within M1 to M7.

Scan
----

After the floorplan every flop with a scan twin is replaced by it:
``DFFHQNx1`` to ``x3`` by ``SDFHx1`` to ``x3``, which keep the inverted
output. A flop with a true output (``DFFHQx4``) would get an inverter behind
the twin's QN, so that no net changes polarity. The reset synchronizers' flops
have an asynchronous reset and no twin, and the first stages of the crossing
synchronizers are kept out by name (``*_sync.first_stage*``), so no chain can
end on one. Until the chains are stitched each flop shifts from its own
output.

The 12 chains are stitched right after the first global placement:

- The ``core_clk`` scan flops are sorted along the strip and cut into twelve
  slices, west to east. Each slice is walked in bands about 1.5 flop pitches
  high, east and west in turn.
- The 80 ``reg_clk`` flops of the register port end the westmost chain,
  behind a ``DLLx1_ASAP7_75t_R`` lockup latch on ``core_clk``. The latch is
  open while ``core_clk`` is low, so the two trees may differ by up to half a
  shift period. That chain takes 80 fewer ``core_clk`` flops, and every
  chain is within one flop of the others.
- ``scan_in[k]`` drives the first flop of chain k, and the last flop drives
  ``scan_out[k]`` through a ``BUFx2``. The tie cells that held the scan
  outputs low are removed.
- Every scan enable pin of a flop or clock gate leaves the buffers that
  placement had put on ``scan_en`` and hangs on a tree of its own: groups of
  at most 24 nearby pins under a ``BUFx4``, 12 of those under a ``BUFx8``,
  and 8 of those under a ``BUFx12f`` on the port.

Once the clock tree stands, each chain is stitched again within its runs on
one clock. Its flops are taken leaf by leaf, leaves in the order in which the
chain first reached them and each leaf's flops in their old order, so that a
chain leaves each leaf of the tree about once. A hop between two leaves sees
their skew in its hold check, and on the first stitching nearly half of the
hops crossed leaves. The chains keep their members, heads and tails.

The placement writes its record of the chains, ``scan_chains.place.tsv``, and
the clock tree stage the final one, ``scan_chains.tsv``, beside the layout. ``make scan-check`` follows every chain through the netlist from
``scan_in`` to ``scan_out`` and shifts a random pattern through all twelve at
once in the simulator, with the kit's cell models, both clocks in phase,
``scan_en`` and ``test_mode`` high. Each bit must come out after exactly the
chain's length in flops, inverted once for every scan flop and inverter on
the way, because the scan flop has only QN.

Until the functional constraints name them, the layout reads
``flow/scan_func.sdc`` once the latch exists. It gives the scan ports the
core clock's budget at 0 ps, keeps the scan outputs a false path, and bounds
the latch's path into ``reg_clk`` to one ``reg_clk`` period. Sign-off reads
only the functional constraints, so they need the same lines.

Placement
---------

Global placement is timing-driven at a target density of 0.62, followed by
``repair_design``, detailed placement and a pass that mirrors cells for
shorter wires. A global route of the placed cells gives the overflow. Setup
is reported at the slow corner (SS, 0.63 V, 100 C) with the functional
constraints' 5% OCV, the doubled derate on the typical-only SRAM views and
35 ps of uncertainty, and hold with 8 ps. The 2,000 latest ends are also
counted by the units where their paths start and end, so that long paths can
be taken back to the RTL.

The placement stops, and CI with it, on:

- a timing end or register that no constraint reaches,
- a pattern in the constraints that matches no object,
- a macro that is turned, loose, off the site grid, outside the core or on
  another macro,
- a supply pin without a net, or a supply net that the grid does not join.

The floorplan check then holds the placed DEF to the outline (4:1, 52% at the
floorplan, at most 62% after placement, which leaves about 2,500 um2 for the
clock tree and the hold buffers), the macro groups, orientations, columns and
halos, the north band, the pin edges and orders, the routing layers and
the scan swap.

Spare cells
-----------

Release 2.2 is release 2.1 laid out again with islands of spare cells, so
that a later change can be made in metal alone. The spares are put in by
``flow/spares.tcl`` after the scan stitch and global placement, before the
clock tree, and the settings are in ``flow/vfe_1ghz_spare/spares.tcl``.

Each island holds the same 19 cells, RVT at the drives that the revision's
netlist uses most:

=====================================  =====  ==========================
cells                                  count  inputs tied to
=====================================  =====  ==========================
SDFHx1, the scan step's flop           2      TIELO (CLK, D, SE, SI)
INVx1 and INVx2, BUFx2 and BUFx4       4      TIELO
NAND2x1, AND2x2                        2      TIEHI
NOR2x1, OR2x2, XOR2x2, XNOR2x2         4      TIELO
OA21x2, OAI21x1                        2      B to TIEHI, A1 and A2 to TIELO
OA222x2                                1      B1 and C1 to TIEHI, the rest to TIELO
AND4x1                                 1      TIEHI
OR5x1                                  1      TIELO
TIEHIx1, TIELOx1                       2      the island's own ties
=====================================  =====  ==========================

The tie values leave the first input (A, or A1) in control, so every kind
can stand in as a buffer or an inverter with one pin moved. Outputs drive
nothing. An island is 2.377 um2, packed west to east in rows of 4.32 um
about its centre. The spare gates and ties, and the tie nets, are
don't-touch. The flops are not, since the tree builder stops at a
don't-touch flop, and their fixed places hold them.

The count and the places come from release 2.1's final layout, by region:

==================================  ========  ==========  ===========  ======
region                              cells     cell area   row area     used
==================================  ========  ==========  ===========  ======
control region, 135.8 to 289.0      38,831    6,276 um2   13,045 um2   48.1%
nine SRAM channels and end strips   2,203     330 um2     6,142 um2    5.4%
north band, above 87.4 um           10,935    1,839 um2   3,995 um2    46.0%
==================================  ========  ==========  ===========  ======

By unit the named registers hold 1,340 um2 in the dispatch crossbar, 983 in
the reference scoreboard, 753 in the register file, 598 in the ring fetcher,
322 in the command buffer, 237 in the record parser, 147 in the completion
arbiter, 145 in the session scheduler and under 80 in each of the rest, and
3,763 um2 of logic carries no unit's name. The fetcher and the scheduler sit
in the control region.

- Share. 2% of 2.1's 8,444 um2 of standard cells is 169 um2, or 71 islands.
- Reach. Every cell must lie within 25 um of an island. A grid of 35 um
  pitch would do that in the control region, but the share and the control
  logic's need for spares call for a finer one: 8 islands across its
  153.1 um and 5 up its 84.1 um, a pitch of 19.1 by 16.8 um. A cell there is
  at most 12.7 um from an island centre, and the band above it at most
  21.6 um from the top row at 77.9 um.
- Channels. The channels hold little logic (5.4% of their rows), so an
  island costs the SRAM channel registers no room there. Each channel and
  end strip takes three islands, at 0.1, 0.5 and 0.92 of the column height
  (10.6, 44.2 and 79.6 um). The top one reaches the link registers over the
  columns on either side, at most 21.7 um away across half the column pitch
  of 25.4 um.
- North band. Its rows carry the link registers, up to full rows over the
  link groups, so it takes no island.

That gives 40 islands over the control logic and 27 over the macro columns,
67 in all, 159.2 um2 of spares (1.86% of release 2.2's standard-cell area),
and 2.71 islands per 1,000 um2 of floor over the control logic against 1.16
over the columns and their channels. The 41 islands within reach of the ring
fetcher and the session scheduler hold 41 of each gate kind and 82
inverters, against the 39 cells of the 1.1 change.

Legalization then moves the cells that the islands cover, by 1.2 um at the
most. The placement's constraint check, the floorplan check and the scan
shift check accept exactly the spare flops whose clock is on their island's
TIELO. ``scripts/check_spares.py`` compares the DEF of every later stage
with the record that the insertion wrote (``spares.tsv``): every spare
present, fixed where it was put, every input on its tie, every tie on its
own island and no output loaded, with the share, mix, reach, density and
the 1.1 kinds.

Clock tree
----------

The tree builder builds both clock trees from their ports, with LVT
buffers (``BUFx8`` to ``BUFx24``) and a skew bound of 30 ps. Leaving out
``BUFx4`` and adding ``BUFx24`` took about 28 ps off the mean arrival. Clock wires
are estimated as M5, which they mostly take, rather than as the platform's
blend, which is about three times as resistive. The hand-built trunk of the
plan reached its taps at 278 ps at SS, so it was dropped (Layout runs, run
6).

The 14 SRAM clock pins come off the clock before the tree is built, so that
the tree builder does not balance them with the flops. Afterwards each
column gets one ``BUFx12f`` by its clock pins, which the two macros of a
stacked column share. The pin must lead the mean flop arrival at SS by the
column's lead, so that its capture point lies about as early at SS as it lies
late at FF:

===============  ==================  ==========  ===========================
macro            capture after pin   lead        capture against the flops
===============  ==================  ==========  ===========================
fakeram_256x128  70 ps               90 ps       20 ps early at SS
fakeram_256x64   40 ps               50 ps       10 ps early at SS
===============  ==================  ==========  ===========================

The buffer is joined to the tree buffer whose arrival promises the lead,
through ``BUFx16f`` repeaters at most 80 um apart, and ``BUFx12f`` delay
cells go in front of the pins while they are still early
(``insert_buffer -load_pins``). Clock wire on this kit costs more than a
buffer over 80 um, so long unbuffered joins slowed the whole tree (Layout
runs, run 7).

``make clock-report`` reads the arrivals that each stage from the tree on
writes, at SS and FF, and holds them to the specification's limits:

- insertion delay to the latest capture point at most 350 ps,
- skew across the flops and the SRAM capture points at most 80 ps,
- registers on port paths within 30 ps of their mean arrival.

An arrival is the rising edge midway between its early and late arrival with
the derates, and an SRAM's capture point lies its internal latency after its
pin. The report also gives each group's latest late arrival, with the
constraints' 5% OCV and the SRAM latency derated by 10% like the macros'
typical-only views, and holds it to 350 ps too, since the limit reads to
every flop and every capture point. A corner, clock or SRAM shape that the
table lacks fails the report.

``reg_clk`` reaches its 84 registers through a short tree at the west end,
about 140 ps before ``core_clk`` reaches its flops. In shift mode the tester
drives both clocks from one edge, so that difference would need hold cells
on the register port's crossings and the lockup path. Delay buffers
(``BUFx4`` LVT) therefore go in at the root of ``reg_clk`` until its mean
flop arrival lies within 10 ps of ``core_clk``'s at SS. At 5 ns in
functional mode the added latency costs the register port nothing. Run 14
took four buffers. Repair and routing then move ``core_clk``'s flops later,
so on the routed layout ``reg_clk`` arrives 28 ps early at SS.

Timing repair and routing
-------------------------

After the tree the functional constraints are read again with the tree
built, so that the port budgets count from the mean arrival at the
registers. Setup and hold are repaired at SS and FF at once, with 5 ps of
margin each, and hold cells may take at most 10% of the cell area. The
design rules are repaired with 10% of the slew and load limits in hand, and
with ``scan_en`` and ``test_mode`` freed from case analysis for that step
alone. Case analysis leaves the nets that it holds constant without wires,
so the SRAM wrappers' shared test gate once kept a 200 um net with 370 ps of
slew, which sign-off judges.

The stages after the tree are:

- ``timing``: repair on estimated wires,
- ``groute``: global routing, and repair again on the global routes,
- ``shift``: hold repair with the shift-mode constraints and the functional
  margin of 5 ps. Its cells are listed in ``reports/shift.hold_cells.txt``.
  Sign-off times the scan inputs in this mode alone, and the estimate
  overrates the wire from each scan input's port buffer to its chain, so each
  of those paths is padded with ``BUFx2`` cells to 45 ps,
- ``route``: global and detailed routing without further repair, so that no
  setup repair can undo the shift-mode hold cells,
- ``eco_func`` and ``eco_shift``: the ECO on the routed database, one pass a
  mode. Each pass extracts the routes, reads the mode's constraints again on
  the extracted clock arrivals, and counts the ends that miss setup at SS or
  hold at FF (a setup margin of 0 and a hold margin of 2 ps, for the gap
  between this extraction and sign-off's) and the slew, load and fanout
  violations. Only what misses is repaired. Routed cells that stay are locked
  while the new ones are legalized, the wires of every net whose pins or
  cells changed are taken off, and the router lays them again incrementally.
  The pass extracts again and writes ``reports/eco_MODE.rpt`` with the counts
  before and after and every cell it added or changed. With nothing to
  repair it says so and writes the database unchanged,
- ``final``: fill, the database and DEF, the netlist and extraction.

The layout also keeps 12 ps of hold slack at every SRAM input beyond the
constraints, a tenth of the typical-only views' 120 ps hold time, through
``flow/sram_hold.sdc``, which sets a 20 ps hold uncertainty at the macros'
clock pins. Sign-off reads the constraints without it.

Global routing keeps signals on M2 to M7 and clocks on M4 to M7, and stops on
any overflow. Filler cells of each threshold flavour fill every row after
routing, and the taps stay. The database and the DEF are written before
extraction. The GDS is streamed from the DEF with KLayout, the platform's
layer map and the cells' own layout as instances. The SRAM macros have no
layout in the kit, so their cells in the GDS are empty. ``make gds`` runs every stage
to the GDS and the picture below, and ``make layout-picture`` copies the
picture here.

.. figure:: layout.png

   The routed block without the M8 and M9 mesh and the M1 and M2 rails.

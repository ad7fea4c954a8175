Libeccio-VFE integration notes
==============================

Libeccio-VFE is the decode command front end of one media engine, and the
accelerator holds four of them. Each is a hard block in the shape of a 4:1
strip, placed between the row of eight decode cores to its north and the
memory fabric to its south. Its outline, grid and clock tree are derived in
Libeccio-VFE specification, and its ports, registers and behaviour are given
in Libeccio-VFE interface. These notes cover what the chip needs from it and
gives to it.

North edge
----------

Link k, which serves decode core k, has all its pins within the k-th eighth
of the north edge, counted from the west. Eighth k runs from k W/8 to
(k+1) W/8, with W the die width and x measured from the west die edge. A
link has 164 pins on M5:

- ``work_valid[k]`` and ``work_ready[k]``,
- ``work_data[128k+127]`` down to ``work_data[128k]``,
- ``cpl_valid[k]`` and ``cpl_ready[k]``,
- ``cpl_data[32k+31]`` down to ``cpl_data[32k]``.

The pin placer sets their order within the eighth to shorten the wires to the
link registers. The order and the exact position of every pin are in the pin
list written with the other views (below), one line a pin with its link, its
layer and its centre, sorted from west to east. The core row's owner should
take the order from that list and from the block's LEF, which agree.

Every north pin is registered inside the block. Of each 1.176 ns cycle the
core row and the wires to it get 470 ps, in both directions. The budgets
count from the mean clock arrival at the block's registers, and the block
assumes no minimum delay outside, so hold across the boundary must be checked
at the chip with the block's timing views.

Clocks
------

``core_clk`` must come from the same spine as the decode cores' clock. The
block's insertion delay from its clock pin to its flops and SRAM capture
points is held to the cores' limit (Libeccio-VFE specification, Budgets), so
a spine that arrives at the block's pin and at the cores' pins together keeps
the links' registers aligned. The clock report (below) gives the figures
measured on the routed block.

``reg_clk`` runs at 200 MHz from the host side and is asynchronous to
``core_clk``. In scan shift the tester drives both clocks at 100 MHz, in
phase.

Resets
------

``core_rst_n`` and ``reg_rst_n`` are active low, asserted asynchronously and
synchronized inside. Each may be asserted alone. Their minimum lengths are in
Libeccio-VFE interface, Resets.

The memory fabric and the decode cores must be reset with ``core_rst_n``. A
read response or a completion that belongs to a transfer from before a core
reset would otherwise arrive at a block that no longer expects it. Note that a
core reset alone also clears every session register, since they live in the
core domain, so the host must program its sessions again afterwards. A
doorbell write that reached the core side just before the reset can still
land after it, so the driver writes ``WRITE_POINTER`` again before it enables
each session.

While a reset is asserted, no port of its domain takes a transfer. The
neighbours need not drop their valid signals.

Register port
-------------

The register port is a four-phase handshake on ``reg_clk`` with 2.5 ns of
each 5 ns cycle outside the block. The host raises ``reg_req`` with the
address, write flag and data, holds them until ``reg_ack`` rises, then lowers
``reg_req`` and waits for ``reg_ack`` to fall. An access takes about 8
``reg_clk`` cycles. The host must drive the port synchronously to
``reg_clk``, so that every level of ``reg_req`` lasts at least one rising
edge. A request lowered and raised again between two edges would be taken for
the old one.

Across resets the host must allow for two cases:

- A request made while the core domain is in reset is held, and completes
  after the reset ends. A host timeout on the register port must therefore be
  longer than the longest core reset that the chip applies, plus one access.
- After ``reg_rst_n`` the first request is taken once the core side's
  acknowledge of an earlier access has fallen, a few ``reg_clk`` cycles.

AXI manager
-----------

The south edge is an AXI4 manager on ``core_clk`` with 530 ps of each cycle
outside the block. Its signals are listed in Libeccio-VFE interface, AXI4
manager. The properties that the fabric must match are these:

=============================  ================================================
property                       value
=============================  ================================================
ID                             one for every read and write, ``AXI_CONTROL.id``
read order                     data must return in request order, not
                               interleaved, as AXI requires for one ID
reads                          INCR, 1 to 16 beats of 32 bytes, never across
                               4 KB, up to 16 outstanding
writes                         single beat, four strobes, one outstanding
``axi_bready``                 always 1 outside reset
``axi_rready``                 lowered only while a read's destination is busy
responses                      a non-OKAY response or another ID is an error
signals not present            lock, cache, protection, QoS, region and user
                               signals, which the chip ties to its defaults
=============================  ================================================

``AXI_CONTROL.read_lead`` should be set to the fabric's read latency in
``core_clk`` cycles, from the address to the first beat. The fetcher requests
records that much ahead of need, so a wrong value costs throughput, never
data.

Hand-off views
--------------

``make handoff`` brings the routed layout up to date through ``make gds`` and
writes the views from its final database into ``build/handoff/``:

=====================  ===========================  ==============================================
view                   file                         note
=====================  ===========================  ==============================================
layout                 ``vfe.gds``                  cells merged in, SRAM macros as their LEF views
abstract               ``vfe.lef``                  2103 signal pins, the M9 supply pins, every
                                                    layer in use closed over the die
timing                 ``vfe_ss.lib``,              one corner each, written one corner at a time
                       ``vfe_tt.lib``,
                       ``vfe_ff.lib``
netlist                ``vfe.v``                    final, with scan chains and clock tree
parasitics             ``vfe.spef``                 the kit has one set of RC rules
constraints            ``vfe_func.sdc``,            the block's own, by mode, the functional file
                       ``vfe_shift.sdc``            with the scan ports and the lockup latch added
north pin list         ``vfe_north_pins.csv``       pin, signal, link, layer, x and y in um,
                                                    west to east
clock report           ``vfe_clocks.rpt``           see below
=====================  ===========================  ==============================================

The logs and the constraints that the timing views are written from go to
``build/handoff/work/``. The clock report is written again by ``make
clock-report`` from the final database and then copied.

The pin list is checked as it is written. Every link must have its 164 pins
within its own eighth of the north edge, with link 0 at the west, or ``make
handoff`` stops.

The timing views are written from constraints without the input driving
cell, so the chip's own drivers are counted once. Path exceptions that end at
a port are left out of them, so the views keep arcs to ``scan_out`` that the
functional constraints set false. The SRAM macros inside are timed through
typical-only views, so figures of paths through them are estimates. The
project's README says whether the database that the views come from has
signed off.

Clock report
------------

The clock report gives, for ``core_clk`` at SS and at FF and for ``reg_clk``
at SS, the insertion delay (least, mean and most) and the skew of each sink
group:

=====================================  ==================================================
sink group                             what is reported
=====================================  ==================================================
flops, ungated                         insertion and skew
flops behind clock gates               insertion and skew
256x128 clock pins                     insertion, and the lead on the flops' mean
256x128 capture points                 pin arrival plus internal latency (estimate), skew
256x64 clock pins                      insertion, and the lead on the flops' mean
256x64 capture points                  pin arrival plus internal latency (estimate), skew
registers on port paths                largest distance from the mean arrival
all flops and capture points           insertion and skew, against their limits
=====================================  ==================================================

IR drop
-------

The block holds its static drop to 3% of the supply on each rail, measured
with the supply applied at its own M9 pins. The chip grid's drop from the
bumps to those pins adds to it, so the chip's share for that path is its own
total budget less the block's 3%. The block's supply current is estimated in
Libeccio-VFE specification, Power. The chip grid should reach every M9 supply
strap of the block, because the block's figure assumes all of them are fed.

Test
----

The block has 12 scan chains on ``scan_in`` and ``scan_out``, balanced
within 10%. Shift runs with ``scan_en`` at 1, and ``test_mode`` at 1 keeps the
SRAM macros disabled. In functional use both inputs must be tied to 0. The
``reg_clk`` flops sit at the tail of the last chain (``scan_out[11]``) behind
a lockup latch, so both clocks must pulse together during shift.

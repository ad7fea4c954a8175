Libeccio-VFE interface
======================

Libeccio-VFE takes frame commands from up to ``SESSIONS`` host command rings
(16 in this build), fetches each frame's slice parameter records over AXI,
holds the frame until every reference picture that it names is decoded, and
sends work items to eight decode cores. The cores return one completion for
each slice item. This page gives everything that can be seen at the ports and
registers. Bit 0 is the least significant bit, and every multi-byte field in
memory is little-endian.

Ports
-----

Every port except the clocks, resets and test pins is registered inside the
block.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - use
   * - ``core_clk``
     - in
     - 1
     -
     - main clock, 850 MHz (1.176 ns)
   * - ``reg_clk``
     - in
     - 1
     -
     - register port clock, 200 MHz, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - reset of the ``core_clk`` domain, active low
   * - ``reg_rst_n``
     - in
     - 1
     - asynchronous
     - reset of the ``reg_clk`` domain, active low
   * - ``work_valid``, ``work_ready``
     - out, in
     - 8, 8
     - core_clk
     - work-item links, bit k is link k
   * - ``work_data``
     - out
     - 1024
     - core_clk
     - link k is bits 128k+127 to 128k
   * - ``cpl_valid``, ``cpl_ready``
     - in, out
     - 8, 8
     - core_clk
     - completion links, bit k is link k
   * - ``cpl_data``
     - in
     - 256
     - core_clk
     - link k is bits 32k+31 to 32k
   * - ``axi_ar*``, ``axi_r*``
     - 
     -
     - core_clk
     - AXI4 read channels, see below
   * - ``axi_aw*``, ``axi_w*``, ``axi_b*``
     -
     -
     - core_clk
     - AXI4 write channels, see below
   * - ``reg_req``, ``reg_write``
     - in
     - 1, 1
     - reg_clk
     - register request and its direction (1 is a write)
   * - ``reg_addr``, ``reg_wdata``
     - in
     - 12, 32
     - reg_clk
     - byte address (bits 1:0 are ignored) and write data
   * - ``reg_ack``, ``reg_rdata``
     - out
     - 1, 32
     - reg_clk
     - acknowledge, and read data that is valid while ``reg_ack`` is high
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - 
     - scan shift enable and test mode, both 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 12, 12
     - 
     - scan chains

AXI4 manager
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - signals
     - value
   * - ``axi_arvalid``, ``axi_arready``, ``axi_arid[3:0]``, ``axi_araddr[39:0]``, ``axi_arlen[7:0]``, ``axi_arsize[2:0]``, ``axi_arburst[1:0]``
     - reads of 1 to 16 beats of 32 bytes (``arsize`` = 5, ``arburst`` = INCR), 32-byte aligned, never crossing a 4 KB boundary
   * - ``axi_rvalid``, ``axi_rready``, ``axi_rid[3:0]``, ``axi_rdata[255:0]``, ``axi_rresp[1:0]``, ``axi_rlast``
     - read data
   * - ``axi_awvalid``, ``axi_awready``, ``axi_awid[3:0]``, ``axi_awaddr[39:0]``, ``axi_awlen[7:0]``, ``axi_awsize[2:0]``, ``axi_awburst[1:0]``
     - single-beat writes (``awlen`` = 0, ``awsize`` = 5, ``awburst`` = INCR) of a read pointer
   * - ``axi_wvalid``, ``axi_wready``, ``axi_wdata[255:0]``, ``axi_wstrb[31:0]``, ``axi_wlast``
     - write data, four strobes set, ``wlast`` = 1
   * - ``axi_bvalid``, ``axi_bready``, ``axi_bid[3:0]``, ``axi_bresp[1:0]``
     - write response, always accepted (``bready`` = 1 outside reset)

Every read and write carries the ID in ``AXI_CONTROL.id``. Because every
transaction uses one ID, read data returns in request order and is never
interleaved. A response whose ID differs from ``AXI_CONTROL.id`` is taken as an
error response (see Errors). At most 16 read bursts and one write are
outstanding. The address channel of a write may lead or follow its data
channel. ``axi_awaddr`` is the write-back address rounded down to 32 bytes,
and the strobes select the four bytes at the write-back address.

Data formats
------------

Frame command
~~~~~~~~~~~~~

Each ring entry is one 64-byte frame command, 64-byte aligned in memory.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 7:0
     - ``opcode``
     - 0x01 for a frame; any other value is malformed
   * - 12:8
     - ``picture``
     - output picture index, 0 to 31
   * - 15:13
     -
     - reserved, ignored
   * - 23:16
     - ``ref_mask``
     - reference slots that the frame reads
   * - 31:24
     - ``refresh_mask``
     - slots that the output picture occupies once the frame issues
   * - 39:32
     - ``slice_count``
     - number of slices, 1 to 128; 0 and values above 128 are malformed
   * - 127:40
     -
     - reserved, ignored
   * - 191:128
     - ``descriptor``
     - the output picture's 64-bit descriptor
   * - 255:192
     -
     - reserved, ignored
   * - 295:256
     - ``record_address``
     - byte address of the first slice record; bits 3:0 must be 0, otherwise the command is malformed
   * - 383:296
     -
     - reserved, ignored
   * - 391:384
     - ``flags``
     - carried into the header item
   * - 407:392
     - ``frame_number``
     - carried into the header item
   * - 511:408
     -
     - reserved, ignored

Slice record
~~~~~~~~~~~~

Records are 64 bytes each, contiguous from ``record_address``, which is a
multiple of 16 bytes. A record can therefore span two or three 32-byte beats.

.. list-table::
   :header-rows: 1

   * - bytes
     - field
   * - 4:0
     - ``bitstream_address`` (40 bits)
   * - 7:5
     - reserved
   * - 11:8
     - ``bitstream_length`` (32 bits)
   * - 31:12
     - reserved
   * - 33:32
     - ``first_ctu`` (16 bits)
   * - 34
     - ``qp``
   * - 39:35
     - reserved
   * - 40
     - ``slice_type``
   * - 63:41
     - reserved

Work items
~~~~~~~~~~

Bits 3:0 hold the type and bits 7:4 the session.

.. list-table::
   :header-rows: 1

   * - type
     - bits
     - fields
   * - 1, header
     - 15:8, 20:16, 31:24, 47:32, 55:48, 127:64
     - ``slice_count``, ``picture``, ``ref_mask``, ``frame_number``, ``flags``, the output ``descriptor``; other bits 0
   * - 2, reference
     - 10:8, 20:16, 127:64
     - slot number, the picture held in that slot when the frame issues, that picture's descriptor; other bits 0
   * - 3, slice
     - 14:8, 15, 20:16, 63:24, 95:64, 111:96, 119:112, 127:120
     - slice index (0 to ``slice_count`` - 1), 1 on the frame's last slice, ``picture``, ``bitstream_address``, ``bitstream_length``, ``first_ctu``, ``qp``, ``slice_type``

Completion
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 3:0
     - session
   * - 8:4
     - picture
   * - 15:9
     - slice index
   * - 23:16
     - decode status, 0 for success
   * - 31:24
     - reserved, ignored

Registers
---------

The register port reaches 32-bit registers at word addresses. A read of an
unmapped address returns 0, and a write to it is ignored. Global registers
lie at 0x000 to 0x0FF. Session ``s`` has a block of 64 bytes at
``0x100 + 0x40 * s``. Addresses of sessions at or above ``SESSIONS`` are
unmapped.

.. list-table:: Global registers
   :header-rows: 1

   * - offset
     - name
     - access
     - bits
   * - 0x000
     - ``IDENTITY``
     - RO
     - 0x5646_4531
   * - 0x004
     - ``CONFIG``
     - RO
     - 4:0 ``SESSIONS``
   * - 0x008
     - ``AXI_CONTROL``
     - RW
     - 3:0 ``id``, 15:8 ``read_lead`` (cycles, reset 40), 16 ``wait_records`` (release 2.2.1 and later, reset 0)
   * - 0x00C
     - ``STRAY_COUNT``
     - RO, cleared by a write
     - 15:0 completions that matched no session's slices in the cores, saturating
   * - 0x010
     - ``AXI_ERROR``
     - RO, cleared by a write
     - 0 read error seen, 1 write error seen, 7:4 session of the first error

.. list-table:: Session registers (offset within the session's block)
   :header-rows: 1

   * - offset
     - name
     - access
     - bits
   * - 0x00
     - ``RING_BASE_LOW``
     - RW
     - 31:6 ring base address bits 31:6; bits 5:0 read 0
   * - 0x04
     - ``RING_BASE_HIGH``
     - RW
     - 7:0 ring base address bits 39:32
   * - 0x08
     - ``RING_SIZE``
     - RW
     - 3:0 log2 of the number of entries, 4 to 15 (a smaller value acts as 4 and reads back as written)
   * - 0x0C
     - ``WRITE_POINTER``
     - RW
     - 15:0 doorbell: one past the last command written by the host
   * - 0x10
     - ``READ_POINTER``
     - RO
     - 15:0 one past the last command released to the host
   * - 0x14
     - ``WRITEBACK_LOW``
     - RW
     - 31:2 write-back address bits 31:2
   * - 0x18
     - ``WRITEBACK_HIGH``
     - RW
     - 7:0 write-back address bits 39:32
   * - 0x1C
     - ``CONTROL``
     - RW
     - 0 ``enable``; 11:8 ``time_slice`` in frames (0 acts as 1)
   * - 0x20
     - ``STATUS``
     - RO
     - 0 ``active`` (``CONTROL.enable``, which a malformed command or read error leaves at 1 until the host disables the session), 1 ``draining``, 2 ``error``, 7:4 ``error_code``, 8 ``decode_error``

Pointers are 16-bit counters. Command ``n`` lies at
``ring_base + 64 * (n mod 2^RING_SIZE)``. The ring holds
``WRITE_POINTER - READ_POINTER`` commands (mod 2^16), which the host keeps at
or below ``2^RING_SIZE``. Ring base, size and write-back address are written
only while the session is idle (``active`` and ``draining`` both 0); a write
at another time is ignored.

Enabling a session (``enable`` from 0 to 1 while the session is idle) takes
``READ_POINTER`` as the start of the ring: fetching starts at the command that
it names. ``READ_POINTER`` is written by the block alone, and is 0 after reset.
Enabling a draining session is refused: ``enable`` stays 0.

Operation
---------

Fetching and the read pointer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An enabled session with commands in its ring (``WRITE_POINTER`` ahead of its
internal fetch pointer) and free places in its 16-entry command queue is
fetched in round-robin order with the other sessions. A burst fetches up to 8
commands, stops at the ring's end and at 4 KB lines. A doorbell write and a
fetch decision of the same session in the same cycle are ordered freely: a
write that the fetch decision missed is seen in a later cycle.

``READ_POINTER`` advances past a command once every slice record of its
frame has been read for splitting. This releases the ring entry and the
frame's slice records to the host, as the block does not read them again. The
frame's work items may still be on their way to the north ports at that time,
so the pointer can run a few frames ahead of the work-item links (Libeccio-VFE
specification, Fetching and the read pointer, gives the bound). A frame whose
split is cut short by a read error or a disable is never passed. After
each advance the block writes the new ``READ_POINTER`` value (zero-extended to
32 bits) to the write-back address. While that write is outstanding later
advances are gathered, and the next write carries the newest value. Sessions
with a write-back due are served in round-robin order.

Frames and references
~~~~~~~~~~~~~~~~~~~~~

Each session has eight reference slots. Each slot has a state (empty,
pending or decoded), a picture and a count of slices outstanding. All slots
are empty after reset and after the session is disabled.

- Frames of one session issue in command order.
- A frame is ready when every slot in its ``ref_mask`` is decoded and its
  output picture is not busy (below).
- When a frame issues, its header item is sent, then one reference item for
  each slot in ``ref_mask`` in slot order (reading each slot as it stands at
  issue, before the frame's own refresh), then its slice items. Every slot in
  ``refresh_mask`` then becomes pending with the frame's picture and
  ``slice_count``.
- A completion whose session and picture match a pending slot counts it down;
  at zero it becomes decoded. Several slots that hold the same picture count
  down together.
- A refresh and a completion that reach the same slot in the same cycle
  resolve to the refresh.
- Each session counts its slice items sent and not yet completed. A
  completion for a session whose count is 0, or for a session number at or
  above ``SESSIONS``, is stray: it is accepted, counted in ``STRAY_COUNT`` and
  otherwise ignored.
- A picture is busy from the issue of a frame that writes or references it
  until the session's count of slices in the cores is 0 and no frame of the
  session is being split. A slice counts as in the cores from the cycle in
  which its record is read for splitting. A frame whose
  output picture is busy waits. This keeps a late completion of an earlier
  frame from counting down a newer frame's slot when a picture is reused.
- A completion with a non-zero decode status sets the session's
  ``decode_error`` bit, and counts down like any other completion.
  ``decode_error`` is cleared when the session is enabled.
- A reference item carries the descriptor last written for its picture,
  which is the descriptor of the frame that last wrote that picture.

Work-item links
~~~~~~~~~~~~~~~

Header and reference items are sent on all eight links. Such an item has
left the block once every link has taken it. A slice item is sent on exactly
one link, chosen in round-robin order among the links that are ready; which
link takes a given slice is free. Items of one frame reach each link in the
order header, references, slices, and on each link all items of a frame come
before any item of the next frame. A link holds ``work_valid`` and
``work_data`` until ``work_ready`` is seen.

Scheduling
~~~~~~~~~~

Sessions take turns in round-robin order. The session in turn keeps the
splitter for up to ``time_slice`` frames, and gives it up at a frame
boundary, or earlier if its next frame is not ready. The block stages two
frames at a time, each with its slice records loaded. The splitter takes the
oldest staged frame that can issue, so a session can keep the splitter for
up to two frames more than its time slice while another session's older
staged frames wait for their records. Until its time slice ends, the current
session's next frame is staged ahead of other sessions' frames. When both
staged frames are blocked and another session has a ready frame, the younger
staged frame gives way; beats still due for it are accepted and discarded,
and it is staged again later.

A staged frame that is ready can issue before all of its slice records have
landed, once the fetcher has begun their fetch (whose first read may still
wait to be presented) and at most two of them are missing. A record counts as
landed once its bytes 0 to 47, which hold its fields, have been taken from
AXI. The frame's header and reference items then leave, and its slice items
follow as their records land.

``AXI_CONTROL.wait_records`` turns this off. While it is 1, a staged frame is
a candidate for issue only once the last beat of its slice records has been
taken from AXI, so no item of the frame reaches a north port before that
beat. The bit withholds candidates and changes no other rule:

- A read error on the frame's own records can only come before its issue, so
  the frame is dropped with the session's other staged frames and none of its
  items leave.
- A read error on any other read of the session (the next frame's records, a
  command burst) and a disable still stop a frame that is being split, as
  Errors and Session disable say. Its header and some of its slices may
  then already be in the cores.
- A write that changes the bit acts on the candidates from the cycle after it
  is performed. A frame that issued before that is not affected, so a write
  and an issue that meet are ordered freely.

Bits 15:0 of ``AXI_CONTROL`` keep their meaning, and a read returns the bit.
Every release before 2.2.1 reads bit 16 as 0 and ignores it on a write.

Session disable
~~~~~~~~~~~~~~~

Writing ``enable`` = 0 empties the session's slots and command queue, and
discards its staged frames, the slice items that the splitter has not started
and any read data still due for it. The block decides no read of the session
after the cycle in which the write is performed. Up to two reads already
decided are still sent, and their data is not used. The items that the
splitter has already started, the header first, still leave on every link,
however long a link stalls, even after the session is idle. The frame's later
items, references included, are dropped. ``READ_POINTER`` passes a frame only
after its last slice has been started, so every item of a passed frame still
leaves. ``active`` falls and ``draining`` is 1 until
the session has no read or write outstanding on AXI and no slice in the
cores. Only then is the session idle, and only then can it be enabled
again. Completions that arrive while it drains count down its slice count,
and can reach no slot.

Errors
~~~~~~

A malformed command (bad ``opcode``, ``slice_count`` of 0 or above 128, or
``record_address`` not a multiple of 16) stops the session when it reaches the
head of the session's queue: ``error`` is set with ``error_code`` 1, frames
already staged ahead of it still issue, and the session fetches and stages
nothing more until it is disabled. An AXI read or write error
response, or a response with the wrong ID, sets ``AXI_ERROR``. For a read of
an enabled session it also stops that session with ``error_code`` 2, and for
a read of a draining session it sets ``AXI_ERROR`` only. The data of an error
response is discarded and the session's staged frames are dropped. The block
decides no read of the session later than two cycles after it takes up the
error beat. Up to two reads already decided are still sent, and their data is
not used. The block takes up a read beat in the cycle after it is taken
from AXI, or later while an older beat waits in its two-entry read buffer.
No frame of the session issues later than the cycle in which the block takes
up the error beat, and the splitter starts no item of the session later than
the cycle after it. Of a frame that the error cuts short, the items that the
splitter has already started, the header first, still leave on every link,
however long a link stalls. Its later items, references included, are
dropped.
Disabling the session clears ``error``.

Register port
-------------

The register port is a four-phase handshake on ``reg_clk``. The host raises
``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` and holds them
until ``reg_ack`` rises. ``reg_rdata`` is valid while ``reg_ack`` is high (0
after a write). The host then lowers ``reg_req``, and ``reg_ack`` falls after
it. The host raises no new request before ``reg_ack`` is low. The host drives
the port synchronously to ``reg_clk``, so that every level of ``reg_req``
lasts at least one rising edge. An access takes about 8 ``reg_clk`` cycles
from ``reg_req`` to ``reg_ack``.

Resets
------

Each reset clears its own domain alone, and is held low for at least 32
``core_clk`` cycles and 8 ``reg_clk`` cycles. This covers the reset
synchronizers, the synchronizers that carry each domain's reset state into
the other, and the clearing of the register handshake. While a reset is
asserted, and from the moment it is asserted, no port of its domain accepts
a transfer: every ``valid`` and ``ready`` output of the domain is low.
``reg_ack`` is low while ``reg_rst_n`` is asserted. A core reset reaches the
register port through a synchronizer, so ``reg_ack`` falls, or is kept from
rising, within four ``reg_clk`` cycles of ``core_rst_n`` falling. An
acknowledge that rises in that time still carries the read data of an access
that was performed: the core side's read-data register has no reset.

- ``core_rst_n`` alone: every session, slot, queue and register of the core
  domain returns to its reset value. The memory fabric and the decode cores
  must be reset with it. A register request that the core side has not
  acknowledged when the core reset comes is held and performed once after
  the reset ends. An access already acknowledged is not performed again, and
  ``reg_ack`` falls if it was high. A doorbell write that was
  handed to the core domain just before the reset can take effect after it,
  so the driver writes ``WRITE_POINTER`` again before it enables a session
  after a core reset.
- ``reg_rst_n`` alone: the register port takes no request and ``reg_ack`` is
  low. An access already handed to the core domain is completed there, and its
  acknowledge is dropped. The first request after the reset ends is taken once
  the core domain's acknowledge is low.

Figures measured by the testbench
---------------------------------

- ``cycles_per_read_beat``: ``core_clk`` cycles in which the oldest
  outstanding read burst has a beat due, over the read beats accepted in those
  cycles, during the sustained workload. The bench's memory answers a burst 40
  cycles after its address is taken, at one beat a cycle, so a beat is due from
  that cycle until the burst's last beat is taken. The fabric latency before a
  stream of reads that starts from idle is therefore not counted.
- ``cycles_per_work_item``: cycles over work items sent (a broadcast item
  counts once), over the cycles in which a ready frame is staged and every
  ``work_ready`` is high.
- ``unblock_latency_cycles``: from the cycle in which a completion is taken at
  a north port to the first cycle of ``work_valid`` for the header of the frame
  that it unblocks, with no other traffic and the frame's records already
  loaded. The limit is 15 cycles.

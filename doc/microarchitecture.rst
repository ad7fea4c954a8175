Libeccio-VFE microarchitecture
==============================

The RTL follows the units of the plan, one module per file, with the size
parameter ``SESSIONS`` (16, accepted from 12 to 16). Everything but the
register port runs on ``core_clk``. A session index is always four bits wide,
so a completion or register address that names a session at or above
``SESSIONS`` simply matches nothing.

Events between units are registered one-cycle pulses (a naming, an issue, a
giving way, a disable), so a unit that reacts to one sees it a cycle after the
decision. Where that matters the receiving logic says so below.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - holds
     - flops at 16 sessions
   * - ``register_port``
     - request and acknowledge registers on reg_clk, held address and data
     - 80
   * - ``register_file``
     - session configuration, status, read pointers, global registers, access stage
     - 2,050
   * - ``ring_fetcher``
     - fetch pointers, 16-entry burst queue, record and command fetch, two-entry read data buffer, write-back
     - 1,638
   * - ``command_buffer``
     - queue counters per session, head summaries, read pipeline, held beat 1
     - 695
   * - ``record_parser``
     - two staged frames, aligner carry, splitter and its read pipeline, release pulse
     - 647
   * - ``reference_scoreboard``
     - 128 slots, slices in the cores, busy marks, ready
     - 2,696
   * - ``session_scheduler``
     - half state, turn, registered queue-head state and oldest-frame summaries
     - 397
   * - ``completion_arbiter``
     - link registers, band queues, completion register
     - 397
   * - ``dispatch_crossbar``
     - item queue, credits, band and link registers
     - 3,650
   * - wrappers
     - SRAM read data registers, synchronizers, reset synchronizers
     - 1,170

The counts are of the elaborated RTL before synthesis removes constant and
unread registers, 13,420 in all. They were taken from the elaborated design
at 16 sessions.

Memories
--------

* The command buffer is four 256x128 SRAMs at address
  ``{session, slot}``. Beat 0 of a command goes into macros 0 and 1 and beat 1
  into macros 2 and 3. Macro 2 holds ``record_address`` and macro 3 holds
  ``flags`` and ``frame_number``, so a read takes all four. Beat 1 is written
  a cycle late, together with the next command's beat 0, so the macros are
  written at most every other cycle.
* The slice buffer is two halves of four 256x64 SRAMs. A record is stored as
  one 256-bit word that holds its bytes 0 to 15 and 32 to 47, which contain
  every field of a slice item. Lane 3 carries ``slice_type`` (record byte 40).
  Record ``r`` of a frame is word ``r`` of its half, so a half holds 128
  records at any record offset.
* The descriptor table is two 256x64 SRAMs at ``{session, picture[4:1]}``,
  with ``picture[0]`` selecting the macro. We read or write one descriptor a
  cycle.

Each wrapper registers the macro output every cycle, so data is valid two
cycles after the access. The wrapper holds ``ce_in`` low while ``scan_en`` or
``test_mode`` is high.

Register port and register file
-------------------------------

The reg_clk side registers ``reg_req`` and passes a level request to the core
side. It raises the request only while its synchronized copy of the
acknowledge is low, so after its own reset it waits for the core side to
finish an older access. It lowers the request as soon as the synchronized
acknowledge arrives, and a flag (``answered``) keeps a ``reg_req`` that the
host still holds from being passed on again, so one host access is one core
access however long the host holds ``reg_req``. ``reg_ack`` stays high until
the host lowers ``reg_req``. Address, direction and data follow the pins
until the request is passed on, then hold.

The core side synchronizes the request, takes the held fields into its access
register, decodes the address in the next cycle, performs the write or selects
the read data in the one after, and raises its acknowledge. The acknowledge falls once the request is seen
low. The read-data register has no reset, so an acknowledge that rises just
before a core reset still carries the data of an access that was performed.

.. list-table:: Register side effects
   :header-rows: 1

   * - write
     - effect
   * - ``CONTROL.enable`` 1, session idle
     - enable, one-cycle enable pulse, fetch pointer loaded from ``READ_POINTER``, ``decode_error`` cleared
   * - ``CONTROL.enable`` 1, session draining
     - refused, ``enable`` stays 0
   * - ``CONTROL.enable`` 0, session enabled
     - disable pulse, ``draining`` set, ``error`` and ``error_code`` cleared
   * - ring base, ring size, write-back address
     - taken only while the session is idle
   * - ``STRAY_COUNT``, ``AXI_ERROR``
     - cleared

``draining`` falls once the session has no read burst queued, no write-back
pending or outstanding, no slice in the cores, no staged or splitting frame,
no command in its queue and no release waiting. The session registers of one
session sit behind one clock gate, opened by a write to that session's block.

Ring fetcher
------------

Command fetch takes six cycles: a round-robin pick among the sessions that
were eligible in the previous cycle, a cycle that takes that session's
registers, a cycle that sizes the burst, one that takes the smallest limit,
one that computes the next fetch pointer, and the cycle that decides the
burst. A pick that has become stale is cancelled in a later stage. A burst carries at most 8 commands and stops at the ring's end, at a
4 KB line and at the free places of the session's queue. A session is not
eligible in the cycle its fetch pointer is loaded by an enable.

Record fetch serves one named half at a time, the older first. It starts
once the half's command has landed and, if the splitter still holds a frame
in that half, once that frame has all its records and at most ``read_lead``
slices left. Bursts hold at most 16 beats and stop at 4 KB lines; the length
of the next burst is registered, so one frame sends a burst at most every
other cycle. Each record
fetch gets a four-bit tag that its bursts carry. Dropping a staged frame marks
only the bursts with its tag, because the same half may still be loading the
frame that the splitter holds. Only the last fetch of each half can have
bursts that are not marked, and a new fetch skips the tag of the other half's
last fetch. A blocked frame can therefore stay staged while any number of
fetches start, and its drop never marks another fetch's bursts.

A burst is decided into a spare address register, from which the address
register loads when it is free or taken, so ``axi_arready`` reaches only the
address register. Every burst enters the burst queue when it is decided, with its kind,
session, half, first slot or record flags and a discard bit. Data returns in
the same order. A disable, a read error of the session or a dropped frame sets
the discard bit of the bursts concerned, and their beats are accepted and
dropped.

The burst at the head of the queue is kept in registers of its own, loaded
with the entry that will be the head in the next cycle, so steering a beat
starts from registers.

Read data goes through a two-entry buffer, so ``axi_rready`` comes from a
register: it stays high while at most one entry would be full. The head beat
is steered in the cycle after it is taken:

* a command beat is written into the command buffer at once;
* a record beat goes to the aligner, unless the splitter is reading that half;
* a beat with an error response or the wrong ID sets ``AXI_ERROR`` and stops
  its session, also when the beat itself is being discarded.

The write-back sends one single-beat write at a time, round robin over the
sessions with an advance pending, and carries the newest ``READ_POINTER``. The
session is picked a cycle before its address and pointer are taken.

Aligner and splitter
--------------------

For each record the aligner holds the first of its two useful 16-byte pieces
in a 128-bit carry register and writes the word with the second. At record
offset 0 the pieces are the lower halves of beats ``2r`` and ``2r+1``; at
offset 16 they are the upper halves, and the frame has one more beat, which
only ends it.

The splitter handles one frame at a time:

.. list-table::
   :header-rows: 1

   * - phase
     - cycles
     - work
   * - header
     - 1
     - header item from the staged frame's fields; in the issue cycle when the item queue has room
   * - references
     - 1 a slot
     - descriptor read for each slot in ``ref_mask``, lowest slot first, picture from the slots as they stood at issue
   * - slices
     - 1 a slice
     - record read; the frame's descriptor is written in the first cycle, after the reference reads
   * - idle
     - 0
     - the next issue can follow the last slice read directly

Every operation enters a two-stage pipeline that matches the SRAM read, and
its item is pushed into the crossbar's item queue two cycles later. An
operation starts only if the queue will have room, counting the items still
in the pipeline. A disable or read error of the frame's session stops the
splitter a cycle after its pulse; the one item that may still start is sent
and counted. A frame that issues in the cycle of such a pulse is stopped
before its header.

A frame may issue when its records are complete or at most two records short.
Its slices then wait until the last record has been written, and beats for
that half still go to the aligner while the splitter holds it. Once the frame
is complete, later beats for the half wait in the read data buffer until the
last slice read.

Reference scoreboard
--------------------

Each slot holds a state (empty, pending, decoded), a picture and a count of
eight bits. Each session has a 13-bit count of slices in the cores (at most 32
frames of 128 slices can be in flight, since each needs a picture that is not
busy) and 32 busy marks.

* The completion register holds one copy of the picture per session, zero for
  the other sessions, so each copy drives only the eight slots of its session.
* A completion counts only for a session with slices in the cores; otherwise
  it is stray. It counts down every pending slot of its session with its
  picture, and one that reaches zero becomes decoded.
* An issue refreshes the slots of its ``refresh_mask`` in the issue cycle. A
  disable empties the slots and wins over a refresh, which wins over a
  completion.
* The busy marks of the issuing session gain its picture and the pictures of
  its referenced slots in the issue cycle, and are cleared once the session
  has no slice in the cores and no frame in the splitter.
* A slice counts as in the cores from the cycle its record is read.

Ready is registered and computed from the registered slots, busy marks and
the summary of the session's oldest unissued frame. The issuing session's
ready is forced to 0 for the issue cycle, because the refresh, the busy marks
and the new oldest frame land at its end. So ready is never stale after an
issue, at the cost of one cycle when a session's next frame follows at once.

Session scheduler
-----------------

The scheduler keeps, for each half, whether it is named, whether its command
has landed, whether its records are complete, its session and the summary
(reference mask and picture) copied from the queue head at naming. The older
half is tracked with one bit.

The queue heads' state (waiting, ready, first of the session) and each
session's oldest-frame summary are registered. A free half is therefore named
only when no naming or giving way has happened in the last two cycles and no
issue in the last three, since the registered state then still shows the old
queue. A disable or a read error acts on the choice at once: its pulse
clears the session from the choice in its own cycle and from the registered
state of the next, until the session's ``error`` bit has reached it, and no
naming or giving way is decided in the cycle of a read-error pulse. A free
half takes the chosen
session and summary every cycle, and keeps them once it is named.
The choice is:

#. the session in turn, if its oldest unissued frame is ready, it has a
   command waiting and its time slice has frames left (this stages a frame
   behind a staged predecessor);
#. otherwise the next session in round-robin order whose queue head is its
   oldest unissued frame and is ready, which starts a new turn;
#. otherwise the next session with a command waiting, ready or not.

The splitter takes the older of the staged frames that are ready, first in
their session, have their command, and have their records complete or nearly
so. When both halves hold frames that are not ready and another session has a
ready queue head, the younger staged frame gives way and the turn ends. A
disable or a read error of a session drops its staged frames, and no frame
gives way in that cycle, so a give-way never reaches a queue that a disable
has just emptied.

Command buffer
--------------

Each session has counters of places used (requested or arrived, not issued),
commands arrived, frames staged, and the slot of its oldest unissued frame.
The queue head is the slot after the staged frames. Its summary is read from
the SRAM when it is missing and the head has arrived, one read at a time in
round-robin order; a naming reads the whole command for its half. Command
writes win the macros, and a read waits at most one cycle. That holds because
beat 1 is kept in a register (its address and its 64 field bits) and written
in the cycle after it arrives, which is the cycle of the next beat 0. Its
reserved bytes are stored as zeros, and the command counts as arrived once
beat 1 is written. A summary read is dropped when its session is disabled or
gives way while the read is in flight.
The malformed check is made on the summary, so a malformed command stops its
session when it becomes the queue head, before it is staged, while earlier
staged frames still issue. It reads ``record_address`` bits 3:0 from macro 2.

Completion arbiter
------------------

Each link has a register at its port and a two-entry band queue at the
arbiter. A link has two credits and raises ``cpl_ready`` while it has one;
the arbiter returns a credit through a register when it takes the queue head.
The arbiter takes one queue head a cycle in round-robin order.

Dispatch crossbar
-----------------

The item queue holds four items and reports its room from its count alone. A header or reference item leaves when
every link has a credit and goes to all eight band registers; a slice item
goes to the next link in round-robin order that has a credit. Each link has
three places: its band register, its output register and a second output
entry. The band register moves on only while the output entries are not both
full, judged from registers, and ``work_ready`` from the pin decides only
whether the output register loads. A credit returns one cycle after the item
leaves at the port.

Latency
-------

Completion to the header of the frame it unblocks, with the frame staged:

.. list-table::
   :header-rows: 1

   * - cycle
     - step
   * - 0
     - completion taken at the north port into the link register
   * - 1
     - carried along the north band into the band queue
   * - 2
     - arbiter takes it into the completion register
   * - 3
     - match against the 128 slots and update
   * - 4
     - per-session ready
   * - 5
     - scheduler picks the staged frame
   * - 6
     - issue: header operation, refresh, busy marks
   * - 7, 8
     - header through the splitter's pipeline into the item queue
   * - 9
     - item queue to the band registers
   * - 10
     - band register to the link output register
   * - 11
     - ``work_valid`` at the north port

When the frame waits for a busy picture, the busy marks clear a cycle after
the count of slices in the cores returns to 0, so the latency is 12 cycles.
The limit is 15.

Staging and the read pointer
----------------------------

* Records of the next frame in a half are requested once the frame in the
  splitter that uses the half has at most ``read_lead`` slices left, so beats
  arrive as the half frees and ``axi_rready`` stays high.
* ``READ_POINTER`` advances two cycles after the splitter reads the frame's
  last record, whether or not its items have left, and never for a frame
  whose split was cut by a disable or a read error. The release is taken from
  the splitter's read pipeline rather than from its session register, which
  also drives the adders of the slice counts. Until the write-back takes the
  release, the frame's last slice still counts in the cores, so a draining
  session stays busy.

Reset handshake
---------------

Each reset synchronizer asserts its domain's ``in_reset`` at once and releases
it on the clock. All other flops are reset synchronously from it; wide data
registers whose use is qualified by a reset valid bit carry no reset. Every
valid and ready output and ``reg_ack`` is ANDed with its domain's reset state
after its register. The core domain has a second synchronizer of the same
reset whose output does only that gating, so that the output paths do not
wait on the reset tree of every core flop.

* Core reset: the reg side sees the core's reset through a two-flop
  synchronizer and keeps ``reg_ack`` low while it is set. The flag also gates
  the input of the acknowledge synchronizer, which clears it, and no
  acknowledge is taken while the flag is set. The core side's request
  synchronizer has no reset, so a request that has no answer when the core
  reset ends is performed then, once. An access already answered is not
  passed on again.
* Reg reset: the core side sees the reg side's reset through a synchronizer
  and starts no access while it is set. An access already taken completes and
  its acknowledge falls when the request is seen low.

Four reg_clk cycles cover the synchronizer and the acknowledge register, and
32 core_clk cycles at 850 MHz are 7.5 reg_clk cycles.

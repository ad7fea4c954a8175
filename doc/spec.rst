Libeccio-VFE specification
==========================

Libeccio-VFE is the decode command front end of one media engine of the
transcode accelerator. It reads frame commands and slice parameter records for
up to 16 video sessions over AXI, holds each frame back until every reference
picture that it names has been decoded, and splits the frame into 128-bit work
items for eight decode cores. The cores return one completion for each slice.
The block is a single flat ASAP7 layout of about 50,000 cells and 14 SRAM
macros, clocked at 850 MHz.

Formats, registers and everything else that is seen at the ports are given in
Libeccio-VFE interface. These notes describe how the block meets that
interface, and how it is laid out, clocked, powered and tested. Figures marked
(estimate) rest on the abstract or typical-only SRAM models, or on cell counts
from before synthesis, and are replaced by measured ones as runs come in.

Data flow
---------

A frame passes through the block in six steps.

#. The host writes commands into a session's ring and rings the doorbell. The
   ring fetcher picks sessions in round-robin order that have new commands and
   free places in their 16-entry command queue, and reads up to eight commands
   a burst into the command buffer.
#. The session scheduler names a queued frame for a free half of the slice
   buffer. The fetcher reads the frame's slice records, and the record parser
   realigns them into that half at one word a record. The frame's header item
   is built at this point, and the frame is then staged.
#. The reference scoreboard marks a staged frame ready once every slot in its
   reference mask is decoded and its output picture is not busy.
#. The splitter takes the oldest ready staged frame and issues it. The header
   item goes first, then one reference item for each named slot, read from the
   slots as they stand at issue, then one slice item a cycle, one for each
   record. The dispatch crossbar sends header and reference items to all eight
   links and spreads slice items round robin over the links that can take
   them.
#. The cores return a completion for each slice item. The completion arbiter
   passes one completion a cycle to the scoreboard, which counts down every
   pending slot that holds the completed picture.
#. Once the last slice record of a frame has been read from the slice buffer,
   the session's ``READ_POINTER`` moves past the command and is written back
   to the host.

Units
-----

Each unit is one module. Flop counts are the plan's for 16 sessions
(estimate). The counts of the RTL are in Libeccio-VFE microarchitecture,
Units.

========================  =========  ====================================================================  =======
module                    clock      job                                                                   flops
========================  =========  ====================================================================  =======
``register_port``         reg_clk    captures register requests, four-phase crossing to the core side        150
``register_file``         core_clk   global and per-session registers, fetch pointers                       2,300
``ring_fetcher``          core_clk   picks sessions to fetch, issues AXI reads, steers read data,             900
                                     writes read pointers back
``command_buffer``        core_clk   16-entry command queue per session, head-frame summary in flops          800
``slice_buffer``          core_clk   two halves of four 256x64 macros, one frame's records in each            100
``descriptor_table``      core_clk   512 picture descriptors in two 256x64 macros                             100
``record_parser``         core_clk   aligns records out of beats, extracts fields, builds work items        1,800
``reference_scoreboard``  core_clk   reference slots, busy marks, completion match and update, ready        2,700
``session_scheduler``     core_clk   time slices, picks the frame to stage and the frame to split             250
``completion_arbiter``    core_clk   completion link registers, one completion a cycle to the scoreboard      600
``dispatch_crossbar``     core_clk   spreads slice items, broadcasts header items, link output registers    2,400
========================  =========  ====================================================================  =======

The SRAMs, clock gates and synchronizers sit behind the wrappers
``sram_256x128``, ``sram_256x64``, ``clock_gate``, ``sync_cell`` and
``reset_sync``.

The largest flop groups follow from the state that they hold:

- The scoreboard holds 128 slots (16 sessions by 8) of 15 bits each (2 for the
  state, 5 for the picture and 8 for the count), which is 1,920 flops, and 512
  busy marks (16 sessions by 32 pictures).
- The register file holds about 122 bits a session (ring base 34, ring size 4,
  write and read pointers 16 each, write-back address 38, control 5, status 9)
  and a 16-bit fetch pointer, about 2,200 flops for 16 sessions.
- The crossbar holds the 129-bit link output registers of eight links and one
  more stage on each side of the centre, about 2,100 flops.

The total is about 12,100 flops. At roughly three gates a flop this is near
the estimate of 50,000 cells. Synthesis at 16 sessions gives about 47,500
cells, and every session fewer takes about 1,900 away, so ``SESSIONS`` stays
at 16 (Synthesis at 16 sessions, and the choice of SESSIONS). Nothing is added
or removed to reach the figure.

Memories
--------

===================  ===============  =====  ==============================  ====================================
group                macro            count  word                            organisation
===================  ===============  =====  ==============================  ====================================
command buffer       fakeram_256x128  4      512 bits, one command           address {session, slot[3:0]},
                                                                             macro m holds bits 128m+127:128m
slice buffer         fakeram_256x64   8      256 bits, one record            half h is macros 4h to 4h+3,
                                                                             record r at word r
descriptor table     fakeram_256x64   2      64 bits, one descriptor         address {session, picture[4:1]},
                                                                             picture[0] selects the macro
===================  ===============  =====  ==============================  ====================================

The command buffer's 256 words hold 16 commands for each of 16 sessions. A
command arrives as two 256-bit beats, beat 0 for macros 0 and 1 and beat 1
for macros 2 and 3. The writes are paced so that the buffer is written at most
every other cycle, and a read waits at most one cycle. With fewer sessions the
upper words stay unused.

A slice record is stored as one 256-bit word that holds its bytes 0 to 15
and 32 to 47. These carry every field of a slice item, so the splitter reads
one word a slice and can send a slice item every cycle. Record r of a frame is
word r of its half, and a half uses 128 of its 256 words. The records start
on a 16-byte boundary, so a record can span three beats. The parser therefore
realigns on the write side. It holds the first useful 16 bytes of a record in
a 128-bit carry register and writes the word with the second, whatever the
offset. One
half is written from AXI while the other is read by the splitter.

We first stored a record as two words, bytes 0 to 31 and 32 to 63. The
splitter then took two cycles a slice, and with the cycles of the header and
reference items the workload ran above the limit of two cycles a work item
(Libeccio-VFE design review, row A1).

The fields of commands and records are placed so that every stored lane
carries one. ``record_address``, ``flags`` and ``frame_number`` lie in
command bytes 32 to 63, which macros 2 and 3 hold, and ``slice_type`` lies in
record byte 40, in lane 3 of the stored word. No macro is then written without
being read. A macro whose output nothing reads serves no function, and
synthesis removes it with its wrapper (Layout runs, run 2). Synthesis is also
told to keep the 14 macros whole.

The descriptor table holds 32 pictures for each of 16 sessions. It is written
at issue with the frame's output descriptor and read for each reference item.

Every macro sits behind its wrapper. The wrapper holds ``ce_in`` low while
``scan_en`` or ``test_mode`` is high, and registers the read data in the cycle
after the access, so an SRAM read takes two cycles. The simulation models of
the macros correct the kit model, which ORs a write into the old word. Macro
contents are not reset. Every word is written before it is read, and the
valid state is kept in flops.

Slots, references and pictures
------------------------------

The host-visible rules are in Libeccio-VFE interface, Frames and references.
Here we give where each one is enforced.

Each session has eight slots in flops. A completion is compared with all 128
slots in one cycle, and every matching pending slot of that session and
picture is counted down in the same cycle. A slot that reaches zero becomes
decoded. A completion that matches no slot still counts down the session's
slices in the cores.

The scoreboard keeps a ready bit for the head staged frame of each session.
The frame is ready when every slot in its reference mask is decoded and its
output picture is not busy. Ready is registered from the slots and marks as
the previous cycle left them. The issuing session's ready is held at 0 for the
issue cycle, because its refresh and marks land at the end of it, so a ready
bit is never stale. This costs one cycle when a session's next frame follows
at once.

Issue order within a session is kept by three rules:

- A session's next frame is judged for readiness, and its reference pictures
  and descriptors are read, only after its predecessor's refresh and
  descriptor write have landed.
- A frame's own refresh follows its reference read, because a frame may
  reference a slot that it refreshes.
- A refresh and a completion that reach one slot in the same cycle resolve to
  the refresh.

Picture reuse is guarded by busy marks, 32 a session. At issue the frame's
output picture and every picture that it references are marked. A slice
counts as in the cores from the cycle in which its record is read. All marks
of a session are cleared once its count of slices in the cores is 0 and no
frame of the session is being split. A frame whose output picture is marked
is not ready. Without the marks, a late completion of an earlier frame with
the same picture counts down the new frame's slot and marks it decoded too
early. The frame being split is part of the rule because a frame that has
issued but not yet read its records has no slice counted, and its own marks
would otherwise clear when an older frame's last completion arrives.

The cost of the marks is that a session reuses a picture only once its frames
in the cores have drained. A stream that keeps the cores busy must therefore
rotate through enough of its 32 pictures.

Scheduling
----------

Sessions take turns in round-robin order. The session in turn keeps the
splitter for up to its time slice in frames, and gives it up at a frame
boundary, or earlier at a boundary if its next frame is not ready.

The two slice-buffer halves are the two staging places. When a half is free,
the scheduler stages, in this order of preference:

#. the current session's next frame, while its time slice lasts, even if that
   frame's predecessor is only staged (its readiness is judged once the
   predecessor has issued),
#. a ready frame of the following sessions, in round-robin order,
#. a blocked frame, only when no session has a ready frame.

The splitter takes the oldest staged frame that can issue, so a session can
keep the splitter for up to two frames more than its time slice while another
session's older staged frames wait for their records. One of the two extra
frames is an older frame of its own that a younger frame of the other session
overtook. The other is named in a later turn and overtakes the other session's
next staged frame while that frame waits for its first records. Only one frame
can overtake a waiting frame, because it holds the splitter until its own
records land, and those are fetched after the waiting frame's. A frame
boundary costs no cycle when the next frame is already staged. A ready frame
may issue before all its records have landed, once the fetcher has begun their
fetch (whose first read may still wait to be presented) and at most two of
them are missing. A record counts as landed once its bytes 0 to 47, which hold
its fields, have been taken from AXI. Its header and reference items go out,
and its slices wait for the last record.

From release 2.2.1, ``AXI_CONTROL.wait_records`` masks that early term in
both halves' candidate terms, so a frame becomes a candidate only from the
cycle after its last record beat, when ``records_loaded`` is set. The rest of
the candidate term, the choice between the halves and the split are as
before. A frame whose records are already on chip issues at the same cycle
with the bit at 0 or 1, so the unblock latency is unchanged. A frame whose
records are late waits for them, and the frame boundary then costs up to the
time that its last two records take to land. The bit is a register of its own
next to ``id`` and ``read_lead``, loaded by the same write, and is 0 after a
core reset.

A staged frame that is still blocked gives up its half at a frame boundary
when both staged frames are blocked and another session has a ready frame.
The younger of the two gives way. Beats still due for it are accepted and
discarded, and the frame stays queued to be staged again later.

The first preference keeps long time slices useful. A session's second queued
frame cannot be judged while its predecessor is only staged. A rule that
staged only ready frames would hand the free half to another session, and a
time slice of more than two frames would never be used.

With a time slice of one frame, two sessions with ready frames alternate from
the third frame on, except that a session can issue up to three frames in a
row while the other session's older staged frame still waits for its first
records. The first two frames can go either way, because the other session's
commands may still be on their way from memory.

Fetching and the read pointer
-----------------------------

Each session has an internal fetch pointer, which drives command fetching, and
the host-visible ``READ_POINTER``, which releases ring entries. The fetcher
reads commands while ``WRITE_POINTER`` is ahead of the fetch pointer and the
command queue has room. A command burst carries up to eight commands (16
beats). Record reads go out in bursts of up to 16 beats. Every burst stops at
the ring's end and at 4 KB lines.

Every read carries the same ID, so data returns in request order. The fetcher
keeps a queue of its outstanding bursts, up to 16, each with its session,
destination and beat count, and steers every beat by the head of that queue.
Beats for a disabled session or a displaced frame are accepted and dropped.

The fetcher requests a frame's records ahead of the release of the half that
will hold them, once the frame in the splitter has at most
``AXI_CONTROL.read_lead`` slices left. At one slice a cycle the beats then
land as the half frees. ``axi_rready`` is lowered only for beats whose half
is still being split. At a fabric latency of L cycles, one beat a cycle needs L beats in
flight. For the bench's 40 cycles that is three bursts of 16 beats, against
the 16 allowed, so full bursts keep the rate up to a latency of 256 cycles.

``READ_POINTER`` moves past a command once the frame's last slice record has
been read from the slice buffer for splitting. The block never reads the ring
entry or the records again after that, so the host may have them back. A
frame whose split is cut by a disable or a read error is never passed. Frames
of a session issue in order, so the pointer advances one command at a time.

The frame's work items need not have left the block when the pointer passes
it. We bound what can still be inside as follows:

- The splitter starts an item only while the four-entry item queue has room
  for it and for the items in its two-stage read pipeline, so the pipeline and
  the queue hold at most four items together. Each link holds three more, in
  its band register and its two output entries.
- At most 28 items (4 + 3 x 8) of the frames that the pointer has passed are
  therefore inside the block, where a header or reference item counts once on
  each link that holds it.
- A header leaves the queue only when all eight links have room. It can then
  wait behind earlier items on every link without showing at any north port.
  Only one header can wait in the links in this way, because the frame's first
  slice item fills the last place of the link that takes it, and the next
  header needs room on all eight.
- Every frame has a header and at least one slice, so at most two more passed
  frames fit in the pipeline and the queue.

The pointer can therefore pass up to three frames whose header has not yet
reached a north port, and up to 28 items of the frames that it has passed can
still be inside. Both bounds are reached with every link stalled: one-slice
frames leave the pointer three frames ahead of the last header shown, and a
long frame is passed with its last 28 slice items inside.

Each advance is written to the write-back address as a single-beat write. One
write is outstanding at a time over all sessions. A session with an unsent
advance keeps a pending flag, sessions with the flag are served in round-robin
order, and the write carries the newest value when its data beat is formed.

Session disable
---------------

Writing ``enable`` = 0 empties the session's slots and command queue, drops
its staged frames and the slice items that the splitter has not started, and
marks its read data still due for discarding. No read of the session is
decided after the cycle in which the write is performed. Up to two reads
already decided are still sent, and their data is not used. Items that the
splitter has already started still leave on every link, and the frame's later
items, references included, are dropped. The pointer passes a frame only
after its last slice has been started, so every item of a passed frame still
leaves. The session stays draining until all of the following hold:

- no frame of the session is queued, staged or being split,
- no AXI read or write of the session is outstanding, and a pending
  write-back of its read pointer has been sent and answered,
- its count of slices in the cores is 0.

Only then is the session idle and can it be enabled again. Completions that
arrive while it drains count down its slices in the cores and reach no slot.
A drain that ended on the slice count alone would let a read still in flight
land in the buffers of the re-enabled session.

Errors
------

- A malformed command is found when it reaches the head of its session's
  queue, from the summary that the command buffer reads there. The session
  stops with ``error_code`` 1 and stages nothing more, while frames already
  staged ahead of the command still issue.
- An AXI read response that is not OKAY, or that carries another ID, sets
  ``AXI_ERROR``, also on a beat that was to be discarded. The session at the
  head of the burst queue stops with ``error_code`` 2 if it is enabled, and a
  draining session only sets ``AXI_ERROR``. The beats are dropped. The
  session's staged frames are dropped as well, no frame of the session is
  named or issues after the cycle of the error's pulse, and a frame that is
  being split sends no more slices.
  With ``AXI_CONTROL.wait_records`` set, the error can no longer fall on the
  records of the frame being split, since those have all landed before it
  issues. An error on the next frame's records or on a command burst still
  stops the frame being split.
- A write response that is not OKAY, or that carries another ID, sets
  ``AXI_ERROR`` only.
- A completion with a non-zero decode status sets ``decode_error`` and counts
  down like any other. ``decode_error`` is cleared when the session is
  enabled.
- A completion for a session with no slices in the cores, or for a session at
  or above ``SESSIONS``, is counted in ``STRAY_COUNT`` and otherwise ignored.

Register crossing
-----------------

A register access crosses as a request level from the reg side and an
acknowledge level from the core side, each through a two-flop synchronizer.
The reg side lowers its request to the core side as soon as the synchronized
acknowledge arrives, and passes on a new request only once the synchronized
acknowledge is low again. A request that simply followed ``reg_req`` could
perform one access twice. Held across a core reset it is performed again
after the reset, and the host's next request then runs into the old level on
the core side.

The host drives the port synchronously to ``reg_clk``, so every level of
``reg_req`` lasts at least one rising edge. A masked acknowledge can fall
before the host lowers its request, and the port must still see the low phase
between two requests.

Resets
------

Each of ``core_rst_n`` and ``reg_rst_n`` goes through a reset synchronizer in
its own domain, whose output is asserted at once and released on two edges of
the domain's clock. The output resets the domain's flops synchronously,
because ASAP7's scan flops have no reset pin. In the reg domain it also gates
``reg_ack`` after its register. ``core_rst_n`` feeds a second
synchronizer, whose output only gates the core domain's valid and ready
outputs, so that those port paths do not wait on the reset tree of every core
flop. No port therefore accepts a transfer from the moment its reset is
asserted.

Each domain's reset state crosses into the other domain through an ordinary
two-flop synchronizer, on both edges. The receiving domain's logic uses only
the synchronized flag. An asynchronously asserted flag would change inside a
running domain without reference to its clock.

- ``core_rst_n`` alone returns every session, slot, queue and core-domain
  register to its reset value. The reg side sees the flag within three
  ``reg_clk`` edges. It then clears its acknowledge synchronizer and holds
  ``reg_ack`` low from the next edge, and keeps a request that has no answer
  yet, which is performed once after the core reset ends. An access that has
  its answer is not performed again, even while the host still holds
  ``reg_req``. The memory fabric and the decode
  cores must be reset together with the block.
- A doorbell write handed to the core side just before a core reset can take
  effect after it, and leaves an idle session with a stale ``WRITE_POINTER``.
  The driver therefore writes ``WRITE_POINTER`` again before it enables a
  session after a core reset (Libeccio-VFE integration notes, Resets).
- An acknowledge already in the synchronizer when the core reset is asserted
  can still raise ``reg_ack`` before the flag arrives. It belongs to an access
  that was performed before the reset, so the core side's read-data register
  has no reset and keeps that access's data.
- ``reg_rst_n`` alone clears the register port. The core side completes an
  access already handed to it and lowers its acknowledge when it sees the
  request low. After its reset the reg side takes no request until it sees
  that acknowledge low.

Each reset must last until the other domain has seen it. A register reset
that ends before the core side has seen the request fall lets the next request
run into the old level, and the access is performed twice. The minimum lengths
follow from what each reset must reach. A two-flop synchronizer can need three
edges of its clock before its output changes.

===============  ===================================================  ============================  ========================  ==================
reset            must reach                                           needs                         minimum                   margin
===============  ===================================================  ============================  ========================  ==================
``core_rst_n``   core flops (one ``core_clk`` edge), then the reg     4 ``reg_clk`` periods, 20 ns  32 ``core_clk`` cycles,   15 ``core_clk``
                 side: flag seen in 3 ``reg_clk`` edges, acknowledge  (17 ``core_clk`` cycles)      37.6 ns                   cycles, 17.6 ns
                 cleared on the 4th
``reg_rst_n``    reg flops (one ``reg_clk`` edge), then the core      2 ``reg_clk`` periods, 10 ns  8 ``reg_clk`` cycles,     6 ``reg_clk``
                 side: flag seen in 3 ``core_clk`` edges and used                                   40 ns                     cycles, 30 ns
                 on the 4th (4.7 ns, within one ``reg_clk`` period)
===============  ===================================================  ============================  ========================  ==================

The testbench asserts each reset at its minimum length, alone and together,
from a random state and in each cycle of a register transfer.

Bench figures
-------------

The testbench prints three figures. Their measuring windows are defined in
Libeccio-VFE interface, Figures measured by the testbench. Sign-off takes the
workload's first two figures and the largest latency over all runs. The
measured figures are those of the RTL of commit 3b44082.

==========================  =========================  =====  ========  ==========================================
figure printed              run                        limit  measured  what sets it
==========================  =========================  =====  ========  ==========================================
``cycles_per_read_beat``    ``+test=workload``         1.0    1.00      one beat a cycle while a beat is due
``cycles_per_work_item``    ``+test=workload``         2.0    1.33      one record word read a cycle
``unblock_latency_cycles``  ``+test=latency``, worst   15     12        the path in Unblock latency
==========================  =========================  =====  ========  ==========================================

The work-item window counts only cycles in which a ready frame is staged and
every core takes items, because otherwise the pace is set by the fabric or by
the cores. The read window counts only cycles in which the oldest outstanding
burst has a beat due. The fetcher stops reading while both halves are full,
and the fabric latency before a read stream that starts from idle is not the
block's, so neither says anything about the read path.

Unblock latency
---------------

From a completion at a north port to the first work item of the frame that it
unblocks, without contention and with the frame's records on chip, the path
takes 11 cycles.

=====  ===================================================================
cycle  step
=====  ===================================================================
0      completion taken into its link register
1      carried along the north band into the band queue
2      arbiter takes it
3      match against the 128 slots and update
4      per-session ready
5      scheduler picks the staged frame
6      issue, with the header operation, the refresh and the busy marks
7-8    header through the splitter's pipeline into the item queue
9      item queue to the band registers
10     band register to the link register
11     ``work_valid`` at the north port
=====  ===================================================================

When the frame waited for a busy picture rather than a reference, the busy
marks clear a cycle after the last completion has counted down the session's
slices, and the path takes 12 cycles.

Clocks
------

=============  ========  ==========================  =========================
clock          mode      period                      source
=============  ========  ==========================  =========================
``core_clk``   func      1.176 ns (850 MHz)          west edge, middle
``reg_clk``    func      5.0 ns, asynchronous        west edge
both           shift     10.0 ns, in phase           the tester
=============  ========  ==========================  =========================

We use 1.176 ns rather than 1/850 MHz so that every file carries the same
round period, which is never longer than the target. Setup uncertainty is
35 ps and hold uncertainty 8 ps.

The core_clk tree
~~~~~~~~~~~~~~~~~

``core_clk`` enters at the middle of the west edge. The tree builder builds
the whole tree from the pin, with LVT buffers and a skew bound of 30 ps. The
14 SRAM clock pins are taken off the clock before it runs and hung back on
afterwards, ahead of the flops (SRAM clock pins, below). The steps are given
in Floorplan, clock tree and routing, Clock tree.

The plan was a hand-built trunk to the middle of the strip and a binary tree
to eight taps, with the flow building the leaf trees. Its trial reached the
taps at 278 ps at SS before any leaf, because a stage cost about 45 ps rather
than 36 ps, while the tree builder alone clocked every flop between 283 and
301 ps on the same placement, so the trunk was dropped (Layout runs, run 6).

On the layout of run 14 (Layout runs) the tree gives at SS:

===============================================  ========  =======
figure                                           measured  limit
===============================================  ========  =======
insertion delay to the latest capture point      318 ps    350 ps
the same, late arrival with 5% OCV               343 ps    350 ps
skew over flops and capture points               58 ps     80 ps
===============================================  ========  =======

An arrival here is the rising edge midway between its early and late
arrival, and an SRAM's capture point lies its internal latency after its
pin. The limit reads to every flop and every capture point, so the late
arrival is held to it as well.

These are estimates because the capture points rest on the abstract SRAM
models. The plan shared the skew limit out as follows. About 280 ps of each
path is unshared, and 5% OCV early and late costs about 28 ps of it.

==============================================  =======
share of the skew limit                         ps
==============================================  =======
OCV on unshared paths                           28
SRAM capture points against flops (below)       19
balance of the leaf trees                       33
total                                           80
==============================================  =======

Registers on port paths must lie within 30 ps of the mean arrival at the
registers, because port budgets count from that mean.

SRAM clock pins
~~~~~~~~~~~~~~~

Each macro captures at an internal point that lies a fixed latency after its
clock pin, 70 ps for the 256x128 and 40 ps for the 256x64 (estimate, as the
models are abstract). This latency does not scale with the corner, while the
tree does. At FF the tree's delays are about 0.57 of those at SS.

Take a macro with internal latency L whose clock pin leads the flops by a at
SS. It captures L - a after the flops at SS and L - 0.57a after them at FF. We
choose a so that the two are equal and opposite, which gives a = 2L / 1.57.

=======  ===========  ===============  ================  ================
macro    L (ps)       pin ahead, a     capture at SS     capture at FF
=======  ===========  ===============  ================  ================
256x128  70           89, about 90     19 ps early       19 ps late
256x64   40           51, about 50     11 ps early       11 ps late
=======  ===========  ===============  ================  ================

Balancing the capture points at SS instead (a = L) would leave a 256x128
capturing 30 ps late at FF, which costs hold buffers on all 1,292 SRAM data,
address and control inputs. The flow and sign-off read the macros through
timing views, derived at build time from the kit's, that carry the internal
latency. They stay typical-only, so the 10% derate on them stays.

As built, each column's clock pins hang on one buffer, joined to an early
point of the tree through repeaters at most 80 um apart, with delay cells
added while the pins are still early (Layout runs, run 7). The leads come out
about 20 ps larger than planned, because the mean flop arrival moves later
once the SRAM buffers are timed. On run 8 the capture points lie 24 and 14 ps ahead of the mean flop
at SS and 19 and 12 ps behind it at FF (estimate).

reg_clk and scan
~~~~~~~~~~~~~~~~

``reg_clk`` has its own small tree at the west end, for the register port's
84 flops. Delay buffers at its root bring its mean arrival to within 10 ps of
``core_clk``'s when the tree is built (4 buffers, 286 ps against 294 ps at SS
on run 14), so that the two trees agree in shift mode, when the tester drives
both from one edge. Repair and routing then move ``core_clk``'s flops later,
and on the routed layout ``reg_clk`` arrives 28 ps before them at SS and
16 ps at FF. At 5 ns in functional mode the added latency costs the register
port nothing. Its crossings to ``core_clk`` are the request, acknowledge and
reset flags, each through a two-flop synchronizer. In shift mode both clocks
run from the tester at 10 ns in phase.

Every crossing carries a level that stays until the other side has seen it.
The constraints therefore bound each crossing path to one period of the
receiving clock, without clock latency, and give it no hold check. Each reset
input enters its synchronizers asynchronously and is bounded in the same way
to one period of its own domain. The held address, data and read data are
bounded like the request and acknowledge that they travel with, since they
are taken only after the synchronized level is seen.

Floorplan
---------

The outline is a 4:1 strip between the decode core row to the north and the
memory fabric to the south.

Outline
~~~~~~~

The macros take 12,640 um2:

- four 256x128 of 16.72 by 84.0 um, 5,618 um2,
- ten 256x64 of 16.72 by 42.0 um, 7,022 um2.

With the synthesized cells at 16 sessions (about 7,000 um2), 52% utilization
gives a core of about 37,700 um2. The 4:1 ratio applies to the die, which is
the core with a margin of 2.16 um (8 rows) on every side for the pins. The die
is then about 398.7 by 99.9 um. The synthesis at the chosen ``SESSIONS``
fixes the outline, and it is frozen at RTL freeze.

The RTL was frozen with the RTL of commit 75e04fa. The outline that 52%
starting utilization gave then is kept: a core of 395.12 by 95.31 um (7,317
sites by 353 rows) and a die of 399.44 by 99.63 um. Later RTL changes need a
reason from a report, a review or a failing test.

The core height must hold a macro column (84.24 um), its halo and the north
band. The plan asked for a band of at least 12 um. The 52% outline leaves only
about 9.5 to 10.4 um above the columns, depending on the synthesized cell
area. Macros are never turned by 90 degrees, which the FinFET kit does not
allow, so the columns cannot be laid down instead. We kept 52% and the 4:1
ratio and narrowed the band above the columns. The band keeps its full height
wherever there is no column, and the link registers that do not fit above the
columns are placed in the channels. The derivation and the floorplan check's
lower bound on the band are in Floorplan, clock tree and routing, Height and
the north band.

Macro columns and channels
~~~~~~~~~~~~~~~~~~~~~~~~~~

The macros stand in nine columns on the south edge, each 84 um high:

- four columns of one 256x128 each (command buffer),
- one column of two 256x64 (descriptor table),
- four columns of two 256x64, each column one 64-bit lane of both halves
  (slice buffer).

The command buffer and descriptor table lie west of the centre and the slice
buffer east of it. The central logic between them holds the AXI interface,
the fetcher, the parser, the scoreboard, the scheduler and the register file,
which talks mostly to the central units. The register port and its crossing
lie at the west end, next to the clock and reset pins.

All macro pins sit on the west edge in R0, on M4, with the clock pin at the
top. The columns are oriented so that their pins face the channel with their
logic, using only R0, R180, MX and MY:

- west of the centre a single macro is MY, and in a stacked column the lower
  macro is MY and the upper one R180, so the pins face east,
- east of the centre the lower macro is R0 and the upper one MX, so the pins
  face west.

In a stacked column the two clock pins then meet at the middle of the
column, and one leaf buffer can drive both.

Each pin side carries about 266 signals for an 84 um column (for a 256x128,
138 inputs and 128 outputs). The channel beside it holds the SRAM's input and
read-data registers and its hold buffers:

- 266 scan flops at 0.36 um2, about 97 um2,
- up to five hold buffers an input (estimate) at 0.06 um2, about 40 um2.

At half density that is 3.3 um of width over 84 um. We take a 6.48 um channel
(120 sites) on the pin side, which leaves room for the wires that fan out of
the pins, and a 1.08 um halo all round each column. A column with its channel
is then 25.36 um wide, nine of them 228.2 um. The rest of the core width is
shared out as 8% at the west end, 84% in the centre and 8% at the east end.
The plan gave 28% to the west end for the register file, but the placer drew
the register file to the centre and left that zone almost empty (Layout runs,
run 3).

::

   north: link 0 .............................................. link 7
   +-----------------------------------------------------------------+
   | north band: link registers and completion registers             |
   |reg |CB>|CB>|CB>|CB>|DT>| fetcher, parser,     |<SB|<SB|<SB|<SB| |
   |port|   |   |   |   |DT>| scoreboard,          |<SB|<SB|<SB|<SB| |
   |    |   |   |   |   |   | scheduler, register  |   |   |   |   | |
   |    |   |   |   |   |   | file, AXI            |   |   |   |   | |
   +-----------------------------------------------------------------+
   west (clocks, resets,       south: AXI pins in the middle third
         register port, scan)

The north band carries the link registers. Work items travel east and west
from the crossbar at the centre with one register stage on each side, and
completions return the same way. The band's east-west wires run on M4 and M6,
and also cross the macro columns on M5 to M7, since the macros block only M1
to M4.

Pins
~~~~

==========  ===================================  =====  =====  ============================
edge        pins                                 count  layer  placement
==========  ===================================  =====  =====  ============================
north       ``work_*`` and ``cpl_*`` of link k   164    M5     within eighth k, link 0 west
south       ``axi_*``                            682    M5     middle third
west        ``reg_*``                            79     M4     west edge
west        clocks and resets                    4      M4     ``core_clk`` at the middle
west        ``scan_*``, ``test_mode``            26     M4     west edge
==========  ===================================  =====  =====  ============================

A link's 164 pins at a pitch of six M5 tracks (0.288 um) take 46.9 um of its
49.9 um eighth. The 682 AXI pins at four tracks (0.192 um) take 131 um of the
133 um middle third. Every pin is placed by name in a fixed order, one
pattern for a link that each link repeats at k W/8 (Floorplan, clock tree and
routing, Pins), and the order is handed to the chip with the views
(Libeccio-VFE integration notes).

Power
-----

The grid has M1 and M2 rails along the rows, M5 and M6 straps, and M7 straps
under an M8 and M9 mesh. M8 and M9 carry power only, and signals stay on M1 to
M7. The macros' supply pins are M4 bars across each macro. The core's M5
straps run on over the macros, and a macro grid adds the vias from M4 to M5.

Static IR drop is at most 3% on each rail, 21 mV at the 0.7 V typical corner
at which the drop is checked. The block is fed over its M9 pins, and the chip
grid above them has its own share (Libeccio-VFE integration notes).

==================================  =======  ==========
load                                mW       note
==================================  =======  ==========
four 256x128 at 4 mW                16       estimate
ten 256x64 at 2.5 mW                25       estimate
cells                               40       estimate
total                               81       estimate
==================================  =======  ==========

At 0.7 V the total draws about 116 mA on each rail, and over the 0.0377 mm2
core it is about 2 W/mm2. The macros draw half of it in 14 small areas, so
the M5 straps must take vias onto every M4 supply bar that they cross.

Test
----

Every flop is on a scan chain except the reset synchronizers' flops and the
first stage of each crossing synchronizer. There are 12 chains, balanced so
that the longest is at most 10% longer than the shortest. The layout of
run 14 has chains of 1,062 to 1,063 flops, and one load takes about 10.7 us at
the 100 MHz shift clock. Chains are stitched by placement after the first
global placement, and again leaf by leaf once the clock tree stands, so that
few hops see the skew between two leaves.
ASAP7's scan flop has only an inverted output, so the data inverts along a
chain.

The 80 ``reg_clk`` flops of the register port end the last chain behind a
lockup latch, which absorbs the difference between the two trees in shift
mode. That chain takes the westmost slice of the ``core_clk`` flops, next to
the register port. ``scan_en``
gets its own buffer tree.

Registers that load on an enable are clock-gated. They are the link
registers, the staged frames, the aligner and the register file. Each gate is
a ``clock_gate``, an ICG wrapper whose test enable is ``scan_en``, so every
gate is open in shift mode. The SRAM
wrappers hold ``ce_in`` low while ``scan_en`` or ``test_mode`` is high, so the
macro contents are left alone in test. In functional mode ``scan_en`` and
``test_mode`` are held at 0 by case analysis.

Budgets
-------

=====================================  ===============================  ===============================================
item                                   budget                           derivation and margin
=====================================  ===============================  ===============================================
cells, synthesized                     about 50,000                     16 sessions come nearest (Units)
die                                    4:1 at 52% utilization           macros and synthesized cells (Outline)
north band above the columns           12 um planned                    narrowed to what the outline leaves (Outline)
SLVT share                             at most 25% of cells             allowed only for inverters, buffers and basic
                                                                        two-input gates, 1 to 2% as built
hold buffers                           under 10% of cell area           SRAM inputs up to 380 um2 (estimate), 4.7%,
                                                                        as a line of their own, 2.6% in all on
                                                                        run 14 (estimate)
core_clk insertion                     at most 350 ps to capture        met on the first routed layout (Clocks)
                                       points, at SS
core_clk skew                          at most 80 ps                    28 OCV, 19 SRAM capture, 33 leaf balance
port registers                         within 30 ps of mean arrival
placed setup slack before freeze       no worse than -59 ps             5% of 1.176 ns, with scan, clock gates, OCV
                                                                        and uncertainty
reads in flight                        16 bursts                        3 needed at 40 cycles, enough for 256 cycles
cycles per read beat                   at most 1.0                      one beat a cycle while a beat is due
cycles per work item                   at most 2.0                      one record word read a cycle
unblock latency                        at most 15 cycles                the path in Unblock latency
static IR drop                         3% a rail, 21 mV                 81 mW (estimate), 116 mA a rail
core_rst_n minimum                     32 ``core_clk`` cycles           17 needed
reg_rst_n minimum                      8 ``reg_clk`` cycles             2 needed
=====================================  ===============================  ===============================================

Speed grade at 1.0 GHz
----------------------

The 1.0 GHz grade is the RTL of release 1.1 with ``core_clk`` at 1.000 ns,
for the same slot of the core row. Nothing of the function, the interface or
the cycle counts changes, so the bench figures and their limits above hold
in cycles. The grade's sources are the released ones with the fetch-stop
patch, copied by ``make grade-source``. Its constraints
(``constraints/vfe_1ghz_func.sdc``) differ from the release's in the items
below, and shift mode is the release's.

=====================================  ===============================  ===============================================
item                                   grade                            derivation and margin
=====================================  ===============================  ===============================================
``core_clk`` period                    1.000 ns                         the grade
north delay outside, in and out        400 ps                           470 of 1.176 ns kept as a share, rounded up
AXI delay outside, in and out          451 ps                           530 of 1.176 ns kept as a share, rounded up
resets, crossings into ``core_clk``,   1000 ps, no hold check           one period of the receiving clock
scan ports
mean ``core_clk`` arrival at SS        285 to 315 ps                    within 15 ps of release 1.1's 299.7 ps, so the
                                                                        spine matched to 1.1 still fits
outline, pins, pin order               those of release 1.1             the same slot
SRAM power for IR drop                 4.706 and 2.942 mW               4.0 and 2.5 mW scaled to 1.0 GHz
bench period of ``core_clk``           0.998 ns                         slides 10 ps a ``reg_clk`` period against
                                                                        5.0 ns, in whole picoseconds
added pipeline stage                   only on the completion side or   where the item queue's room check counts it,
                                       before the item queue            so the read-pointer bounds hold
=====================================  ===============================  ===============================================

The grade's flow settings are files by stage in ``flow/vfe_1ghz``, read
ahead of ``flow/settings.tcl``. It needed no RTL change: synthesis at the new
period met timing at placement with +77.7 ps (run 18).

Low-power revision of the 1.0 GHz grade
---------------------------------------

Release 2.1 is the 1.0 GHz grade implemented again for lower power, as a
drop-in for release 2.0. Its RTL, bench, constraints, modes, outline, pins
and pin order are the grade's, and so are the cycle counts above. It differs
in its synthesis, which turns the enables of register banks into clock gates,
and in its layout settings (``flow/vfe_1ghz_lp``, read ahead of the grade's).

=====================================  ===============================  ===============================================
item                                   revision                         derivation and margin
=====================================  ===============================  ===============================================
gate cell in synthesis                 ``ICGx1_ASAP7_75t_R``            the cell of the RTL's own ``clock_gate``
bits behind an inferred gate           5 to 32                          a gate's clock pin loads the tree about as
                                                                        much as four flops; up to 32 a gate drives its
                                                                        bank without a tree of its own
gate cells in layout                   ``ICGx1`` to ``ICGx5``           sized by the tree builder to their loads
gate placement                         at the centre of its bank        the enable is timed at the gate, a leaf or more
                                                                        ahead of the flops
gate test enable                       on the ``scan_en`` tree          every bank shifts in scan mode
power and drop, measured over          9,700 to 17,700 ns of the        inside the sustained phase of the workload run
                                       workload run at 0.998 ns         (8,676 to 18,741 ns)
standard-cell power over that window   at most 13.0 mW                  75% of release 2.0's 17.35 mW on the same window
macro power                            the estimates, 48.24 mW          4 x 4.706 + 10 x 2.942 mW at 1.0 GHz
=====================================  ===============================  ===============================================

Synthesis reads the grade's constraints less the exception on the core
reset's crossing to the reg side (``constraints/vfe_1ghz_lp_synth.sdc``),
because it leaves ungated every enable that lies on a path with an
exception, and the core reset clears most banks. Layout and sign-off read the
grade's constraints whole.

Libeccio-VFE protocol models
============================

The ring protocol, the completion and reference protocol and the register
crossing were model-checked in Murphi before their RTL, and a Python model
gives the expected work items of any scenario. There are three models:

- ``model/messages.m``, the messages between the host, the block, the memory
  fabric and the decode cores, with the register handshake across the two
  clocks and a reset of either domain alone.
- ``model/scoreboard.m``, the scoreboard pipeline cycle by cycle, with its
  tables and only the stalls and bypasses that the specification states.
- ``model/vfe_model.py``, a transaction-level reference model of what is seen
  at the ports and registers, with its tests in ``tests/model``.

``make model`` runs the Murphi models outside CI. The Python tests are
ordinary pytest tests.

Message model
-------------

The model has two sessions, two slots, two pictures, a ring of two entries
(pointers count modulo four), frames of one or two slices, three outstanding
reads and the two staging halves. The decode cores are a pool in which any
slice can complete next. Every step is one message, and a message that a state
does not expect fails an assertion.

- The host writes commands into its ring, rings the doorbell, learns the
  read pointer from the write-back location, and reuses an entry only below
  that value plus the ring size. It disables a session, polls ``STATUS`` and
  ``READ_POINTER`` until the session is idle, rewrites ``WRITE_POINTER`` and
  enables it again.
- The block fetches commands, stages frames into the two halves with a read
  of their records, issues a frame when its references are decoded and its
  picture is not busy, sends its slice items and releases its ring entry once
  the last one has left. Each release is written back, one write at a time.
  A youngest staged frame gives way under the rule of the specification.
- Reads return in request order (one AXI ID). Data for a disabled session or
  a displaced frame is discarded, and one read may return an error.
- The register port is modelled flop by flop. Each clock edge is a step of
  its own, so the two clocks run at any ratio. The request and acknowledge
  cross through two-flop synchronizers, and so do the two peer-in-reset flags,
  on both edges.

The properties are assertions named by what they protect.

.. list-table::
   :header-rows: 1

   * - property
     - check
   * - ownership
     - ``host reuses a ring entry that the block may still read`` when the host
       writes an entry with a read of it outstanding or its records still to
       load, and ``ring entry or records read after release`` when read data
       returns for an entry that the host owns
   * - late completions
     - ``late completion counts down a newer frame's slot``, checked against
       the frame that refreshed the slot, across disable and picture reuse
   * - data
     - ``reference item names the wrong picture`` against the picture of the
       slot in command order, and ``frame issues before its reference is
       decoded`` against the slices that the cores still hold
   * - order
     - issue in command order, and steering of record beats to their frame
   * - register crossing
     - ``reg_ack answers another request`` and ``a register access is
       performed twice`` for each access of the host
   * - progress
     - a liveness property that every written frame can still issue and
       complete, and that the register port returns to idle, from every state

The host's streams are seeded with the review's cases. A constant
``SCENARIO`` selects one seed for each run.

.. list-table::
   :header-rows: 1

   * - scenario
     - session 0
     - session 1
     - events
   * - 0 open
     - one command, any legal fields
     - one command, any legal fields
     - one disable, one read error
   * - 1 IPPP
     - I, P, P on slot 0 (R1)
     - one I frame
     -
   * - 2 reuse
     - E, F and G, where G writes F's picture again
     - one I frame
     -
   * - 3 disable
     - A of two slices, then B with A's picture after a disable (R4)
     - one I frame
     - one disable
   * - 4 resets
     - two I frames
     - none
     - one disable, one core reset and one register reset, crossing flop by flop

The register crossing is modelled flop by flop only in scenario 4. The other
scenarios perform each register access at once, which keeps them small.

Scoreboard model
----------------

The pipeline is the one in Libeccio-VFE specification, Slots, references and
pictures. Every rule firing is one ``core_clk`` edge. The environment chooses
which slice the arbiter takes from the cores, which staged halves finish
loading their records and which commands reach the queue, and everything else
is the pipeline's own logic.

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
   * - t
     - the completion register is matched against the slots and updated, and
       a refresh loaded in the cycle before lands (a refresh beats a
       completion on the same slot)
   * - t
     - the ready stage computes each session's ready bit from the slots as the
       cycle leaves them, but not while its predecessor's refresh is still to
       land
   * - t
     - the pick takes the oldest staged head frame whose ready bit is set into
       the issue register, reads its reference pictures, sets its busy marks
       and adds its slices to the session's slices in the cores
   * - t + 1
     - the picked frame's refresh lands, and the issue register moves into the
       sequencer when the frame before has sent its last item
   * - t + 2 on
     - header, one reference item a cycle, then one slice item every two
       cycles once its records have landed

The tables are the slots (state, picture, count), the slices in the cores,
the busy marks, the two halves with their age, and the command queue. The
scheduler is the one of Libeccio-VFE specification, Scheduling, with a time
slice of one frame.

.. list-table::
   :header-rows: 1

   * - scenario
     - session 0
     - session 1
   * - 0 open
     - two one-slice commands, any legal fields
     - one I frame
   * - 1 IPPP
     - I, P, P on slot 0, three pictures (R1, predecessor wait, same-cycle
       bypass)
     - one I frame
   * - 2 collide
     - A of two slices, then B refreshing A's slot while A completes
     - one I frame
   * - 3 reuse
     - E, F and G, where G writes F's picture again
     - one I frame
   * - 4 give way
     - a frame that names a slot nothing refreshes, then one more
     - two I frames

The same properties hold here, and liveness asks that every frame of a sound
stream issues and completes. The open scenario alone finds faults 1, 5 and 6
below. The predecessor wait, the same-cycle bypass and the refresh that beats
a completion need a third frame, which only the seeds have.

Running
-------

``make model`` builds each run in ``build/models``. It sets ``SCENARIO`` and
``FAULT`` in a copy of the model, generates C with rumur, compiles it with
``-O2 -mcx16`` and runs the verifier. Runs of the fixed design search on four
threads. Fault runs search on one thread, so that each finds the same first
counterexample every time. A fixed run must end with no error, and a fault run
must fail on its named property. The summary goes to
``build/models/summary.txt``.

Idle fields are undefined (slots that are empty, frames not in use, reads not
outstanding, the host's held request). The whole target took about eight
minutes on four threads, most of it compiling 27 verifiers with rumur
2025.02.02.

.. list-table:: Fixed design
   :header-rows: 1

   * - run
     - states
     - seconds
   * - messages, open
     - 428,716
     - 26
   * - messages, IPPP
     - 13,720
     - 1
   * - messages, reuse
     - 15,433
     - 0
   * - messages, disable
     - 43,514
     - 3
   * - messages, resets
     - 605,677
     - 30
   * - scoreboard, open
     - 297,114
     - 65
   * - scoreboard, IPPP
     - 2,730
     - 2
   * - scoreboard, collide
     - 7,296
     - 3
   * - scoreboard, reuse
     - 3,822
     - 2
   * - scoreboard, give way
     - 1,298
     - 0

Each fix was removed in turn (constant ``FAULT``) and the model then fails.

.. list-table:: Fixes removed
   :header-rows: 1

   * - model, fault
     - fix removed
     - fails on
   * - messages 1
     - disable waits for the slices in the cores (R4)
     - late completion counts down a newer frame's slot
   * - messages 2
     - disable waits for outstanding reads
     - host reuses a ring entry that the block may still read
   * - messages 3, scoreboard 5
     - busy marks
     - late completion counts down a newer frame's slot
   * - messages 4
     - ``READ_POINTER`` waits for the frame's last record read
     - ring entry or records read after release
   * - messages 5, scoreboard 1
     - reference pictures read at issue (R1)
     - reference item names the wrong picture
   * - messages 6, scoreboard 6
     - slices counted from the issue
     - late completion counts down a newer frame's slot
   * - messages 7
     - peer-in-reset flags and the minimum reset lengths (R5 as first planned)
     - a register access is performed twice
   * - messages 8
     - request to the core dropped at the acknowledge (R5 as first fixed)
     - a register access is performed twice
   * - messages 9
     - minimum reset lengths
     - a register access is performed twice
   * - messages 10
     - none, adds the check that ``reg_ack`` is low for all of a core reset
     - reg_ack is low while the core domain is in reset
   * - scoreboard 2
     - predecessor's refresh lands before the next frame is judged
     - reference item names the wrong picture
   * - scoreboard 3
     - ready stage sees the refresh of the same cycle
     - frame issues before its reference is decoded
   * - scoreboard 4
     - a refresh beats a completion on the same slot
     - reference item names the wrong picture
   * - scoreboard 7
     - youngest staged frame gives way
     - liveness of the sound session

What the models found
---------------------

**Busy marks must cover a frame that has issued but not sent its slices.**
With the slices counted as they leave, frame F issues while an older frame
still has one slice in the cores. That slice completes before F's first slice
leaves, the count returns to 0 and the busy marks clear, F's own mark with
them. Frame G, which writes F's picture, is then ready, issues and refreshes a
slot with that picture, and F's completion counts it down. The specification
now clears the marks only when the session has no slice in the cores and no
frame in the splitter, and notes that an issue in the cycle in which the
count returns to 0 keeps its marks. The models count a frame's slices from its
issue, which is the same rule.

**The request to the core side must fall when the acknowledge is seen.** With
the peer-in-reset flags of R5 but a request that follows ``reg_req`` until the
host lowers it, the model still finds a double access. The host holds its
request across a core reset, the core side performs it again after the reset,
and the port forwards the next request while the core side still sees the old
one high. The core side then performs the new access on the stale level and
once more after the gap. The register port therefore lowers its request to the
core side when the synchronized acknowledge arrives, and takes a new request
only once the synchronized acknowledge is low.

**An acknowledge can reach the host after a core reset has started.** With
both edges of the peer flag synchronized, the acknowledge of an access
performed just before the reset can rise at the reg side before the flag
arrives. The access was performed, so its read data must still be valid, and
the core side's read-data register has no reset. Libeccio-VFE interface,
Resets now bounds ``reg_ack`` to four ``reg_clk`` cycles after ``core_rst_n``
falls. Run messages 10 keeps the strict check and shows the case.

**A masked acknowledge falls before the host lowers its request.** The host
may then raise its next request at once. The model takes the host to be
synchronous to ``reg_clk``, so each level of ``reg_req`` lasts at least one
edge and the port sees the low phase. A host that could lower and raise
``reg_req`` between two edges would get the old acknowledge.

**Each reset must last until the other domain has seen it.** A reset of the
reg side that ends before the core side has seen the request fall lets the
next request run into the old level, and the access is performed twice. The
minimum lengths in Libeccio-VFE interface, Resets (32 ``core_clk`` and 8
``reg_clk`` cycles) cover this. The model states it as a guard on the end of
each reset.

**A write handed over before a core reset can land after it.** A doorbell in
the core side's synchronizer when ``core_rst_n`` falls is performed after the
reset, and leaves an idle session with a stale ``WRITE_POINTER``. This is
harmless while the session is idle, and the driver must write
``WRITE_POINTER`` before it enables a session after a core reset.

**The drain must wait for reads as well as completions.** A disable that ends
on the slice count alone lets the host take its ring back while a command read
is still in flight. The drain also waits for a pending write-back, so that the
host's last view of the read pointer is final.

**The predecessor wait and the same-cycle bypass are both needed, but only
because of the issue register.** Without a register between the pick and the
sequencer, the next frame of a session cannot be picked within two cycles of
its predecessor, and neither rule is ever exercised. With it, the next frame
can be picked in the cycle after its predecessor. Judged too early it reads
the old picture of the slot, and judged on stale slots it issues before its
reference is decoded. The RTL forces the issuing session's ready bit to 0 for
the issue cycle instead, which covers both cases at the cost of one cycle.

**A session blocked for good must not keep both halves.** A stream whose
frame names a slot that nothing refreshes holds both halves, because a blocked
frame is named when no session has a ready one. Without the give-way rule the
other session never runs.

Decisions
---------

These were needed to write the models and are not all stated elsewhere.

- The host is synchronous to ``reg_clk`` (each level of ``reg_req`` lasts
  one edge or more) and writes its memory before the doorbell.
- After a core reset the host driver restarts every session it uses, and
  repeats no access that was open at the reset.
- A time slice counts the frames named for the session during its turn.
- A malformed command stops its session when it reaches the queue head, and
  frames already staged still issue. A read error drops them.
- ``decode_error`` stays set until the session is enabled again. The
  specification settled on this after the models were written, and the models
  do not hold the bit.
- A write-back error sets ``AXI_ERROR`` only, and the host then learns the
  read pointer from ``READ_POINTER``.

What the models leave out
-------------------------

- Sizes. Both models use two sessions, two slots, two or three pictures and
  one or two slices. The message model has a ring of two entries, so the
  command queue is two deep, and every command burst carries one command.
- The message model's open scenario has one command a session, and the other
  seeds fix the command fields. The flop-level register crossing is checked
  only with two frames and no read error, and the other scenarios perform a
  register access in one step.
- The host's poll reads ``STATUS`` and ``READ_POINTER`` in one access.
- The message model has no work-item links. Items of a frame are sent in
  order by construction, and the order on each link is left to the
  testbench. Slices of one frame leave in order, and the read lead and
  ``axi_rready`` back-pressure of the halves are not modelled.
- Malformed commands and decode errors are only in the Python model.
- The scoreboard model's open scenario has two one-slice commands in one
  session. It has a fixed time slice of one frame and no disable. Its
  record loads and command arrivals are free inputs, not the fetcher.
- No model has descriptors. The scoreboard and message models check the
  picture of each reference item, and the Python model its descriptor.

Bench cases
-----------

Each counterexample is a case for ``vfe_tb``. The steps are in host and port
terms. Completions are held back by the bench's cores where a case needs it.

#. **Busy marks cleared early.** One session: E (picture 1, refreshes slot 1,
   1 slice), F (picture 0, refreshes slot 0, 1 slice), G (picture 0,
   refreshes slot 1, 1 slice). Hold E's completion until F's header is seen,
   release it before F's slice item is taken (hold ``work_ready`` low), then
   hold F's completion. G must not issue before F's completion, and the slot
   that G refreshes must stay pending until G's own completion.
#. **Picture reuse.** The same stream with no hold on E. G waits until F's
   completion has arrived.
#. **Disable with completions outstanding (R4).** A (picture 0, refreshes
   slot 0, 2 slices). Let one slice item go and hold its completion. Disable,
   check that ``STATUS.draining`` is 1 and that an enable is refused, release
   the completion, poll until idle, write ``WRITE_POINTER`` and enable. Then
   B (picture 0, refreshes slot 0, 1 slice) and C (picture 1, references slot
   0). C must wait for B's completion.
#. **Disable with a read outstanding.** Ring a command and disable in the
   cycle after its read address is taken. ``STATUS.draining`` must stay 1
   until the read data has returned, and the data must be dropped.
#. **Release before the records are read.** One frame whose records arrive
   late (delay the memory model's answer to the record read). ``READ_POINTER``
   and the write-back must not advance until the frame's last record has been
   read for splitting.
#. **Next frame staged while its predecessor is blocked (R1).** I, P, P on
   slot 0 with distinct pictures, completions held until the third frame is
   staged. Each reference item carries the picture of the frame before.
#. **Next frame picked in the cycle after its predecessor.** The same stream
   with the predecessor's completions returned before it issues, so that both
   frames are ready back to back. The second frame's reference must name the
   first frame's picture and wait for its completions.
#. **Refresh and completion on one slot.** A (picture 0, refreshes slot 0, 2
   slices), B (picture 1, refreshes slot 0, no references) and C (picture 2,
   references slot 0). Return A's last completion in the cycle in which B
   issues. C must name picture 1 and wait for B's completion.
#. **Blocked session holding both halves.** Session 0's first frame names a
   slot that nothing refreshes, and it has a second frame. Start session 1
   once both are staged. Session 1's frames must issue.
#. **Acknowledge at a core reset.** Read a register and assert ``core_rst_n``
   in each of the four ``reg_clk`` cycles after the core side takes the
   request. An acknowledge that rises must carry the register's value, and
   the next access must return its own data.
#. **Request held across a core reset.** Keep ``reg_req`` high for 20
   ``reg_clk`` cycles after ``reg_ack`` rises, assert ``core_rst_n`` in that
   time, then lower ``reg_req`` and start a write at once. The write must be
   performed once, and its acknowledge must not come from the first access.
#. **Short register reset.** Assert ``reg_rst_n`` for the minimum 8
   ``reg_clk`` cycles while the core side holds its acknowledge, and start an
   access in the first cycle after the reset. It must be performed once.

Reference model
---------------

``model/vfe_model.py`` follows Libeccio-VFE interface and the scheduling of
Libeccio-VFE specification. It builds the memory from the scenario (commands
and records in their byte formats), decodes them again, and runs until
nothing can move. Its steps are fetch, the malformed check at the queue head,
give way, issue, staging, write-back, one completion, and then the next host
event. Every slice item leaves in the step that issues its frame, so unsent
slice items are not modelled.

``python3 model/vfe_model.py CASE.json`` prints each session's items in short
form and its registers.

.. list-table:: Scenario keys
   :header-rows: 1

   * - key
     - meaning
   * - ``sessions``
     - a list of sessions with ``ring_base``, ``ring_size``, ``writeback``,
       ``time_slice``, ``enable`` and ``commands``. A command has the fields of
       a frame command, and ``records`` (a list of record fields) or none, for
       a pattern of the session, frame number and slice index.
   * - ``completions``, ``completion_order``
     - ``lazy`` (completions only when nothing else can move, the default) or
       ``eager``, and ``in_order`` or ``reverse``
   * - ``hold_completions``
     - sessions whose completions wait for a ``release`` event
   * - ``events``
     - host actions in order, each when nothing else can move or after a
       session's Nth issue: ``disable``, ``enable``, ``write`` (a register),
       ``commands``, ``hold``, ``release``, ``completion`` and ``snapshot``
   * - ``read_errors``, ``write_errors``, ``decode_status``
     - addresses whose reads fail, sessions whose write-backs fail, and
       completions with a non-zero status
   * - ``expect``
     - what the tests compare with the model's output

The output gives each session's work items with every field and the 128-bit
value, the issue order, the final registers, the write-back values, a trace
of staging, give way, issue and completion, and the snapshots.

The cases in ``tests/cases`` are R1 (IPPP staged while blocked), R2 (128
slices and one slice at offsets 0 and 16), R4 (disable with completions
outstanding), picture reuse, time slices of one and two frames, give way,
errors and stray completions, register writes while a session is busy and
idle, and work-item bits worked out by hand. Every
case is also checked for reference pictures and descriptors in command order,
issue order and growing write-backs.

We broke the model on purpose in a scratch copy and ran the tests.

.. list-table::
   :header-rows: 1

   * - model broken
     - tests that failed
   * - reference pictures taken when the frame is staged
     - 4 of 46 (R1 and picture reuse expectations, references in command order)
   * - busy marks ignored
     - 2 of 46 (picture reuse)
   * - enable accepted while the session drains
     - 1 of 46 (R4 snapshots)

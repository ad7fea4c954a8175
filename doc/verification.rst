Libeccio-VFE verification
=========================

The top-level testbench ``vfe_tb`` (``tb/vfe_tb.sv`` and the files it
includes) is written from Libeccio-VFE interface alone. It drives every port
of ``vfe`` with models of the neighbours, predicts every work item, pointer and
status value from its own model of the sessions, and fails on the first
difference. Each run ends with ``BENCH PASS`` or ``BENCH FAIL``, and prints its
figures as ``FIGURE name value`` lines.

The testbench
-------------

The bench contains the following parts, all in ``core_clk`` or ``reg_clk``
cycles of their own domain:

- Clocks. ``core_clk`` runs at the period given by ``+period_ns`` (1.176 ns
  when it is missing) and ``reg_clk`` at 5.0 ns, starting 0.737 ns later, so
  that the edges of the two clocks slide along each other.
- Memory fabric. A sparse AXI memory answers each read burst 40 cycles after
  its address is taken, one beat a cycle, in order. It takes the data when the
  address is taken, so data still due after a ring is rewritten is the old
  data. Write responses follow two cycles after both halves of a write.
  Back-pressure runs stall ``arready``, ``awready`` and ``wready``, leave gaps
  in ``rvalid`` and delay ``bvalid`` at random. Error runs answer one chosen
  burst with SLVERR, DECERR or a wrong ID.
- Decode cores. Core k takes work items on link k and answers each slice item
  with a completion on completion link k after a random delay. The reserved
  top byte of each completion is random. A test can hold back the completions
  of chosen sessions, stall chosen links, and send stray completions.
- Host. The host programs sessions through the four-phase register port
  (request driven on the falling edge of ``reg_clk``, acknowledge sampled on
  the rising edge), writes commands and records into memory, rings the
  doorbell after a random number of commands (so command bursts start
  anywhere in a ring) and refills each ring from the read pointer that the
  block writes back. As soon as the write-back releases a command, the host
  overwrites its ring entry with a command of opcode 0 and its records with
  garbage, so a block that reads them again fails.
- Resets. The fabric and the cores are reset with ``core_rst_n``, and the
  host's request with ``reg_rst_n``.

Every run starts with both resets asserted. All stimulus comes from one
random generator seeded by ``+seed`` (1 when it is missing), and record
contents are a hash of the frame and slice numbers, so the checker needs no
copy of them.

What is checked
---------------

The model keeps, for every session, the eight reference slots (state,
picture, count), the descriptor of each picture, the busy marks, the count of
slices in the cores, the ring, the commands in command order and the frames
that have issued. A frame issues in the cycle in which its header first shows
on any link. The design decides a few cycles earlier, and completions reach
the model a few cycles before they reach the design, so a frame that the
design may issue is always ready in the model as well.

- Work items. Every bit of every item is compared: the header with the
  command's fields, each reference item with the slot's picture as the slot
  stands at issue and that picture's latest descriptor, and each slice item
  with the fields of its record. Other bits must be 0.
- Order. Frames of one session issue in command order. On every link the
  items of a frame come as header, references in slot order, then slices.
  Header and reference items reach all eight links, and each slice item
  exactly one link, with each slice index once and the last flag on the last.
- Issue rules. A frame issues only with every referenced slot decoded, with
  its output picture not busy, from an enabled session without an error, and
  never when malformed. A picture is busy from the issue of a frame that
  writes or references it until all slices of the session's issued frames
  have completed.
- Progress. Every frame that can issue does issue. A run waits at most a
  stated number of cycles for its traffic to finish, and then lists the
  frames that are stuck with their slots and load state.
- Read pointer. In the bench of release 1.0, every ``READ_POINTER`` read and
  every write-back value may count a command only if its frame has issued
  (its header has shown on a link) and at most 32 of its slice items are
  still to be taken. That reads the rule more narrowly than the block
  releases frames (Release 1.1 bench, below). Write-back values must grow, be
  zero-extended, and end at the number of finished commands, and
  ``READ_POINTER`` must read the same.
- AXI. Reads of 1 to 16 beats of 32 bytes, aligned, INCR, within a 4 KB line,
  with ``AXI_CONTROL.id``, at most 16 outstanding, and only from a ring or a
  record area of a programmed session. Single-beat writes to the write-back
  address with the four strobes of that address, one at a time, and
  ``bready`` high outside reset. Every valid output holds its data until
  ready, on AXI and on the work-item links.
- Registers. The register map (reset values, writable bits, read-only and
  unmapped addresses, address bits 1:0), ``STATUS`` after enable, disable,
  drain, errors and decode errors, the refused enable while draining, ring
  registers ignored while the session is not idle, ``STRAY_COUNT`` with its
  saturation and clear, and ``AXI_ERROR`` with the session of the first error.
- Resets. From the moment a reset is asserted, every valid and ready output
  of its domain is low, checked 20 ps after the reset falls and at every edge
  while it is low. ``reg_ack`` is low during ``reg_rst_n``, and falls within
  four ``reg_clk`` cycles of ``core_rst_n`` falling. ``reg_ack`` never rises
  without a request, and the first access after each reset returns its own
  data.

A session may still show new frames for 48 cycles after its disable is
acknowledged, or after the failing beat of one of its reads is taken, since
the design decided on them earlier. After that no new frame of the session may
issue. Slice items of frames that had issued may still be taken, but are no
longer required: a frame may issue while its last records land, and the
records of a failing read are discarded.

Figures
-------

The workload run measures both rates while the workload is sustained: from
the cycle in which every stream has commands in its ring until the host has
placed the last frame of some stream. The latency run prints the worst of its
cases.

==========================  ======================================================  =====
figure                      window as measured                                      limit
==========================  ======================================================  =====
``cycles_per_read_beat``    cycles in which the oldest outstanding burst has a      1.0
                            beat due (40 cycles after its address was taken),
                            over the beats accepted in them
``cycles_per_work_item``    cycles in which every ``work_ready`` is high and a      2.0
                            ready frame is staged, over the items taken in them
                            (a broadcast item counts once)
``unblock_latency_cycles``  from the cycle in which the unblocking completion is    15
                            taken to the first cycle of ``work_valid`` with the
                            header of the frame that it unblocks
==========================  ======================================================  =====

The bench cannot see inside the block, so a frame counts as staged once its
last record beat has been accepted, and as ready once its references are
decoded and its picture is free in the model. A frame that is splitting (its
header shown and items still due) keeps the window open as well. The refill
run prints ``refill_cycles_per_work_item`` by the same window and
``refill_longest_wait_cycles``, the longest run of cycles with a fetched,
ready frame waiting and no item taken.

Runs
----

Runs are chosen by plusargs. ``+period_ns`` is added to each.

.. list-table::
   :header-rows: 1
   :widths: 18 34 30 18

   * - plusargs
     - drives
     - checks in particular
     - covers
   * - ``+test=workload``
     - 16 sessions, 40 frames each, slice counts 4 to 24 a stream, up to
       three references, time slices 1 to 4, AXI ID 9, rings kept full
     - the two rate figures, all items and pointers
     - interface, Figures measured by the testbench; review R3
   * - ``+test=latency``
     - eight cases, one at a time: a frame blocked on a reference, on two
       references, or on a reused picture, with its records loaded
     - ``unblock_latency_cycles`` at most 15
     - interface, Figures; specification, Unblock latency
   * - ``+test=backpressure +seed=1``, ``+seed=2``
     - eight sessions, random stalls on every AXI channel and link, long and
       random decode delays, all links stalled for 400 cycles, held sessions,
       pictures reused from a pool of 12
     - everything, with no deadlock
     - every port's handshake; review R3 and S3
   * - ``+test=errors``
     - the register map of every session; five malformed commands; SLVERR,
       DECERR and a wrong ID on reads, also on 24 record reads at random
       moments of another session's traffic; SLVERR and a wrong ID on write
       responses; decode statuses with bit 7, 0 or 4 set on three sessions;
       stray completions, also 65,600 of them; global registers read and
       written with ``reg_req`` held 12 ``reg_clk`` cycles past ``reg_ack``
     - ``reg_ack`` high until ``reg_req`` falls; ``STATUS`` error codes 1 and 2, ``AXI_ERROR`` and its first session,
       kept over other global writes, ``decode_error``, ``STRAY_COUNT``
       saturating at 65,535, re-enable after an error, the other session's
       frames all issued in order
     - interface, Registers and Errors
   * - ``+test=stream``
     - an IPPP stream that stages the next frame while its predecessor waits;
       frames of 128, 127, 2 and 1 slices at record offsets 0, 16, 32 and 48;
       a reused picture and a referenced picture, then a reused picture in
       all 16 sessions at once; two sessions with time slice 4 and two with
       time slice 0; a 128-slice frame with its links stalled, then a
       4-slice frame with its links stalled; every other session disabled
       and enabled again while the 128-slice split is held
     - every reference item; sessions idle and enabled again while another
       splits; issue order A0 to A3, B0 to B3, A4 to A7, B4 to
       B7, and single frames in turn for time slice 0; no issue while a
       picture is busy; ``READ_POINTER`` held while records are unread, and
       advanced once all four are read
     - review R1, R2, S2, S3 and S6
   * - ``+test=disable``
     - disable with completions outstanding, with a read outstanding and with
       a write-back outstanding; enable while draining; stale completions;
       re-enable with new ring contents; all 16 sessions disabled with every
       slot pending, then stale completions and re-enable, in eight rounds
       that each probe one slot per session
     - ``draining`` until the last completion, read and write response; the
       refused enable; empty slots after re-enable; no stale command or record
     - review R4 and S1; interface, Session disable
   * - ``+test=refill``
     - 16 sessions with two frames each, then 14 more written into every
       ring while the first ones split; then every session advances behind
       a write response of session 3 held for 3,000 cycles
     - work-item rate and the longest wait while the command buffers fill;
       the 15 write-backs that follow in round-robin order from session 4
     - review R10
   * - ``+test=displace``
     - two blocked frames staged, their records in flight, then a frame of
       another session becomes ready
     - the younger frame gives way, its records are read again, all items
       correct
     - review L2; interface, Scheduling
   * - ``+test=core_reset``
     - core reset at a random moment in traffic with each port busy in turn
       (AR, R, AW, W, B, work links, completion links, register port), at
       its minimum length; then a reset at every ``core_clk`` step of a
       register write and a register read; a reset after slots were filled
     - outputs low at once; a stray completion in the first cycle after the
       reset and a register read in the first ``reg_clk`` cycle; a held
       access performed once after the reset, or its data from before it;
       empty slots after the reset
     - review R5, R6 and S4; interface, Resets
   * - ``+test=reg_reset``
     - register reset at random moments while the host rings doorbells, and
       at every ``core_clk`` step of a register write and read
     - traffic unaffected; no late acknowledge; a cut write either lands or
       not
     - review R5 and S4; interface, Resets
   * - ``+test=both_resets``
     - both resets together, core first and register first, mid-traffic,
       and at every step of a register write
     - as for each reset alone
     - review R6 and S4; interface, Resets

Every run lasts well under a second of processor time, so the twelve runs
together stay far below the 40 seconds that sign-off allows.

Release 1.1 bench
-----------------

Release 1.1 keeps ``tb/`` as released and changes the bench by the patch
``eco/fetch_stop/bench.patch``, which make applies to a copy of the sources
together with the RTL change (``make eco-source``). The twelve runs stay the
same, and three things change.

- Stopped record fetch. The ``disable`` and ``errors`` runs end with two
  directed windows each. A frame of two slices issues while its record fetch
  waits behind two command bursts of another session on a held ``arready``,
  and its session is then disabled or its next command read gets SLVERR.
  Record reads are delayed so that any stale beats land in the half that the
  other session's next frame takes: after that frame has issued (a two-slice
  frame), or as the last beats that let it issue (a six-slice frame). The
  normal checks of every slice item then catch stale records.
- Read pointer. A passed frame must have had all its record beats taken.
  The pointer may lead the headers shown on the links by at most three
  frames, and at most 28 slice items of the frames that it has passed may
  still be untaken (Libeccio-VFE specification, Fetching and the read
  pointer). Two phases of ``stream`` stall every link and reach both bounds.
- Register handshake. The check samples ``reg_ack`` before each rising edge
  of ``reg_clk``, while the host acts after it, so a change of ``reg_ack``
  is now judged against the request that stood at the edge where it
  changed. The released bench compared it with the request of the edge
  after, and stopped with "reg_ack fell while reg_req was still high" on
  some seeds although the handshake was correct.

On the released RTL with this bench, ``disable`` and ``errors`` fail at
their first window for every seed. With ``+seed=1`` the first errors are:

- ``disable``: ``slice item on link 3 is 39d3a4c5493adb3458ddb68ebc030063,
  expected ca5f0e0d67e78129c211421ba8030063 for frame 273 (session 6,
  command 9, picture 3, refs 00, refresh 01, 2 slices)`` at cycle 102,604.
- ``errors``: ``slice item on link 1 is d781d47e6ead43fbeb80c334800300f3,
  expected 01c6d2dc20eda212f12589ae400300f3 for frame 668 (session 15,
  command 0, picture 3, refs 00, refresh 01, 2 slices)`` at cycle 125,759.

The second windows fail alike when the run goes on past the first error
(``+errors=200``): frame 276 of session 9 and frame 672 of session 14, both
of six slices, whose records were completed by a stale last beat.

``scripts/bench_sweep.sh`` runs chosen runs over a range of seeds on any copy
of the sources, and ``make eco-sweep`` does so on the patched copy. The
results of the sweeps on the patched sources:

============================================================================  ==========  ===================
runs                                                                          seeds       result
============================================================================  ==========  ===================
``disable``, ``displace``, ``stream``, ``errors``, ``backpressure``           2 to 300    1,495 of 1,495 pass
``backpressure``, ``errors``, ``stream``                                      301 to 400  300 of 300 pass
the other six runs                                                            2 to 100    594 of 594 pass
============================================================================  ==========  ===================

The same first sweep on the released RTL fails 598 runs, every ``disable``
and ``errors`` seed, each at its first window. The seeds on which the
released bench had failed (``backpressure`` 15, 20, 23, 25, 35, 39, 46, 64
and 65, ``errors`` 54, ``stream`` 129, 171, 188 and 260) pass. CI runs seeds
2 to 11 of the first row.

The RTL change carries an assertion that a record fetch never starts and
ends in one cycle. It never fired in these runs, and a copy in which the
assertion was made false stopped the first run with ``Assertion failed``.
What stays weak:

- The bench sees record beats arrive, not the splitter's read of them, so a
  displaced frame's first, discarded delivery counts as arrived for the
  pointer check.
- The phase that reaches 28 items depends on the bench taking exactly one
  more item after it stalls the links; that held on all 299 seeds.
- The windows use fabric delays of up to 490 cycles on single reads.

The 1.0 GHz grade's bench
-------------------------

The 1.0 GHz grade is judged by the bench of release 1.1 unchanged, on the
grade's copy of the sources (``make grade-source``). Its design file gives
``core_clk`` a bench period of 0.998 ns against ``reg_clk``'s 5.0 ns, so that
the two clocks' edges slide by 10 ps every ``reg_clk`` period. At 1.000 ns
they would keep one phase for the whole run. The bench's precision is 1 ps,
and at 0.999 ns the half period of 0.4995 ns is rounded, so the clock runs at
exactly 1.000 ns. A probe that timed every edge measured that.

The probe (``scripts/reset_window_probe.sh`` with the monitor
``tests/probes/reset_window_tb.sv``, run by ``make grade-reset-window``)
builds the bench around a monitor that watches the register crossing by
name. For each reset that the ``core_reset``, ``reg_reset`` and
``both_resets`` runs assert, it reports the phase of the register transfer
that the reset hit. The window of review row R5 is open while the core
side's acknowledge is high and the register behind ``reg_ack`` is still
low, so the acknowledge is on its way through the reg-side synchronizer.
Its mirror is open while the request is high and the core side has not yet
seen it. The probe fails when no ``core_rst_n`` fall lands in the R5 window.

====================  ======================================  ==============
bench period          ``core_rst_n`` in the R5 window alone   reg-side window
====================  ======================================  ==============
0.998 ns (the grade)  23: 11 reads, 12 writes; 2 before the   4
                      first ``reg_clk`` sample, 10 in the
                      first stage, 11 in the second
0.999 and 1.000 ns    21: none before the first sample        4
1.176 ns (1.1)        23: 1 before the first sample           2
====================  ======================================  ==============

``both_resets`` puts 13 more ``core_rst_n`` falls into the same state at
0.998 ns, with ``reg_rst_n`` falling in the same instant, which the review
row does not ask for. A selection of runs in which no ``core_rst_n`` falls
inside a transfer (``latency`` alone, or ``reg_reset`` alone) makes the
probe fail, as it should. The probe shows where the resets land, and the bench's own checks
judge what the design does there.

The grade's sign-off run recorded in ``runs/signoff.csv`` passed all twelve
runs at 0.998 ns, with 1.0 cycle a read beat, 1.339 cycles a work item and
12 cycles of unblock latency. A sweep of seeds 2 to 100 of ``disable``,
``displace``, ``stream``, ``errors`` and ``backpressure`` at 0.998 ns
(``make grade-sweep``) passed 495 of 495 runs, and CI runs seeds 2 to 11.

At exactly 1.000 ns the workload gave 1.424 cycles a work item against
1.339 at 0.998 ns, with the same RTL and bench. Only the phase of the two
clocks differs, so the rate depends on how the host's register accesses
fall against ``core_clk``. We did not trace it further.

What stays weak:

- Every in-transfer reset of the bench is timed from the rise of
  ``reg_req``, which the probe saw on a ``core_clk`` edge in every case,
  although the host sets it after a ``reg_clk`` edge. The slide of the two
  clocks moves the resets against ``reg_clk``, but we did not find why
  ``reg_req`` rises there.
- The probe was not run against a changed RTL.

Running the bench
-----------------

``tb/run.sh`` builds the bench with Verilator into ``build/tb`` and makes
every run, four at a time, printing each run's verdict, time and figures.
Names such as ``test=latency`` pick single runs. Two plusargs help when a run
fails: ``+trace`` prints every read, write-back, issue, register access and
acknowledge edge, and ``+errors=N`` lets the run go on to N errors.

The low-power revision's checks
-------------------------------

The low-power revision has the grade's RTL, design file and bench, so the
grade's function checks, probe and seed sweep stand for it too. The sign-off
runs the bench on the revision's own netlist (gatesim), and its equivalence
and RTL checks compare the netlist with clock gates against the grade's RTL,
taking the gates as enables. The project's equivalence check proves the
placed netlist against the RTL with synthesis's hints.

Inferred gates bring one hazard that none of these can see, since they all
hold ``scan_en`` at 0: a gate whose test enable is not on ``scan_en`` stops
its bank in shift mode whenever its enable is low. ``scripts/check_clock_gates.py``
(``make lp-gates``) follows the ``scan_en`` tree through buffers and pairs of
inverters and fails on any gate whose test enable lies elsewhere. Its tests
cover a tie-off, an inverter, another port and an open pin, and it failed
on the revision's routed netlist with one test enable tied to 0. The scan
shift check alone did not fail on that netlist, because that gate's enable
stayed high through the shift (run 23).

Release 2.2's checks
--------------------

Release 2.2 has the revision's netlist, so the grade's function checks and
the revision's gate check stand for it, and the sign-off runs the bench on
its routed netlist with the spares in. Spares add three hazards of their
own, each with a check:

- A spare moved, resized, flipped, unfixed or gone, an input off its tie or
  on another island's, a tie driving logic, or a spare output with a load.
  ``scripts/check_spares.py`` compares each stage's DEF with the insertion's
  record, and its tests fail on each of these.
- A spare flop clocked by the tree, or a real flop left off the chains under
  cover of the spares. The placement's constraint check, the floorplan check
  and the scan shift check accept only spare flops whose clock is on their
  own island's TIELO, and their tests fail a clocked spare flop and one
  checked without the spare record.
- A metal-only change that misses timing or moves a cell. The stage times
  both modes at SS and FF on its own extraction and stops on a miss:
  ``tests/probes/metal_miss_fails.sh`` detours release 2.2's worst setup
  path through two buffers of the island at the west end, and the stage
  stopped at -289.5 ps of setup. It also compares every cell before and
  after the routing and stops on a difference. That comparison was never
  seen to fail, since no edit can move a cell. The trial (run 27) passed the
  whole sign-off of a scratch level with ``base_layers`` kept, the clock
  report with its new sink and the scan shift check with the longer chain.
- A timing model that reads better than flat timing through the adders'
  output-to-output arcs. The hand-off's read-back failed on release 2.2's
  model, 11.7 ps at ``cpl_valid[4]``, and passed at all four levels once
  ``scripts/model_arcs.py`` had moved the losing ports' tables (run 29). Its
  tests fail on a slack that rises with the arcs, a loss at a port timed by
  a path delay, a port or arc missing from the model and an unreadable
  table, and show that a model with no loss is copied byte for byte.
- Two hand-offs that differ. ``make handoff-compare`` failed on a copy of
  release 2.1's views with one model edited and one removed, and the tests
  of ``scripts/compare_gds.py`` fail on a moved vertex, another layer, a
  renamed structure, a missing record and a cut file.

Release 2.2.1's checks
----------------------

Release 2.2.1 has its own sources and bench (``eco/wait_records``), whose
notes give the bench's runs and checks. They run under the level's
configuration in CI (``make ci-wait``: lock, design, bench, coverage and
mutants) and in the whole sign-off, which also runs every bench run on the
routed netlist. The edit list is never trusted: the level's ``equiv`` check
proves the routed netlist against the changed sources' own synthesis and
its ``rtl`` check against the changed RTL, register by register.

- A frame whose header leaves before its last record beat with the bit set.
  The bench's record order check fails the run, and with the bit at 0 it
  counted 5 of 8 early headers in the directed case.
- A run that meant to set the bit and did not. Every write of
  ``AXI_CONTROL`` in such a run must carry the bit, and the bit is read back
  at each checkpoint. ``tests/faults/wait_records_dropped_write.patch`` drops
  it from one write, and the bit-set reset run then fails.
- A mutant of the changed lines. The sign-off's draw hit none of them, so
  nine were made by hand (reset value, lost reset, write decode, the bit
  loaded as 0 or 1, read-back, load on a read, early term unmasked and
  inverted), and each fails a run.
- An edit that leaves a net undriven or unread, a flop on a clock gate's
  leaf, or a chain taken from the flop's logic net. The stage's edit reading
  stops on each, and ``tests/metal`` fails with each fix taken out.
- A change on a base layer. ``make wait-masks`` compares 2.2.1's GDS with
  2.2's layer by layer and fails on any layer but metal and via, or on a
  moved cell; its tests fail on a gate shape, a moved cell and a cut file.

Release 2.3's checks
--------------------

Release 2.3 runs the bench of release 2.2.1 with the repair's bench patch
(``eco/repair/bench.patch``), which adds six directed tests to four of the
twelve runs. Each test starts from both resets with the bench's defaults, so
none depends on the test before it. Every one fails on release 2.2.1's
sources at 1.176 and 0.998 ns and passes on the repaired sources (run 33).

.. list-table::
   :header-rows: 1
   :widths: 18 22 40 20

   * - test
     - run
     - drives and checks
     - covers
   * - ``read_error_stop``
     - ``latency``; ``disable,displace`` with the bit set
     - twelve frames of 16 to 40 slices queued in one session, SLVERR on the
       second or the first record burst of a staged frame or on a command
       burst; no read of the session 8 cycles after the error beat, no frame
       issued after the 48-cycle grace, ``READ_POINTER`` and write-backs
       held short of the failing frame, ``STATUS`` and ``AXI_ERROR``
     - interface, Errors; Fetching and the read pointer
   * - ``error_issue_race``
     - ``latency``
     - SLVERR on a command read placed at seven offsets around the cycle in
       which a ready three-slice frame of the session would issue; no header
       of the session later than the take-up of the error beat plus the
       header's latency to the port (5 cycles, measured in the test), and no
       such frame passed by ``READ_POINTER``
     - interface, Errors
   * - ``discarded_error``
     - ``backpressure +seed=2``; ``disable,displace`` with the bit set
     - SLVERR on a command read of a session disabled while the read was
       outstanding (``AXI_ERROR`` only), and on the record read of a frame
       that gave way (``AXI_ERROR`` and ``error_code`` 2, nothing more of
       the session issued)
     - interface, Errors
   * - ``drop_other_reads``
     - ``backpressure +seed=2``
     - a blocked frame staged while another session streams one- and
       two-slice frames, its session disabled (round 0) or stopped by a read
       error (round 1) while the 16th record fetch after its own is in
       flight; every frame of the other session finishes with its own records
     - interface, Session disable and Errors
   * - ``give_way_race``
     - ``backpressure +seed=1``
     - a disable of a session with two blocked frames staged swept over 14
       offsets around the moment its younger frame gives way; after each
       try the session is enabled again on six new commands, which must all
       issue with a clean ``STATUS``
     - interface, Session disable
   * - ``held_request_reset``
     - ``latency``
     - ``reg_req`` held 7 to 16 ``reg_clk`` cycles past ``reg_ack`` while a
       core reset alone of 40 to 75 ns starts 0.5 to 12 ns after
       ``reg_ack``, in 14 combinations; the next access, a read of
       ``AXI_CONTROL`` or a write and a read-back, answered with its own data
     - interface, Register port and Resets; review R5

What stays weak:

- ``read_error_stop`` allows a session 8 cycles for its last read after the
  error beat and 48 for its last issue. The read bound of the interface
  (two cycles after the take-up) is not checked exactly, and the issue bound
  only by ``error_issue_race``, in its one case with every link ready.
- ``error_issue_race`` judges frames that had not issued by the bound. The
  later items of a frame already being split are not held to the cycle
  after the take-up.
- ``give_way_race`` hits the race only if the disable is performed about a
  dozen cycles after ``reg_req`` rises. It hit at offsets 5 and 6 of 0 to
  13. How a failure shows depends on a command-buffer word that no command
  wrote, whose start contents are random.
- ``drop_other_reads`` drops a frame of one session while another session's
  fetch shares its tag. A live fetch of the same session was not tried
  (the repair's tag rule does not depend on the session).
- The memory model returns every burst in order, so one slow read holds up
  every later one, and a run stops after 8 errors, which can hide the later
  cases of a failing test.

What is not checked
-------------------

- That ``axi_rready`` is lowered only for a half still being split
  (review R3). The halves cannot be seen from the ports. The back-pressure
  runs show only that the stalls neither lose nor reorder data.
- That a write-back carries the newest value gathered while the previous
  write was outstanding. Only growth and the final value are checked.
- The order of write-backs is not given by Libeccio-VFE interface. We take
  round robin from Libeccio-VFE specification, Fetching and the read pointer. The
  refill run checks the exact order, and the workload and back-pressure
  runs check that no session is written back twice while another waits.
- The bound of two frames over the time slice (Libeccio-VFE specification,
  Scheduling). No run counts frames in a row against it. The stream run's
  time-slice cases expect exact alternation. No frame overtook another in
  them, so they pass, but a design that stays within the bound could fail
  them.
- Pointer wrap at 2^16 commands, which would take 65,536 frames.
- Scan. ``scan_en`` and ``test_mode`` are held at 0.
- The random start state is given by the build (``--x-initial unique``), not
  by the bench. The bench judges no output in the first three cycles.

Mutants
-------

On release 2.3 the sign-off's draw caught 29 of 30 and 20 of 20 in control
(run 33). The survivor holds the register port's request low where the RTL
keeps it, in the one case that reaches that hold with the request high:
the synchronized acknowledge arrives while the peer-in-reset flag masks it.
The request is then raised again two ``reg_clk`` cycles later, once the
cleared synchronizer reads low, while the core side is still in reset,
since a core reset lasts at least 32 ``core_clk`` cycles (about 6.4
``reg_clk`` cycles). No input within the specified reset lengths tells the
two apart, so no test can catch it. This rests on reasoning and was not
proved.

The sign-off mutant check left four survivors, and each now fails a run:

- A register request that drops on its own once the acknowledge is seen
  fails ``errors`` (``reg_ack`` falls while ``reg_req`` is high), in the
  bench of either release. ``workload`` passes with it.
- A write-back pick that skips session 14 after sessions 6 to 13 fails
  ``refill`` (session 15 is written before session 14).
- A completion that counts down an emptied slot of session 2 fails
  ``disable`` (a frame issues on that slot after re-enable).
- Session 12 counted as splitting during another session's split fails
  ``stream`` (session 12 stays draining and its enable is refused).

Results
-------

In the sign-off run recorded in runs/signoff.csv (commit cf32b2e) all twelve
runs pass, and they take a few seconds of processor time together. On commit
bbe7372 the errors run also passed with seeds 2 to 50.

==============================  ======  =====================================================
run                             result  figures
==============================  ======  =====================================================
``+test=workload``              pass    ``cycles_per_read_beat`` 1.0000,
                                        ``cycles_per_work_item`` 1.3349
``+test=latency``               pass    ``unblock_latency_cycles`` 12
``+test=backpressure +seed=1``  pass
``+test=backpressure +seed=2``  pass
``+test=errors``                pass
``+test=stream``                pass
``+test=disable``               pass
``+test=refill``                pass    ``refill_cycles_per_work_item`` 1.3925,
                                        ``refill_longest_wait_cycles`` 66
``+test=displace``              pass
``+test=core_reset``            pass
``+test=reg_reset``             pass
``+test=both_resets``           pass
==============================  ======  =====================================================

The bench found three faults in earlier RTL:

- After a disable and a new enable with ``WRITE_POINTER`` equal to
  ``READ_POINTER``, the fetcher issued a 32-beat command read from
  ``READ_POINTER`` that crossed a 4 KB line, and then issued the stale
  command it found there (runs ``errors`` and ``disable``). Fixed in 535ee65.
- The workload gave 2.19 cycles per work item. At frame boundaries where the
  next frame's last records landed just in time, its header took 8 more
  cycles to reach the links. Fixed in 5668429, which splits a slice in one
  cycle and issues a frame while its last records land.
- On 6b4ecd2, when a record read of one session got an error response while
  another session's next frame waited for a half, that frame's records were
  never read. The fetcher read the records of the frame after it, which
  cannot issue out of order, and no frame of any session issued again. With
  ``+seed=1`` the wrong-ID response to session 8's record burst (address
  taken at cycle 23,594) left frame 118 of session 0 without a read, and
  nothing issued after cycle 22,840. The last item of bbe7372's message
  fixes it: a record fetch that starts in the cycle another frame's fetch is
  dropped is no longer cancelled with it, since ``record_abort`` needs
  ``record_active`` from then on. The errors run should still be repeated
  with new seeds after changes to the fetcher.

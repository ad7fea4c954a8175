Libeccio-VFE design review
==========================

The plan of Libeccio-VFE was reviewed against its requirements before design
work began, and again once the first fixes were in. Each row below is a fault
shown with a concrete case, the fix now in Libeccio-VFE specification or
Libeccio-VFE interface, and what covers it. Rows R and L are from the first
review and rows S from the second. Row A1 is a later change to the
architecture, entered in the same form. Rows E are faults found after release
1.0, by reading the released RTL and by bench runs with new seeds, and are
fixed in release 1.1. Rows E5 to E10 are faults found by directed runs on
release 2.2.1, and by a probe of their repair, and are fixed in release
2.3. The reviews of the 1.0 GHz grade, of its low-power
revision and of the spare cells have tables of their own at the end. Bench
runs are runs of ``vfe_tb``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - One session, every P frame references and refreshes slot 0. F1 is
       staged and blocked on F0, and F2 is staged behind it. A reference item
       built at staging names F0's picture, but F1 refreshes slot 0 before F2
       issues.
     - high
     - The header is built at staging. Reference pictures and descriptors are
       read only after the predecessor's refresh and descriptor write have
       landed, and before the frame's own refresh.
     - ``+test=stream`` (every reference item checked) and ``model/scoreboard.m``
   * - R2
     - 128 records at a 16-byte offset span 257 beats against 256 words in a
       half. The macros have no write mask, so the tail is lost or overwrites
       record 0.
     - high
     - Records are realigned on the write side with a 128-bit carry register,
       into one word each (row A1). Record r is word r, so a half uses 128 of
       its 256 words.
     - ``+test=stream`` (1, 2, 127 and 128 slices at offsets 0, 16, 32 and 48)
   * - R3
     - A half freed only at the end of its split, and read only then, gives
       76 cycles a frame for 16 slices and 3 references at a fabric latency
       of 40 cycles. That is 3.8 cycles an item and 0.42 beats a cycle.
     - high
     - Records are requested once the frame in the splitter has at most
       ``read_lead`` slices left, and ``axi_rready`` is lowered only for a
       half still being split. The bench's fabric latency and both measuring
       windows are stated, and the read window counts only cycles in which a
       beat is due.
     - ``+test=workload`` figures (``cycles_per_read_beat`` 1.00) and
       ``+test=backpressure``
   * - R4
     - Session 3 is disabled with 15 of 20 completions of picture 5
       outstanding, then re-enabled. A new 4-slice frame with picture 5
       refreshes slot 0, four stale completions mark it decoded, and a
       dependent frame issues early.
     - high
     - Each session counts its slices in the cores. Disable empties the slots
       and ends only at a count of 0, and re-enable is refused before. The
       fabric and the cores are reset with ``core_rst_n``.
     - ``+test=disable`` and ``model/messages.m``
   * - R5
     - The core side raises its acknowledge with read data, then
       ``core_rst_n`` clears both. The reg side's synchronizer already holds
       the acknowledge, and after the reset the access is repeated. The
       extra acknowledge can answer the host's next request with stale data.
     - high
     - A peer-in-reset flag in each direction. While the core is in reset
       the reg side clears its acknowledge synchronizer and holds ``reg_ack``
       low. A pending request is performed once afterwards. The request to
       the core side falls when the synchronized acknowledge arrives, and
       after its own reset the reg side waits for the acknowledge to be low.
     - ``+test=core_reset`` and ``+test=reg_reset`` (each cycle of a
       register transfer), and ``model/messages.m``
   * - R6
     - ASAP7's scan flops have no reset pin. With reset through D, a
       registered ``cpl_ready`` of 1 still completes a handshake after
       ``core_rst_n`` falls mid-cycle, and the completion is lost.
     - high
     - Scanned flops are reset synchronously. A second synchronizer of
       ``core_rst_n`` gates every core valid and ready after its register,
       and the reg side's synchronizer gates ``reg_ack``. Minimum reset
       lengths are given in cycles.
     - ``+test=core_reset``, ``+test=reg_reset`` and ``+test=both_resets``
       (mid-transfer on every port), and the scan shift simulation
   * - R7
     - A trunk from the west edge with a buffer every 50 to 60 um reaches the
       east end after eight stages, about 290 ps, and a gated register there
       near 400 ps. Its unshared paths add about 30 ps of derated skew.
     - medium
     - The tree builder's tree from the pin. The planned trunk to the middle
       and binary tree to eight taps reached its taps at 278 ps in its trial
       and was dropped.
     - clock report of every routed layout, 319 ps of insertion at SS on the
       first (estimate)
   * - R8
     - The macros' internal latency does not scale, while the tree is about
       0.57 as fast at FF. Balanced at SS, a 256x128 captures 30 ps late at
       FF, and the 1,292 SRAM inputs need about 3,800 hold buffers.
     - medium
     - SRAM clock pins about 90 ps (256x128) and 50 ps (256x64) ahead of the
       flops. SRAM-input hold cells are a line of their own.
     - clock report at SS and FF, and the hold-buffer share check
   * - R9
     - 20,640 um2 at 52% and 4:1 gives 99.6 um of height. The 84.24 um column
       and a 14 um band leave 1.4 um of halo, and at 7,300 um2 of cells the
       band no longer fits.
     - medium
     - The outline stays 4:1 at 52%. The band is narrowed above the columns
       to what the outline leaves, and the link registers that do not fit go
       into the channels.
     - floorplan check (lower bound on the band, halos, orientation)
   * - R10
     - While a command burst lands, every cycle writes two of the four
       single-port macros. No command can be read and no frame staged for
       hundreds of cycles.
     - medium
     - The first beat is held in a register and the command written whole
       with the second, so writes take at most every other cycle.
     - ``+test=refill`` (work-item rate while every queue refills)
   * - L1
     - The ready bit was one cycle stale after a refresh.
     - low
     - The issuing session's ready is held at 0 for the issue cycle, so a
       ready bit never misses its session's refresh.
     - ``model/scoreboard.m``
   * - L2
     - Which staged frame gives way to another session's ready frame was
       unstated.
     - low
     - The younger one, and its beats still due are accepted and discarded.
     - ``+test=displace`` (displaced while its reads are in flight)
   * - L3
     - No bound was set on the clock arrival at registers on port paths.
     - low
     - Within 30 ps of the mean arrival.
     - clocks check of the sign-off timing, and the clock report
   * - S1
     - Session 2 is disabled with a record read outstanding and no slices in
       the cores. Draining ends at once, the host re-enables, and the old
       beats land in the half named for the new stream's first frame.
     - high
     - Draining ends only with no queued, staged or splitting frame, no
       outstanding AXI read or write and no slices in the cores. Its
       returning data and unsent slice items are discarded.
     - ``+test=disable`` (a read and completions outstanding) and
       ``model/messages.m``
   * - S2
     - Frame A writes picture 4 and is in the cores. Frame C of the same
       session refreshes slot 1 with picture 4 as well, and A's late
       completions count slot 1 down. A frame that references slot 1 issues
       before C is decoded.
     - high
     - A picture is busy from the issue of a frame that writes or references
       it until the session has no slice in the cores and no frame being
       split. A slice counts from the read of its record. A frame whose
       output picture is busy is not ready.
     - ``+test=stream`` (reused pictures), ``+test=latency``, ``model/messages.m`` and ``model/scoreboard.m``
   * - S3
     - ``READ_POINTER`` advanced when a command was fetched. The host reused
       the ring entry and rewrote the frame's records while the frame waited,
       and the block split the new records under the old header.
     - high
     - A separate fetch pointer drives fetching. ``READ_POINTER`` advances
       only after the frame has issued and its last record has been read
       from the slice buffer, and each advance is written back.
     - ``+test=backpressure`` (pointer held while the cores stall) and
       ``model/messages.m``
   * - S4
     - ``core_rst_n`` falls just before a ``reg_clk`` edge. The flag reaches
       some reg-side flops before the edge and others after it, so the
       acknowledge synchronizer is cleared while the request logic still
       sees the core running.
     - high
     - Each reset state crosses through a two-flop synchronizer on both
       edges, and only the synchronized flag is used. Resets last at least
       32 ``core_clk`` and 8 ``reg_clk`` cycles so that the other domain sees
       them.
     - ``+test=core_reset``, ``+test=reg_reset`` and ``+test=both_resets``
       (minimum length, random state), and ``model/messages.m``
   * - S5
     - The fallback for a short outline turned the 256x128 macros by 90
       degrees, which the FinFET kit does not allow.
     - medium
     - Macros are placed only in R0, R180, MX or MY, and the fallback is
       withdrawn. A short outline narrows the band instead (row R9).
     - floorplan check (macro orientation)
   * - S6
     - Session A has time slice 4. A1 is staged behind A0, and A2 cannot be
       judged before A1 issues, so the free half goes to session B. A's
       slice never exceeds two frames.
     - medium
     - While its slice lasts, the current session's next frame is staged
       ahead of other sessions' frames and judged once its predecessor has
       issued.
     - ``+test=stream`` (order A0 to A3, then B0 to B3)
   * - A1
     - A slice record stored as two words needs two slice-buffer reads a
       slice. The workload run measured 2.19 cycles a work item against the
       limit of 2.0, because header and reference items also take cycles.
     - high
     - One word a record, holding bytes 0 to 15 and 32 to 47, which carry
       every field of a slice item. The splitter sends a slice item every
       cycle.
     - ``+test=workload`` figure ``cycles_per_work_item``, now about 1.33
   * - E1
     - Half 0 is named for a two-slice frame of session 4. Its record fetch
       starts while two command bursts of session 6 fill the read address
       path, so no burst is decided, and the frame issues. Session 4 is then
       disabled. No drop reaches the fetch, its burst goes out unmarked, and
       the beats land in half 0 once it is named for session 6's next frame,
       which sends session 4's records. A read error of session 4 has the
       same gap, and a stale last beat can let a longer frame issue early.
     - high
     - A record fetch ends in the cycle after a disable pulse or read error
       of its own session (``record_stop``). A burst decided in that cycle is
       marked for discarding by the existing path. Fixed by ECO in release
       1.1 (``eco/fetch_stop``).
     - directed windows in ``+test=disable`` and ``+test=errors`` (fail on
       release 1.0 for every seed), the RTL assertion, seeds 2 to 300 of five
       runs, and the ECO's sign-off
   * - E2
     - The read-pointer rule was stated in the interface and in the
       specification, and read two ways. The block releases a frame when its
       last record has been read for splitting, while the bench counted a
       frame only once its header showed on a link, and a header waits until
       all eight links have room. ``+test=backpressure`` failed on 36 of 398
       new seeds, with no item lost.
     - medium
     - The specification states the rule once, with the bound of three
       frames and 28 items that can still be inside, and the interface says
       what the host sees. The bench of release 1.1 checks that bound.
     - ``+test=stream`` (both bounds reached) and the seed sweeps of
       ``+test=backpressure``
   * - E3
     - The bench sampled ``reg_ack`` before each ``reg_clk`` edge while the
       host acted after it, so it paired an acknowledge change with the
       next request. ``+test=errors`` stopped with "reg_ack fell while
       reg_req was still high" on 157 of 350 new seeds, with the handshake
       correct.
     - medium
     - Each acknowledge change is judged against the request of the edge
       where it changed. A register-port fault that drops the request early
       still fails ``+test=errors``.
     - seed sweeps of ``+test=errors`` and ``+test=stream``
   * - E4
     - The verification notes said that the change which ended the
       read-error stall of an earlier commit did not name it. Its message
       does, in its last item.
     - low
     - Corrected in Libeccio-VFE verification.
     - none needed
   * - E5
     - One session with more than two frames queued, frame 4 staged and
       fetching its records, frame 5 in the other half. SLVERR on frame 4's
       second record burst drops both, but a free half names frame 6 in the
       next cycle, which issues, and ``READ_POINTER`` moves to 5 past frames
       that never issued.
     - high
     - The read-error pulse clears its session from the staging choice in
       its own cycle and from the registered terms of the next, and no
       naming or giving way is decided in its cycle.
     - ``read_error_stop`` (fails on 2.2.1), the naming assertion
   * - E6
     - A frame whose issue is decided in the cycle in which the error beat
       is taken issues in the pulse's cycle, which the parser checked for a
       disable only, and is split whole and passed.
     - high
     - The parser stops a frame issuing in the cycle of its session's
       read-error pulse before its header.
     - ``error_issue_race`` (fails on 2.2.1 and on the repair without it)
   * - E7
     - Session A's blocked frame stays staged while 16 record fetches of
       session B start, so B's live fetch has A's tag. A disable of A marks
       B's bursts for discarding, and B's frame waits for its records for
       ever, or a later frame carries the records of the one before.
     - high
     - A new fetch skips the tag of the other half's last fetch, so no two
       live fetches share a tag.
     - ``drop_other_reads`` (fails on 2.2.1), the tag assertions
   * - E8
     - A disable performed in the cycle in which the session's younger
       blocked frame gives way. The give-way reaches the command buffer
       after the disable has cleared the queue counters, and the next enable
       reads its first command from a stale slot (``STATUS`` 0x015).
     - high
     - No give-way is decided while a half is dropped by a disable or read
       error.
     - ``give_way_race`` (fails on 2.2.1), the staged-count assertion
   * - E9
     - The host holds ``reg_req`` 10 cycles past ``reg_ack``, and a core
       reset alone starts 3 ns after ``reg_ack``. The core side performs the
       held access again after the reset, and every later access is
       answered with the data of the one before. Row R5's cover swept resets
       through transfers with ``reg_req`` lowered at once.
     - high
     - The request to the core side falls on the synchronized acknowledge,
       an answered ``reg_req`` is not passed on again, and the core reset
       clears the acknowledge synchronizer.
     - ``held_request_reset`` (fails on 2.2.1), the request assertion
   * - E10
     - An error response on a beat that the block discards, of a disabled
       session or of a frame that gave way, sets no ``AXI_ERROR``, and an
       enabled session whose frame gave way goes on.
     - medium
     - Every error response sets ``AXI_ERROR``, and stops its session if the
       session is enabled.
     - ``discarded_error`` (fails on 2.2.1)

The 1.0 GHz grade
-----------------

The 1.0 GHz grade (Libeccio-VFE specification, Speed grade at 1.0 GHz) was
reviewed on its own, against the requirements, the plan's section on the
grade, the grade's draft limits and the reports of a clean rebuild of
release 1.1. The timing was found to hold. The rows below are numbered
within this section, apart from the rows S of the plan's second review.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A die of 398.44 x 99.88 um has 39,796 um2 and passes a goal on the
       area alone, yet fits no slot of the core row, and nothing held the
       pins or their order. The project's own checks held a starting
       utilization of 52%, which the kept outline need not give at the new
       period.
     - medium
     - Goals on the die's and core's width and height in the grade's
       limits, and a frozen table that keeps the ports, pins, pin order and
       outline of release 1.1's final layout. The grade's utilization is
       that of the kept outline, reported beside 1.1's, and its placed
       figure stays under the floorplan check's bound of 62%.
     - the grade's sign-off goals and frozen check, ``make grade-targets``
       (the outline equal to 1.1's, starting utilization 52.1% against
       52.0%), and the floorplan check at placement
   * - S2
     - The integration notes match the chip's spine to the block's mean
       arrival of 299.7 ps at SS. A grade tree with a 330 ps mean passes the
       350 ps limit, and its north outputs launch 30 ps late, inside the
       cores' 400 ps.
     - medium
     - A goal of 285 to 315 ps on the mean arrival in the grade's limits.
       The grade's first tree came out at 282.6 ps by the clock report, and
       a smaller root buffer (``CLOCK_ROOT_CELL``) brought it into the band
       (run 18).
     - the grade's sign-off goal on ``clock_latency_ns``, the grade's clock
       report and ``make grade-targets`` (mean arrival at the flops)
   * - S3
     - A second link register per link gives 13 cycles of latency, within
       the 15 allowed, but 4 + 4 x 8 = 36 items of passed frames can then
       sit inside the block, against the 28 that the specification gives
       the host, and ``+test=stream`` fails.
     - medium
     - A stage for the grade may only go on the completion side or before
       the item queue, where its room check counts it. The grade met timing
       without an RTL change, so no stage was added.
     - ``+test=stream`` and ``+test=latency`` of the 1.1 bench on the
       grade's sources (12 cycles)
   * - S4
     - At 1.000 ns ``reg_clk`` is five ``core_clk`` periods, so every
       ``reg_clk`` edge keeps one phase to ``core_clk`` for a whole run, and
       the in-transfer reset cases see one ordering. At 0.999 ns the bench's
       1 ps precision rounds the half period, and the clock still runs at
       1.000 ns.
     - medium
     - The grade's bench runs at 0.998 ns, whose half period is whole
       picoseconds and whose edges slide by 10 ps a ``reg_clk`` period. A
       probe shows which in-transfer resets land in the window of row R5.
     - ``make grade-reset-window``: 23 ``core_rst_n`` falls in the window
       at 0.998 ns, 2 of them before ``reg_clk`` first samples the
       acknowledge (none at 0.999 ns), and the seed sweep at 0.998 ns
   * - S5
     - At 1.0 GHz the block draws about 105 mW and drops about 1.6%, while
       the integration notes gave the chip grid the 1.68% that release 1.1
       leaves, so the two would add to about 3.3%.
     - medium
     - The limit stays the specification's 3% a rail. The grade's
       integration notes give its own drop and the share left to the chip
       grid.
     - the grade's sign-off IR check with the SRAM powers scaled to 1.0 GHz,
       and Libeccio-VFE integration notes, The 1.0 GHz grade

The low-power revision
----------------------

The low-power revision of the 1.0 GHz grade (release 2.1) was reviewed on
its own, against the requirements, the plan's section on the revision and
the per-instance power of a clean rebuild of releases 1.0 to 2.0. The SRAM
figures, the cell power by unit and the leakage were found sound. Its rows
are numbered within this section. The revision needed no RTL change, so no
row covers one.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - The sign-off adds the specification's estimate to each SRAM, and the
       SRAM views still carried the kit's clock-pin energy and leakage,
       about 2.4 mW a macro at 850 MHz. Release 1.0's 88.4 mW held 34.0 mW
       of view power beside 41.0 mW of estimate, so every power and drop
       figure counted each SRAM twice and understated what is left to the
       chip grid.
     - medium
     - The sign-off reads SRAM views with no power, so that the estimate
       alone stands for each macro. Synthesis and layout keep the views
       with the kit's power, because the layout's timing-driven placement
       reads them and the released layouts would change without them (run
       21). Corrected figures and an erratum for releases 1.0 to 2.0.
     - the view test, which fails on a view that carries power; runs 21:
       the three released levels recorded again with the same netlist and
       final DEF sums
   * - P2
     - The workload run is 37,015 cycles at 0.998 ns, of which about
       10,000 are sustained. The rest moves about 0.3 items a cycle, so the
       run's average flatters clock gating and understates the drop under
       load.
     - medium
     - The revision's power and drop are taken over 9,700 to 17,700 ns of
       the run, inside the sustained phase, and release 2.0 is measured on
       the same window. The whole run and an idle block are reported beside
       it.
     - the revision's sign-off power and IR checks; ``make
       lp-baseline-power`` on release 2.0's layout (run 21); ``make
       lp-whole-power`` and ``make lp-idle-power`` (run 23)
   * - P3
     - Both the synthesis and the layout don't-use lists bar ``ICG*``, and
       naming a barred cell as the clock gate stops synthesis. Synthesis
       ties an inferred gate's test enable to 0, so in shift mode a bank
       whose enable is low gets no clock and every chain through it shifts
       wrong. Both equivalence checks hold ``scan_en`` at 0 and cannot see
       it.
     - high
     - The gate's cell comes off the don't-use list in the revision's
       synthesis alone. The layout's scan step hangs every gate's test
       enable on the ``scan_en`` tree, and a check of the project's fails
       on any gate whose test enable is elsewhere.
     - ``scripts/check_clock_gates.py`` (``make lp-gates``), seen to fail on
       the revision's netlist with one test enable tied off; the scan shift
       check through all twelve chains of the revision's layout
   * - P4
     - The BUFx12f and BUFx16f leaves draw 1.2 mW of internal power and
       2.3 mW of net switching at 850 MHz, and the switching follows the
       load. Smaller leaves save part of the 1.2 mW and spend the port
       registers' 30 ps, hold at FF, the insertion limit and the mean
       arrival band. A gate's clock pin loads the tree about as much as
       four flops, so gates over one or two flops add load.
     - medium
     - Release 2.0's leaf cells and tree skew bound stay, and the savings
       come from the loads moved behind gates. A bank has five flops at
       least.
     - the revision's clock report and sign-off clocks and goals; the bank
       sizes of the gate check (5 to 32 bits behind an inferred gate)

   * - P5
     - The sign-off books the switching of the nets that a macro drives to
       that macro. Release 2.1 measured 48.447 mW of macro power over the
       window against the bound of 48.25 mW, of which 48.244 mW are the
       estimates and 0.203 mW the SRAMs' read-data wires, and release 2.0
       measures 48.525 mW on the same window. No layout could meet the
       bound. Found in the revision's own sign-off.
     - medium
     - The bound is 48.75 mW, the estimates and 0.5 mW for those wires. A
       view that still carried the kit's leakage alone would add 1.8 mW, so
       a SRAM counted twice still fails. Standard-cell power keeps its
       definition and its 13.0 mW bound.
     - the whole sign-off of release 2.1's unchanged layout under the
       corrected limits and ``--release`` on it, release 2.1.1 (run 25)

The spare cells
---------------

The plan for release 2.2, the revision implemented again with islands of
spare cells and a metal-only ECO stage, was reviewed on its own, against the
requirements, the plan's section on spare cells and metal-only changes, the
flow, the floorplan and the runs of release 2.1 and of the 1.1 change. The
corrected bound on macro power, the spares' power and utilization, and the
sign-off's handling of tied spares were found sound. The rows are numbered
within this section.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - row
     - failing case
     - severity
     - fix
     - cover
   * - S1
     - The plan marked every spare don't-touch before the tree. The tree
       builder stops on a don't-touch flop at the first island.
     - high
     - Only the spare gates and ties are don't-touch. The spare flops are
       held by their fixed places, and the spare check finds every spare
       present, unmoved and tied after each later stage.
     - the clock tree stage of release 2.2 and ``scripts/check_spares.py``
       after every stage from the insertion to the final database (run 26)
   * - S2
     - Spares put in before the stitch are taken onto chains, or stop it on
       a clock tied low. Put in after it, the placement's constraint check
       counts a register clock pin with no clock, and the floorplan check
       reports flops neither scanned nor excluded, so CI stops at
       placement.
     - high
     - Spares go in after the stitch and global placement, under the prefix
       ``spare_``. The unclocked-register rule and the scan rules of the
       floorplan check and the scan shift check accept exactly the spare
       flops whose clock is on their own island's TIELO. The early sign-off
       check runs on the placed layout.
     - CI's placement of release 2.2 with the floorplan check, and
       ``--early`` on it; the tests of both checks, which fail a clocked
       spare flop and a spare flop checked without the spare record
   * - S3
     - Release 1.1's change has 39 cells (9 NAND2, 7 INV, 5 OA222, 5 OA21,
       4 XOR2, 4 XNOR2, 2 AND4, an OR5, an OAI21 and an AND2). Five of those
       kinds, 14 cells, were not in the island set, and remapping the five
       OA222 alone needs 15 NOR2 and 5 NOR3 against one of each an island.
     - high
     - Each island also holds OA21, OAI21, OA222, AND4 and OR5. The islands
       that reach the ring fetcher and the session scheduler hold the 39
       cells by kind between them.
     - the spare check on release 2.2's final layout: 41 islands reach the
       two units (run 26)
   * - S4
     - The first metal-only change that needs a register adds a working
       flop on no chain, against the requirements' full scan.
     - high
     - The spare flops are SDFH, the scan step's own kind. The metal-only
       stage clocks a used one from the nearest ungated leaf net, stitches
       it into the nearest chain by metal and renumbers the chain record.
     - the trial's spare flop, on the tree and on a chain, with the scan
       shift check and the chain balance (run 27)
   * - S5
     - A trial judged on frozen, routing, DRC, LVS and equivalence alone
       misses timing, while release 2.1 has +62.0 ps of setup, +6.9 ps of
       hold and 335.0 of 350 ps of late insertion to spend. The ECO stage
       of release 1.1 removes fillers and repairs hold by adding cells,
       either of which fails ``base_layers``.
     - high
     - The metal-only stage removes no filler and runs no repair. It fails
       on any cell that moves or changes and on negative setup or hold in
       either mode after extraction, so a miss is mended with spares in the
       edit list. The trial takes nets with slack and passes the whole
       sign-off of a scratch level, the clock report and the scan shift
       check.
     - the trial's run record (run 27)
   * - S6
     - The kit's full and half adders time their sum output also from their
       own carry output. Flat timing and the sign-off's timer follow those
       arcs, and the timing model's writer leaves them out. Release 2.2's
       model read ``cpl_valid[4]``'s setup 11.7 ps better than flat timing,
       and its hand-off's read-back failed. Found in the hand-off of run 29,
       after the plan's review.
     - medium
     - Each port's slack is measured with and without the arcs, with ideal
       inputs and with the hand-off's driver, and the model's tables of a
       losing port move by the larger loss. The sign-off needs no stand-in,
       since it times the arcs (row R1 of release 2.2.1).
     - the read-back of all four hand-offs (run 29); the tests of
       ``scripts/model_arcs.py``; ``make spare-output-arcs``

Release 2.2.1: a control bit made in metal alone
------------------------------------------------

Release 2.2.1 adds a control bit to release 2.2 by a change in metal alone,
on the spare cells. The rows are numbered within this section.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - row
     - failing case
     - severity
     - fix
     - cover
   * - R1
     - Run 29 put a tool item in ``signoff/pending`` saying that the
       sign-off's timer reads none of the adders' CON-to-SN arcs, so that
       its setup and hold leave them out. It rested on openroad's
       ``STA-1212`` warning on those Liberty groups, which does not drop
       them. On release 2.2's sign-off inputs at SS the timer lists the
       arcs, and ``u_dispatch_crossbar.credit[14]``'s setup runs through
       ``_66428_``'s CON and SN at +220.6 ps, as in the sign-off's report,
       against +242.0 ps with the arcs disabled. The false item sent the
       worst figures to the layout flow's timing, which reads 15.7 ps less
       setup than the sign-off.
     - high
     - The item is cleared, and the tools' notes, run 29's record, the
       README, row S6 and the comments of ``make output-arcs`` are
       corrected. A tool item must show the omission by a path timed on
       the sign-off's own inputs, not by a warning.
     - ``report_edges``, ``report_checks`` through CON and SN, and
       ``flow/output_arcs_ends.tcl`` on the sign-off's inputs, which give
       its setup slack at all 28,441 ends (run 29, Erratum)
   * - R2
     - On release 2.2's final layout the layout flow's timing gives
       +94.7 ps of setup at SS and the sign-off +110.4 ps, at other ends.
       The metal-only stage judges its edits on the flow's timing. The flow's
       timer times a gate's inputs that carry one signal as switching
       together, which costs up to 38.5 ps on 577 ends and 26.0 ps at its
       worst end, and its extraction holds 7.2% more capacitance than the
       sign-off's, 11.0 ps at the sign-off's worst end. Libraries, clocks,
       derates and uncertainty agree within 0.1 ps.
     - medium
     - None to the flow. Both causes read the flow lower than the sign-off:
       each of the 181 ends under +192.5 ps in the sign-off reads at least
       2.5 ps worse in the flow, so a pass of the stage holds for the
       sign-off there. An edit refused for a narrow miss is judged by the
       sign-off.
     - both extractions timed by both timers at SS, with and without joint
       inputs (release 2.2.1's run record)
   * - W1
     - With the bit at 1, frame F1 issues with all its records on chip and
       sends its header and part of its slices. The next frame F2 of the
       same session is staged and its record burst returns SLVERR. The
       splitter stops on any read error of its session, so F1 sends no more
       slices and is never passed. A failed command burst or a disable does
       the same.
     - high
     - The guarantee is stated exactly in Libeccio-VFE interface,
       Scheduling: with the bit set a frame's items leave only once its own
       records are on chip, so only an error on its own records is taken
       out. Other read errors and disables stop the splitter as Errors and
       Session disable say.
     - the errors run with the bit set, under the unchanged Errors rule, and
       the directed run of a read error on the issuing frame's own records
       at 0 and at 1
   * - W2
     - Bit 16 of every read word is 0 in release 2.2, so synthesis left no
       select on acknowledge data bit 16. A term built from the offset
       decode alone returns the bit on a read of ``RING_SIZE`` (offset 0x08
       of a session block) or on a write's acknowledge.
     - medium
     - The edit list builds the whole term from access_perform, a global
       read (``_15482_``), global offset 2 (``_23829_``) and the bit, in one
       AND4, ORed into the register's D. Slack into acknowledge data bit 16
       was read before the edit (+219.9 ps at SS by the sign-off's
       parasitics) and after it (+128.4 ps, run 31).
     - the bench reads ``RING_SIZE`` of every session and the global
       registers with the bit set; the level's equivalence check
   * - W3
     - The bench's register-map check writes ``AXI_CONTROL`` whole and back
       to its defaults, the errors run writes it in its loop, the reset runs
       write it whole, and a core reset clears it. Runs meant to have the
       bit set would pass with it at 0.
     - medium
     - Every write of ``AXI_CONTROL`` in a run carries the run's value of the
       bit, the bit is written again after each core reset, a read checks it
       at each checkpoint, and the check that no header leaves before its
       frame's last record beat stays armed in every run with the bit set.
     - a bench mutant that drops the bit from one write fails its run
   * - W4
     - The metal-only stage's trial flop had its D tied and was read only by
       the chain. An edit that names the flop's output net for logic had
       that net moved to the chain splice, which left the logic undriven. A
       flop whose D net had no pins yet went to the spare nearest any leaf
       in the strip, and a net that drives only clock-gate clock pins was
       taken for a leaf.
     - medium
     - The chain is spliced from the named output net, the edit can name a
       cell or island for the flop, only nets that clock flops are leaves,
       and every edited net must have one driver and a load before routing.
     - the stage's edit-reading tests (``tests/metal``), which fail with
       each fix taken out; the working-flop trial (run 30)
   * - W5
     - The ECO rules key on one ``ECO`` name, whose patches are the grade's.
       Building the change as ``ECO=wait_records`` drops the fetch-stop
       patches from the grade, the revision and release 2.2, whose netlists
       then no longer rebuild, and starts from release 1.0's database.
     - medium
     - The level has variables of its own (``mk/wait.mk``): the fetch-stop
       patches and then its own, the revision's synthesis settings for its
       equivalence reference, and the metal-only rule on release 2.2's
       final database. ``ECO`` and ``GRADE_PATCHES`` are unchanged.
     - a clean ``make signoff`` with six levels whose netlist and DEF sums
       of 1.0 to 2.2 equal run 28's (run 32)

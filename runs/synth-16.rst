Synthesis at 16 sessions, and the choice of SESSIONS
=====================================================

We synthesized the RTL of commit 4ca8b37 with ``make synth`` at 16 sessions
first, then at 15, 14, 13 and 12 (``SESSIONS=N``), each from the SS
libraries of all three flavours with the derived SRAM views and the
functional constraints, at 4 threads. Each run took about 10 s.

========  ===============  =========  ============  ============
SESSIONS  standard cells   registers  cell area     SLVT cells
========  ===============  =========  ============  ============
16        47,113           11,900     6,723 um2     641 (1.4%)
15        44,941           11,559     6,455 um2     597 (1.3%)
14        43,295           11,218     6,222 um2     444 (1.0%)
13        41,564           10,877     5,984 um2     686 (1.7%)
12        39,605           10,536     5,721 um2     471 (1.2%)
========  ===============  =========  ============  ============

The counts leave out the 14 macros (12,383 um2). Every session adds about
340 registers and 1,900 cells, so 16 sessions come nearest 50,000 and we
keep ``SESSIONS`` at 16, its default in the top module. Nothing was added or
removed to move the count. About 12,000 of the cells are inverters behind
flops, because the flops of the kit that have scan twins store only an
inverted output and registers keep their polarity.

SLVT is allowed only for inverters, buffers and the two-input gates. Even
so, synthesis chose it for 1.4% of the cells, since it prices the leakier
flavour as larger.

Worst paths
-----------

Synthesis times with ideal clocks, wires estimated by fan-out and no repair,
so these slacks are pessimistic against the layout. Its own estimate of the
layout (buffers and wire loads included) meets the clock with 8 ps to
spare. Worst setup slack -138.3 ps, total -15,313.8 ps.

::

   Endpoint u_command_buffer.used[59]$_SDFF_PP0_/D, slack -138.2703, from axi_arready
   Endpoint u_reference_scoreboard.in_cores[77]$_SDFF_PP0_/D, slack -52.3033, from u_register_file.disable_pulse[9]
   Endpoint u_command_buffer.g_macro[0].u_sram.u_macro/addr_in[2], slack -42.0939, from u_register_file.disable_pulse[9]
   Endpoint u_session_scheduler.half_ref_mask[7]$_DFFE_PP_/D, slack -17.2886, from u_session_scheduler.half_session[0]

=====================  =======  ==============================================================
unit                   slack    reason
=====================  =======  ==============================================================
ring_fetcher,          -138 ps  ``axi_arready`` arrives 530 ps into the cycle and, through the
command_buffer                  address handshake, enables the five-bit adders of the command
                                buffer's slot counts (``used``) and the writes of the burst
                                table (``burst_discard``, ``burst_count``) in the same cycle.
                                Counting from a registered acceptance, or reserving the slots
                                when the request is made, removes the adder from the port path.
reference_scoreboard   -52 ps   ``disable_pulse`` from the register file (fan-out 27) enters
                                the carry chain that updates each session's ``in_cores`` count.
                                A disable is rare, so it can be registered in the scoreboard.
command_buffer         -42 ps   The same pulse reaches the macros' read address through the
                                address choice. The address wants a register of its own.
session_scheduler      -17 ps   ``half_session`` selects one session's command fields with a
                                fan-out of over 100 (a 16-way choice) into ``half_ref_mask``
                                and ``half_picture``.
=====================  =======  ==============================================================

Every other input port has over 350 ps to spare, and every output over
260 ps. The outputs closest to their budget are the valid and ready
outputs gated by the core reset synchronizer's output, which also reaches
every core flop. Its tree will cost those paths in layout.

The RTL of commit 5668429, which keeps one word per slice record, gave
47,495 standard cells, 11,990 registers, 6,782 um2 and 1.5% SLVT, with a
worst setup slack of -149.4 ps and a total of -8,435.1 ps. Its worst paths
are of the same kinds:

::

   Endpoint u_ring_fetcher.burst_discard[2]$_DFFE_PP_/D, slack -149.3691, from axi_arready
   Endpoint u_ring_fetcher.burst_discard[2]$_DFFE_PP_/D, slack -66.8455, from u_ring_fetcher.half_tag[6]
   Endpoint u_reference_scoreboard.in_cores[..]$_SDFF_PP0_/D, slack -28.6545, from u_dispatch_crossbar.last_link[..]
   Endpoint u_ring_fetcher.size_address[..]$_DFFE_PP_/D, slack -19.9565, from u_ring_fetcher.command_fetch_session[..]
   Endpoint u_reference_scoreboard.ready[..]$_SDFF_PP0_/D, slack -12.7173, from u_session_scheduler.half_session[..]

Macros that nothing reads
-------------------------

Synthesis keeps all 14 macros under ``set_dont_touch``, because at this
commit six of them are written but never read, and would otherwise be
removed with their write logic (the layout's "Run 2: synthesis drops six
macros"). Of the bits that the macros give, the netlist reads:

==========================================  ==============
macro                                       read bits used
==========================================  ==============
command buffer, macros 0 and 1              101 and 64 of 128
command buffer, macros 2 and 3              none
slice buffer, lanes 0 and 1 of each half    40 and 32 of 64
slice buffer, lanes 2 and 3 of each half    none
descriptor table, both banks                all
==========================================  ==============

These macros serve no function until the RTL reads them, and the cell count
above holds their write logic.

Checks on the netlist
---------------------

- The early sign-off run on ``build/synth/vfe.v`` passes lock, sdc,
  constrained and exceptions in both modes.
- The equivalence check proves the netlist equal to the RTL in 12 s. The
  placed netlist of the same commit, with scan flops swapped in and stitched,
  is proved equal in 11 s with ``scan_en`` held at 0.

The equivalence check first failed to conclude. Without the resets named it
found no relation between the registers after 232 s. With the resets named
it had not finished after 30 minutes and was stopped. The reference's
findings show reads past the end of a three-entry queue in the dispatch
crossbar (``queue_data`` and its neighbours), whose x the RTL leaves open.
Letting that x take any value in the netlist, as its findings require,
brought the proof to 10 s. A netlist with one inverter changed into a buffer
is then found not equal.

Not checked
-----------

Hold is not timed by synthesis. A trial placement of this netlist in a
scratch copy reached -250.8 ps on one end, ``scan_out[11]`` driven from a
``reg_clk`` flop and constrained against ``core_clk`` by the layout's scan
constraints. That is a constraint on a port that carries no functional
timing, and no logic path was behind it.

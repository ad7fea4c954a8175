Run 16: the fetch-stop ECO
==========================

Release 1.0 lets a record fetch run on after its session is disabled or gets
a read error, once the fetch's frame has issued and none of its bursts has
been decided. The later bursts go out unmarked and their beats land in the
slice-buffer half of the next frame (Libeccio-VFE design review, row E1). The
fix ends the fetch in the cycle after a disable pulse or read error of its
own session. It was made as an ECO on the routed database of release 1.0
(run 14, rebuilt exactly as run 15), with the RTL and bench changes as patches
in ``eco/fetch_stop``.

Failing case before
-------------------

The bench patch adds two directed windows to each of ``+test=disable`` and
``+test=errors``. On the released RTL both runs fail at their first window,
for every seed from 2 to 300. With ``+seed=1``::

   BENCH ERROR 120661.716 ns, cycle 102604: slice item on link 3 is 39d3a4c5493adb3458ddb68ebc030063,
   expected ca5f0e0d67e78129c211421ba8030063 for frame 273 (session 6, command 9, picture 3, refs 00,
   refresh 01, 2 slices)
   BENCH ERROR 147891.996 ns, cycle 125759: slice item on link 1 is d781d47e6ead43fbeb80c334800300f3,
   expected 01c6d2dc20eda212f12589ae400300f3 for frame 668 (session 15, command 0, picture 3, refs 00,
   refresh 01, 2 slices)

The first is session 4's fetch, disabled, landing in session 6's frame; the
second is session 14's fetch, cut by a read error, landing in session 15's
frame. On the patched RTL all four windows pass, and so do seeds 2 to 300 of
``disable``, ``displace``, ``stream``, ``errors`` and ``backpressure``
(Libeccio-VFE verification, Release 1.1 bench).

Edits
-----

The RTL change clears ``record_active`` when it is high and either
``disable_pulse[record_session]`` or ``error_now`` with ``error_session``
equal to ``record_session`` is high. It adds no register. The layout script
``eco/fetch_stop/layout.tcl`` builds the same function on the released final
database from the outputs of the registers by name, since the scan flops
have QN only and synthesis keeps register names:

- 22 gates select ``disable_pulse`` by ``record_session``: four inverters, two
  decoders of four NAND2 each, and a tree of OA222 and OA21 cells on the
  inverted pulses.
- 13 gates form the read error of the fetch's session from ``head_valid``,
  ``current_discard``, ``head_resp``, ``head_id`` against ``axi_id``, and
  ``current_session`` against ``record_session``.
- 4 gates combine them with ``record_active`` and take the D input of
  ``u_ring_fetcher.record_active`` through an AND2.

The fill was taken out, the 39 gates were placed at the middle of their
drivers and legalized with every other cell locked, the wires of the 77 nets
whose pins changed were taken off, and global and detailed routing ran
incrementally. The flow's ECO passes (``flow/eco.tcl``) then found nothing to
repair in either mode, and the final stage filled and extracted the layout.
The whole ECO build takes about two minutes at 8 threads.

``build/eco/fetch_stop/layout/reports/eco_changes.rpt`` compares the final
DEF with the released one::

   cells: 39 added, 0 removed, 0 resized, 0 moved; fill and taps: 34 added, 182 removed, 10 changed, 0 moved
   nets: 39 added, 0 removed, 53 routed again

The router laid 15 nets again beyond the 38 existing nets that got a new
pin. Most gates of the error term sit near the read buffer's registers, 15
to 60 um south-west of ``record_active``, and the other gates within 7 um of
it.

Frozen figures and sign-off
---------------------------

``signoff/vfe_fetch_stop.toml`` takes the patched sources, their synthesis as
``files.synth``, and the released final DEF as the frozen start, with ports,
pins, pin order, outline, placement and clock tree kept and nothing excepted.
Its goals bound the frozen figures. They were set from the change (39 gates,
77 nets touched) with room for repair buffers and rerouted neighbours, after
a trial of the frozen check alone had shown how fill is counted (it is not).

==================  =====  ========
figure              bound  measured
==================  =====  ========
``cells_added``     45     39
``cells_removed``   0      0
``cells_resized``   6      0
``cells_moved``     0      0
``nets_rerouted``   154    92
==================  =====  ========

The first whole run of the configuration recorded its figures in
``runs/signoff.csv`` (``signoff run signoff/vfe_fetch_stop.toml --record``)::

   PASS  frozen       6 of 6 items passed, 170 s
   PASS  equiv        6 of 6 items passed, 370 s
   PASS  rtl          6 of 6 items passed, 489 s
   PASS  bench        16 of 16 items passed, 724 s
   PASS  gatesim      24 of 24 items passed, 754 s
   PASS  mutants      2 of 2 items passed, 987 s
   PASS  goals        10 of 10 items passed, 0 s
   SIGNOFF PASS vfe_fetch_stop: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``equiv`` proves all 12,765 registers' next states, 1,481 outputs and 1,306
macro inputs of the ECO's netlist equal to the synthesis of the patched RTL,
and ``rtl`` equal to the patched RTL itself. The scan shift check (12 chains
of 1,062 to 1,063 flops), the four-state simulation and ``make targets``
passed on the ECO's layout.

Timing and figures before and after
-----------------------------------

==========================================  ==================  ==================
figure                                      run 14 (1.0)        run 16 (1.1)
==========================================  ==================  ==================
setup slack, func, SS                       +131.5 ps           +131.5 ps
hold slack, FF                              +11.4 ps            +11.4 ps
``record_active`` D, setup at SS            (not on the path)   +322.2 ps
``record_active`` D, hold at FF                                 +65.2 ps
``core_clk`` insertion, SS, midway / late   317.5 / 343.4 ps    317.6 / 343.5 ps
skew, SS                                    58.4 ps             58.4 ps
cell area                                   8,773.3 um2         8,777.7 um2
IR drop, VDD                                1.32%               1.32%
power (estimate)                            88.37 mW            88.37 mW
synthesis cells                             47,401              47,355
==========================================  ==================  ==================

The ``record_active`` slacks are from the flow's timing of the final layout
(``report_checks`` through the new AND2 gate). The new logic leaves the worst
paths as they were. No clock net was routed again, so the 0.1 ps on the
latest flop arrival comes from the extraction of the changed wires near it.

Not checked
-----------

- The fix was not simulated with the released bench on the ECO's netlist.
  Sign-off's gate simulation ran the patched bench on both netlists.
- The four windows force the fault with long fabric delays on single reads.
  A read error on a record burst of the fetch's own session, rather than on
  a command read, was not forced.
- Synthesis of the patched RTL has 46 cells fewer than that of release 1.0,
  since it restructured other logic. The ECO copies none of it: ``equiv``
  proves the layout equal to that netlist and ``rtl`` to the patched RTL.

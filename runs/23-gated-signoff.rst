Sign-off of the low-power revision
==================================

Run 23 is the whole sign-off of run 22c's layout with
``signoff/vfe_1ghz_lp.toml``, the revision's locked limits, the grade's
modes, the shared checks and ``[frozen]`` against release 2.0's final DEF
(ports, pins, pin order, outline). It was run with ``--record`` before any
other whole run of this level, at commit ``9e32aa1``'s build, and wrote the
level's rows into ``runs/signoff.csv``. It took 14 minutes at 11 threads.

::

    FAIL  goals        16 of 18 items passed, 0 s
            fail macro_power_mw: 48.447 (at most 48.25)
    figures: ... power_mw=61.002 period_ns=1 setup_slack_ns=0.062044 hold_slack_ns=0.006932 ... cell_power_mw=12.555
    SIGNOFF FAIL vfe_1ghz_lp (not signed off): 28 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults, record

Every other check passed, frozen included. The second failing item was the
pending row itself, written with ``/max`` after the goal's name where the
goals check names the item without it; the row now names it as the check
does, so the level comes out ``SIGNOFF OPEN`` with that row.

The one miss is macro power. The estimates of the 14 SRAMs come to
48.244 mW at 1.0 GHz, and the sign-off also counts the switching of the
nets that the SRAMs drive as their power, 0.203 mW over the window. The
locked bound of 48.25 mW leaves 6 uW for it. Release 2.0 measures
48.525 mW on the same window, so the bound was not met before the revision
either. It stays in ``signoff/pending``: the limit counts the estimates
alone, and nothing in the design could take the read data's wires off the
macros.

Figures
-------

=========================================  =============  =============  ==========
figure                                     release 2.0    run 23         limit
=========================================  =============  =============  ==========
setup, SS, both modes                      +110.1 ps      +62.0 ps       0
hold, FF, both modes                       +11.1 ps       +6.9 ps        0
mean arrival by sign-off, SS               292.5 ps       296.9 ps       285 to 315
port registers about the mean, SS          15.7 ps        14.7 ps        30
standard-cell power over the window        17.354 mW      12.555 mW      13.0
macro power over the window                48.525 mW      48.447 mW      48.25
power over the window                      65.88 mW       61.00 mW       --
static drop over the window, VDD, VSS      1.154, 1.010%  1.151, 1.094%  3%
power over the whole run                   64.07 mW       59.29 mW       --
standard cells over the whole run          15.63 mW       10.91 mW       --
standard cells, idle block                 11.50 mW       7.18 mW        --
synthesized cells                          47,670         42,157         100,000
=========================================  =============  =============  ==========

The standard-cell power over the window is 72.3% of release 2.0's, against
the target of 75%. Over the whole run it is 69.8%, and idle 62.4%.

The project's own checks on the layout of run 22c passed:

- the gate check (``make lp-gates``): 518 gates, each test enable on the
  ``scan_en`` tree, 9,902 flops behind them, banks of 5 to 32 bits behind
  the inferred gates. On a copy of the netlist with one gate's test enable
  tied to 0 it fails and names the gate;
- the scan shift check: 12 chains of 1,062 to 1,063 flops shift. It does
  not see every tied-off gate. With one test enable tied to 0 it still
  passed, because that gate's enable was high through the shift; with 20
  tied off, 8 chains failed. The gate check is the structural cover;
- the clock report: late arrival 335.0 ps with OCV at SS, skew 52.5 ps
  (22.0 ps at FF), port registers within 15.2 ps of their mean;
- the hand-off (``make lp-handoff``): its LEF is release 2.0's byte for
  byte, and the SS model agrees with flat timing within 1.9 ps.

Enables at the gates
--------------------

``make paths`` reads the ends at the gates' enable pins as a class of their
own, functional mode, on the final layouts:

==================  ===============================  ===============================
figure              release 2.0                      release 2.1
==================  ===============================  ===============================
gates               59                               518
worst setup at SS   +103.6 ps (``work_ready[0]``)    +141.9 ps (``clockgate$_231``)
worst hold at FF    +30.5 ps (``cpl_valid[3]``)      +29.4 ps (``clockgate$_36``)
==================  ===============================  ===============================

The worst setup end of 2.1 is an inferred gate of the record parser
(``clockgate$_231``); the north ports' gates come next, as on 2.0. The
enables cost no margin that the other classes need.

Power by class and unit
-----------------------

From the power of every instance over the window (``make
lp-power-report``, reports in ``build/vfe_1ghz_lp/power``). A flop counts
behind the gate nearest to it, so 1,408 register-file flops behind both an
RTL gate and an inferred one count as inferred in 2.1.

================================  ==============  ==============
class, mW over the window         release 2.0     release 2.1
================================  ==============  ==============
clock network                     4.385           3.561
gates' own power                  0.028           0.287
flops behind the RTL's gates      1.301 (6,250)   1.302 (4,842)
flops gated in 2.1                4.313 (3,652)   0.192 (5,060)
flops still clocked every cycle   3.545 (2,863)   3.555 (2,863)
logic                             3.781           3.657
standard cells                    17.354          12.555
================================  ==============  ==============

================================  ==============  ==============
flops gated in 2.1, by unit       2.0, mW         2.1, mW
================================  ==============  ==============
u_reference_scoreboard (1,704)    2.045           0.011
u_ring_fetcher (959)              1.116           0.036
u_command_buffer (306)            0.353           0.023
u_register_file (272 and 1,408)   0.323           0.003
u_completion_arbiter (160)        0.182           0.094
u_record_parser (153)             0.181           0.020
u_session_scheduler (98)          0.114           0.006
================================  ==============  ==============

The bank floor of 5 bits follows from these figures. A flop clocked every
cycle draws 1.24 uW over the window and a gated one 0.04 uW, while an
inferred gate draws 0.49 uW of its own and loads the tree about as much as
four flops. A bank of 5 saves about 5.5 uW; one of 1 or 2 would save less
than its gate and its load on the tree cost.

The 2,863 flops still clocked every cycle draw 3.56 mW. By synthesis's
register list the largest groups are the SRAM wrappers' read-data registers,
which load every cycle, and the scoreboard's busy marks (512), slot states
(256) and counts of slices in the cores (208), whose enables synthesis does
not use. The target was met without an RTL change, so none was made.

What was not run
----------------

The idle block's power was simulated for 2 us only. Power over the window
rests on the same run that the gates were chosen on. Glitch power is left
out, since the activity comes from a run without cell delays.

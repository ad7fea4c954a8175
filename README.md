Libeccio-VFE
============

Libeccio-VFE is the decode command front end of one media engine in a
transcode accelerator. It fetches frame commands and slice parameter records
for up to 16 video sessions from host command rings over AXI, holds each frame
until every reference picture that it names has been decoded, and feeds its
slices as 128-bit work items to eight decode cores, whose completions it takes
back. It is one flat ASAP7 block of about 47,000 cells and 14 SRAM macros,
laid out as a 4:1 strip between the decode core row (north) and the memory
fabric (south). It comes in two grades for the same slot of the core row:
`core_clk` at 850 MHz (1.176 ns, releases 1.0 and 1.1) and at 1.0 GHz
(release 2.0, its low-power revision 2.1, signed off as 2.1.1, release
2.2, the revision with spare cells for later changes in metal alone,
release 2.2.1, which adds one control bit to 2.2 in metal alone, and
release 2.3, which repairs 2.2.1's handling of read errors, disables and
the register crossing and is laid out again in the same slot).

![Routed layout of release 2.3, laid out again with spare islands (run 33)](doc/layout.png)

**Status: release 2.3 (commit `4eee477`) is signed off, with its release
run passed.** It is release 2.2.1's RTL with the repair of five
faults (`eco/repair`): a read error that did not stop its session, a drop
that could discard another frame's record reads, a disable racing a
give-way that left a stale command at the head of the queue, a register
access answered with the data of the access before it after a core reset
alone, and error responses on discarded data that were not reported. Each
has a bench test that fails on 2.2.1's sources and passes on the repair
(run 33). The level, `signoff/vfe_repair.toml`, is laid out again with
release 2.2's flow and spare islands and keeps the outline, pins and pin
order of 2.2's final DEF, which 2.2.1 keeps. Its whole sign-off with
`--record` gave `SIGNOFF PASS` with 29 checks, and `signoff run --release`
then gave `SIGNOFF PASS` with 30 checks on the same build (run 33). The
sources were judged as `f0a71fc`, and `4eee477` adds the recorded rows;
later commits change documents, records and two section labels of the
bench patch. A clean `make signoff`
of `6753704` from a fresh clone beside the project's folder rebuilt the
same netlist and final DEF (`633f2cf6`, `d7ddb0a3`) and passed all its
steps in 25 minutes (run 33). The releases before it
carry the faults (Libeccio-VFE integration notes, Releases and errata).

`make signoff` and `make handoff` now build release 2.3, with release 2.2's
layout as the reference that it is frozen against. The earlier releases'
patches, edit list and make files stay in the tree, and `make signoff`
rebuilds and judges all six of them at commit `54f10c2`. That commit has
the same sources, patches, edit list, flow, constraints and sign-off
configurations as `2ddb026`, whose clean `make signoff` gave `SIGNOFF PASS`
at every level (run 32), and adds the locked limits of the derivative on
wider memories, which every lock check now reads. `make signoff` was not
run at `54f10c2` itself.

Release 2.2 (commit `5de72b1`) and release 2.1.1 (commit `17ae592`) are
signed off, with their release runs passed. A clean `make
signoff` of commit `dce3146` gave `SIGNOFF PASS` at all five levels, with
every project check passing (run 28), and `signoff run ... --release` then
passed at all five on that build (run 29). Release 2.2 is release 2.1 laid
out again with 67 islands of spare cells in the same slot, with a
metal-only ECO stage and a trial of it (runs 26 and 27). Its commit is
`dce3146`'s layout, flow and sign-off configuration with the hand-off's
timing models corrected: the model writer leaves out the kit's full and half
adders' output-to-output arcs, and 2.2's model read one input 11.7 ps
better than flat timing, so its read-back failed until the models were
moved by what those arcs cost (run 29). Release 2.1.1 is release 2.1's
unchanged layout judged under the corrected bound on macro power, 48.75 mW
(run 25); its hand-off views are release 2.1's, file by file (run 29).
`signoff/pending` is empty. Its tool item, that the sign-off's timer leaves
those same arcs out, was wrong: the sign-off times them (run 29, Erratum).
With the item gone, 2.2's release run was made again on the same build and
gave `SIGNOFF PASS` with 30 checks (run 31).

Targets and results
-------------------

Release 2.3 holds every target of 2.2.1. Its figures come from run 33: the
layout made by `make repair-build`, the whole sign-off of
`signoff/vfe_repair.toml` that recorded its rows (commit `4eee477`,
`runs/33-repair.rst`), its release run, and the scan shift check, clock
report, gate check, spare check, four-state simulation, targets and
hand-off on the same layout. The 2.2.1 column is run 31's, as in the table
below.

| target | limit | release 2.3 (run 33) | release 2.2.1 (run 31) | state |
|---|---|---|---|---|
| repair of the five faults | a test each that fails on 2.2.1 and passes | 6 tests in 4 runs: all fail on 2.2.1 at 1.176 and 0.998 ns, all pass on 2.3; 12 runs pass | -- | met |
| sources and bench | 2.2.1's, then `eco/repair` | `make repair-source` | the grade's, then `eco/wait_records` | met |
| coverage, lines and branches; mutants | 90%; 85% and 70% | 99.8%, 99.2%; 29 of 30, 20 of 20 | 99.6%, 98.9%; 30 of 30, 20 of 20 | met |
| layout | release 2.2's flow, settings and spare islands | 52,942 cells placed, 8,592 um2 of cells | 2.2's final database and one edit list | met |
| frozen against 2.2's final DEF | ports, pins, pin order, outline | all kept | base layers too | met |
| equivalence and RTL | proved | both proved | both proved | met |
| setup, both modes, SS, TT and FF, 5% OCV | 0 or more | +33.1 ps | +110.4 ps | met |
| hold, both modes, every corner | 0 or more | +8.6 ps | +8.5 ps | met |
| standard-cell and macro power over the window | 13.0 and 48.75 mW | 12.534, 48.481 mW | 12.453, 48.449 mW | met |
| static IR drop, worst rail | 3% | 1.174% | 1.172% | met |
| mean arrival, latest late arrival, skew | 285 to 315 ps, 350 ps, 80 ps | 300.1 ps (298.0 at the flops), 341.8 ps, 53.3 ps | 294.2 ps, 332.6 ps, 49.8 ps | met |
| port registers about the mean | 30 ps | 12.4 ps | 14.6 ps | met |
| SLVT share; hold cells | 25%; under 10% | 4.9%; 2.90% | 6.0%; 2.35% | met |
| scan chains, gates | 12 within 10%, all shifting; every test enable on `scan_en` | 12 of 1,063 to 1,064 flops, all shift; 518 of 518 | 1,062 to 1,064; 518 of 518 | met |
| spares | as release 2.2 | 67 islands, 1,273 spares, 1.85%, reach 22.9 um | 2.2's, 9 used | met |
| read beats, work items, latency (bit 0) | 1.0, 2.0, 15 cycles | 1.00, 1.35, 12 | 1.00, 1.34, 12 | met |
| work items, latency (bit 1) | stated; 15 cycles | 1.49, 12 | 1.50, 12 | met |
| DRC, LVS | clean | 0 violations, LVS clean | the same | met |
| LEF, constraints, north pin list | 2.2.1's | equal byte for byte (`vfe.lef` `b0defdb1`, `make handoff-compare`) | 2.2's | met |
| hand-off read-back | within 10 ps of flat timing | worst +8.7 ps (`cpl_ready[7]` setup, the model above flat timing) | worst -2.7 ps | met |
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 29 checks, rows recorded | SIGNOFF PASS, 29 checks | met |
| clean `make signoff` | SIGNOFF PASS and every own step | all 7 steps pass, the same netlist and DEF (`6753704`) | -- | met |
| release run | SIGNOFF PASS with `--release` | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 30 checks | met |

Release 2.2.1 holds every target of 2.2. Its figures come from run 31: the
layout made by `make wait-layout` on 2.2's final database, the whole
sign-off of `signoff/vfe_wait_records.toml` that recorded its rows (commit
`0d732d9`, `runs/31-wait-records.rst`), and the scan shift check, clock
report, gate check, four-state simulation, mask comparison and hand-off on
the same layout. The 2.2 column is run 26's, as in the table below.

| target | limit | release 2.2.1 (run 31) | release 2.2 (run 26) | state |
|---|---|---|---|---|
| `AXI_CONTROL.wait_records` | RW, 0 after a core reset; at 1 no item of a frame before its last record beat | bench: 12 runs pass, 4 with the bit set; no early header at 1, 5 of 8 early at 0 | -- | met |
| sources and bench | the grade's, then `eco/wait_records` | `make wait-source`; 1.0 to 2.2 built from their own variables | -- | met |
| coverage, lines and branches; mutants | 90%; 85% and 70% | 99.6%, 98.9%; 30 of 30, 20 of 20 | the same | met |
| layout | 2.2's final database and one edit list | 9 spares, 29 nets edited (9 new) | -- | met |
| frozen against 2.2's final DEF | base layers, ports, pins, pin order, outline; 0 cells changed; nets bound 58 | all kept; 0, 0, 0, 0; 34 nets routed again | -- | met |
| equivalence and RTL | proved | both proved | both proved | met |
| setup, both modes, SS, TT and FF, 5% OCV | 0 or more | +110.4 ps | +110.4 ps | met |
| hold, both modes, every corner | 0 or more | +8.5 ps | +8.4 ps | met |
| standard-cell and macro power over the window | 13.0 and 48.75 mW | 12.453, 48.449 mW | 12.451, 48.449 mW | met |
| static IR drop, worst rail | 3% | 1.172% | 1.172% | met |
| mean arrival, latest late arrival, skew | 285 to 315 ps, 350 ps, 80 ps | 294.2 ps, 332.6 ps, 49.8 ps (12,683 flops) | 294.2 ps, 332.7 ps, 49.8 ps | met |
| port registers about the mean | 30 ps | 14.6 ps | 14.6 ps | met |
| SLVT share; hold cells | 25%; under 10% | 6.0%; 2.35% | 6.0%; 2.35% | met |
| scan chains, gates | 12 within 10%, all shifting; every test enable on `scan_en` | 12 of 1,062 to 1,064 flops, the bit's flop on chain 2, all shift; 518 of 518 | 1,062 to 1,063; 518 of 518 | met |
| read beats, work items, latency (bit 0) | 1.0, 2.0, 15 cycles | 1.00, 1.34, 12 | 1.00, 1.34, 12 | met |
| work items, latency (bit 1) | stated; 15 cycles | 1.50, 12 | -- | met |
| masks | metal and via layers only | M1 to M7, V1 to V6; no cell or macro reference changed | -- | met |
| LEF | 2.2's byte for byte | equal (`b0defdb1`) | -- | met |
| hand-off read-back | within 10 ps of flat timing | worst -2.7 ps (`cpl_valid[6]` hold) | worst -2.7 ps | met |
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 29 checks, rows recorded | SIGNOFF PASS | met |
| release run | SIGNOFF PASS with `--release` | SIGNOFF PASS, 30 checks (run 31; again on the clean build, run 32) | SIGNOFF PASS (run 29) | met |
| clean `make signoff` of six levels | all `SIGNOFF PASS`, 1.0 to 2.2 with run 28's sums | all six pass, sums equal, every own step passes (run 32, `2ddb026`) | five levels, run 28 | met |


The figures of release 2.2 come from run 26, the layout of run 26b built
with `make spare-build` and judged by the whole sign-off run of
`signoff/vfe_1ghz_spare.toml` that recorded its rows (commit `773f494`,
`runs/26-spare-layout.rst`), and by the spare check, the clock report, the
gate check, the scan shift check and `make spare-targets` on the same
layout. Those of release 2.1 come from run 23 (`runs/23-gated-signoff.rst`),
and its macro power is judged again under the corrected bound in run 25.
Power and drop are taken over 9,700 to 17,700 ns of the workload run at
0.998 ns. Both layouts were rebuilt from a clean checkout with the same sums
(run 28, `runs/28-release.rst`), and run 29 (`runs/29-release-runs.rst`)
made the release runs and the hand-off on that build.

| target | limit | release 2.2 (run 26) | release 2.1 (runs 23, 25) | state |
|---|---|---|---|---|
| setup, both modes, SS, TT and FF, 5% OCV | 0 or more | +110.4 ps | +62.0 ps | met |
| hold, both modes, every corner | 0 or more | +8.4 ps | +6.9 ps | met |
| standard-cell power over the window | 13.0 mW | 12.451 mW | 12.555 mW | met |
| macro power over the window | 48.75 mW | 48.449 mW | 48.447 mW (open on 48.25 mW in run 23, met in run 25) | met |
| static IR drop over the window, worst rail | 3% | 1.172% | 1.151% | met |
| mean `core_clk` arrival by sign-off, SS | 285 to 315 ps | 294.2 ps | 296.9 ps | met |
| insertion, latest late arrival with OCV | 350 ps | 308.3 ps, 332.7 ps late | 310.6 ps, 335.0 ps late | met |
| skew over flops and SRAM capture points, SS | 80 ps | 49.8 ps (FF 35.2 ps) | 52.5 ps (FF 22.0 ps) | met |
| port registers about the mean | 30 ps | 14.6 ps | 14.7 ps | met |
| outline, pins, pin order | those of 2.1's final DEF | equal (frozen); LEF identical byte for byte | equal to 2.0's | met |
| spare share of standard-cell area | about 2%, 1.5 to 3% | 1.86% (159.2 of 8,550.6 um2) | no spares | met |
| island set and ties | as the plan | 67 islands of the same 19 cells, every input on its island's tie, no output loaded | -- | met |
| reach | every cell within 25 um of an island | 22.8 um at most, over 51,100 cells | -- | met |
| 1.1 change near the fetcher and scheduler | 39 cells by kind | 41 islands reach them, 41 of each gate kind and 82 inverters | -- | met |
| utilization, starting and routed | that of the kept outline | 51.0%, 56.2% | 51.0%, 56.0% | met |
| SLVT share of cells | 25% | 6.0% | 5.8% | met |
| hold cells, share of cell area | under 10% | 2.35% | 3.48% | met |
| scan chains | 12 within 10%, all shifting | 12 of 1,062 to 1,063 flops, all shift, 134 spare flops off them | the same, no spares | met |
| clock gates' test enables | every one on `scan_en` | 518 of 518 | 518 of 518 | met |
| read beats, work items, latency | 1.0, 2.0, 15 cycles | 1.00, 1.34, 12 | 1.00, 1.34, 12 | met |
| DRC, LVS, equivalence, RTL | clean, proved | 0 violations, LVS clean, both proved | the same | met |
| metal-only stage and its trial | whole sign-off with `base_layers` kept | SIGNOFF PASS (run 27) | -- | met |
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 29 checks (run 26), 30 in run 28 | SIGNOFF PASS, 30 checks (run 28) | met |
| release run | SIGNOFF PASS with `--release` | SIGNOFF PASS, 30 checks (run 29) | SIGNOFF PASS, 30 checks (run 29) | met |
| hand-off views, read back | GDS, LEF, Liberty SS/TT/FF, netlist, SPEF, SDC; model within 10 ps of flat timing | all written, LEF 2.1's byte for byte, worst -2.7 ps (run 29, models moved) | all written, equal to 2.1's file by file (the GDS apart from its dates), worst -1.9 ps (run 29) | met |

Beside the window, and not targets: over the whole workload run release
2.2 draws 59.28 mW, 10.89 mW of it in standard cells (2.1: 59.29 and 10.91
mW, `make spare-whole-power`), and its 1,273 spares draw 0.21 uW over the
window, their leakage alone, by the power report's class of spare cells
(`make spare-power-report`).

The figures of release 2.0 come from run 19, the grade's layout built with
`make grade-build` at commit `40e9f4e` and judged by the whole sign-off run
of `signoff/vfe_1ghz.toml` that recorded its rows in `runs/signoff.csv`
(commit `3019027`, `runs/19-grade-signoff.rst`), and by `make grade-targets`,
the scan shift check and the four-state simulation on the same layout. Run
20 rebuilt that layout exactly from a clean checkout of `374adf5`. The
figures of release 1.1 come from run 16, the ECO's layout built on the final
database of run 15 with `make eco-build` at commit `2e0472b` and judged by
the whole sign-off run of `signoff/vfe_fetch_stop.toml` that recorded its
rows (commit `b2ad858`, `runs/16-fetch-stop-eco.rst`). Release 1.0's are
those of run 14 (`runs/14-closure-signoff.rst`), equal to 1.1's except where
the 1.1 column says otherwise. SRAM timing, power and IR drop rest on
typical-only views with an assumed internal clock latency, so figures that
involve the macros are estimates.

| target | limit | release 2.0, 1.0 GHz (run 19) | release 1.1, 850 MHz (run 16) | from | state |
|---|---|---|---|---|---|
| `core_clk` period in `func` | 1.000 ns (2.0), 1.176 ns (1.x) | 1.000 ns | 1.176 ns | constraints, sign-off sdc | met |
| north and AXI delay outside, in and out | 400 and 451 ps (2.0), 470 and 530 ps (1.x) | 400 and 451 ps | 470 and 530 ps | constraints, sign-off sdc | met |
| setup, `func` and `shift`, SS, TT and FF, 5% OCV, 35 ps uncertainty | 0 or more | +110.1 ps (func, SS) | +131.5 ps | sign-off slack | met |
| hold, both modes, every corner | 0 or more | +11.1 ps (FF) | +11.4 ps | sign-off slack | met |
| `core_clk` insertion to flops and SRAM capture points, SS | 350 ps | 305.8 ps midway, 330.3 ps late with OCV (FF 205.3 and 222.0 ps) | 317.6 ps, 343.5 ps late | `make targets` (clock report) | met |
| skew over that set, SS | 80 ps | 37.5 ps (FF 38.7 ps) | 58.4 ps | `make targets` (clock report) | met |
| mean `core_clk` arrival, SS | 285 to 315 ps (2.0) | 292.5 ps (289.8 ps at the flops by the clock report) | 299.7 ps | sign-off goals, `make targets` | met |
| port registers about the mean arrival | 30 ps | 15.7 ps | 17.3 ps | sign-off clocks | met |
| setup slack at placement | within 5% of the period | +77.7 ps (run 18) | +61 ps (run 5) | `runs/table.rst` | met |
| outline | 4:1, frozen at RTL freeze; 2.0: that of 1.1 | 399.44 x 99.63 um die, 395.118 x 95.31 um core, equal to 1.1's, pins and pin order unchanged | 399.44 x 99.63 um, 4.009:1, 39,796 um2 | sign-off goals and frozen, `make targets` | met |
| starting utilization | 52% (1.x); 2.0: that of the kept outline | 52.1%, 56.0% placed (bound 62%) | 52.0% | `make targets`, floorplan check | met |
| signal layers | M1 to M7 | M2 to M7 | M2 to M7 | sign-off routing | met |
| SLVT share of cells | 25% | 4.9% | 4.2% | `make targets` | met |
| hold buffers, share of standard-cell area | under 10% | 4.02% (0.80% on SRAM inputs) | 2.60% (0.41%) | `make targets` | met |
| static IR drop, each rail | 3% | 1.150% (VDD), 1.008% (VSS), SRAMs at 4.706 and 2.942 mW (run 21; 1.56% before the fix) | 0.976% (VDD), 0.855% (VSS) (run 21; 1.32% before) | sign-off ir | met |
| power at the workload | none | 64.07 mW (run 21; 103.7 mW before the fix) | 54.49 mW (run 21; 88.4 mW before) | sign-off power | estimate |
| read beats | 1.0 cycle a beat | 1.00 | 1.00 | bench, workload run | met |
| work items | 2.0 cycles an item | 1.34 | 1.33 | bench, workload run | met |
| completion to unblocked work item | 15 cycles | 12 | 12 | bench, latency run | met |
| scan chains | 12, within 10% | 12 of 1,062 to 1,063 flops, all shift | the same | `make targets` (scan shift) | met |
| DRC and LVS | clean | 0 violations, LVS clean | the same | sign-off drc, lvs | met |
| coverage, lines and branches | 90% | 99.6%, 98.9% | 99.6%, 98.9% | sign-off coverage | met |
| mutants, all and control | 85%, 70% | 100%, 100% | 100%, 100% | sign-off mutants | met |
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 29 checks (record written) | SIGNOFF PASS, 30 checks | whole sign-off | met |

The ECO of release 1.1 has its own bounds, on the frozen figures against
the final DEF of release 1.0 (sign-off frozen and goals, run 16):

| figure | bound | measured |
|---|---|---|
| cells added | 45 | 39 |
| cells removed | 0 | 0 |
| cells resized | 6 | 0 |
| cells moved | 0 | 0 |
| nets routed again | 154 | 92 |
| kept: ports, pins, pin order, outline, placement, clock tree | no change | no change |

The design has 12,765 registers at `SESSIONS` = 16, the top of the accepted
range of 12 to 16 and the nearest to the estimate of about 50,000 cells.
Synthesis of the release 1.1 RTL gives 47,040 logic cells (47,355 with
buffers and ties) at 1.176 ns and 47,352 (47,670) at 1.000 ns, by the
sign-off size check. The locked limits bound the size at 100,000 planned
cells, a ceiling of twice the estimate rather than a target.

Release 2.2.1
-------------

Release 2.2.1 (commit `0d732d9`) is signed off, with its release run
passed. It adds `AXI_CONTROL.wait_records` (bit 16) to release 2.2:
while it is 1 a staged frame issues only once its last record beat has been
taken from AXI. The change was made in metal alone on 2.2's final layout
from nine spare cells, by the edit list
`eco/wait_records/wait_records.edits` and the metal-only stage (run 31). Its
level, `signoff/vfe_wait_records.toml`, keeps 2.2's base layers, pins and
outline with 0 cells added, removed, moved or resized, and proves the edit
list against the changed sources' own synthesis and RTL. Its whole sign-off
with `--record` gave `SIGNOFF PASS` with 29 checks (run 31), and `signoff
run --release` then gave `SIGNOFF PASS` with 30 checks on the same build.
Commits after `0d732d9` change only records, documents and the floorplan
that `make wait-targets` reads. A clean `make signoff` of all six levels
from a fresh clone of `2ddb026` beside the project's folder (203 minutes at
12 sign-off threads) gave `SIGNOFF PASS` at every level, with 1.0 to 2.2
at run 28's netlist and DEF sums and 2.2.1 at its judged final DEF
`cbefabcd`, and every own step passed (run 32).
`signoff run --release` then gave `SIGNOFF PASS` on that build at 2.2.1
(30 checks), 1.0 (29), 1.1 (30), 2.0 (30) and 2.1.1 (30) (run 32), and 2.2's passed again on the project's own build (run 31).

Release 2.2
-----------

Release 2.2 is release 2.1 laid out again with islands of spare cells, as
the base of later changes in metal alone. Its netlist is the revision's
synthesis, copied unchanged (`cccfcf08`), and the spares exist in the layout
alone. Its own files are the make file `mk/spare.mk`, the settings in
`flow/vfe_1ghz_spare/` (read ahead of the revision's and the grade's) and
the sign-off configuration `signoff/vfe_1ghz_spare.toml`, which includes the
revision's locked limits, the grade's modes and the shared checks, and
freezes the ports, pins, pin order and outline of release 2.1's final DEF.

- `flow/spares.tcl` puts in 67 islands of 19 cells after the scan stitch and
  global placement and before the tree: 40 in a grid over the control logic
  and three up each SRAM channel, fixed, the gates and ties don't-touch. The
  count and places are derived in `doc/floorplan.rst` (Spare cells), and
  `doc/spares.png` maps them. `scripts/check_spares.py` checks every later
  stage's DEF against the insertion's record, and the placement, floorplan
  and scan shift checks accept exactly the spare flops whose clock is on
  their island's tie.
- The tree builder chose a BUFx12f root around the islands and the mean
  arrival fell to 285.5 ps; release 2.1's BUFx8 is set at the root (run
  26b).
- `make spare-metal METAL_EDITS=FILE` makes a change in metal alone on the
  final database (`flow/metal_eco.tcl`): the nearest free spare of each
  kind, a used flop on the nearest leaf and chain, only touched nets routed
  again, and a failure on any moved cell or timing miss.
  `doc/integration.rst` (Spare cells and metal-only changes) describes the
  edit list. `make spare-trial` is its trial (run 27): 16 spares in every
  unit and one spare flop on the tree and a chain, judged by
  `signoff/vfe_1ghz_spare_trial.toml` with `base_layers` kept. The trial
  is not a release and stays out of `make signoff`.
- Release 2.2.1 is the first change made with the stage: nine spares and 29
  nets, from `eco/wait_records/wait_records.edits`, derived gate by gate on
  2.2's netlist (`eco/wait_records/README.rst`). Before it the stage was
  made to build a working flop: the chain is spliced from the flop's named
  output net, the edit can place the flop near a cell or an island, only
  nets that clock flops are leaves, and every edited net must keep one
  driver and a load (run 30, `tests/metal`).
- `make handoff` writes release 2.2's views into
  `build/handoff-vfe_1ghz_spare/`; its abstract is 2.1's, byte for byte.
  The model writer leaves out the kit's full and half adders' arcs from
  their carry output to their sum output, which flat timing follows, and
  2.2's model read `cpl_valid[4]`'s setup 11.7 ps better than flat timing.
  `flow/output_arcs.tcl` times every port with and without those arcs, and
  `scripts/model_arcs.py` moves each losing port's tables by the loss;
  `make handoff-compare` compares two hand-offs view by view.

Release 2.2 was judged as commit `dce3146`, cloned beside the project's own
folder and built from empty by `make signoff` (run 28,
`runs/28-release.rst`): `SIGNOFF PASS` at all five levels with every own
step. `signoff run ... --release` then passed on all five levels of that
build (run 29, `runs/29-release-runs.rst`). `make handoff` on it stopped on
2.2's read-back, for the reason above; with the models moved (`1e3994a`)
all four read-backs passed. Release 2.2 is commit `5de72b1`, which changes
only the hand-off's scripts and tests, a report of the arcs' cost,
`signoff/pending`, the tools' notes and the records since `dce3146`; its
views were built and read back there, and its release run was repeated at
`14a2edb` with the tool item in place (run 29). A clean `make signoff` of
`5de72b1` itself was not made.

Release 2.1.1
-------------

Release 2.1's sign-off was open on macro power: the locked bound of 48.25 mW
counted the SRAM estimates alone, while the sign-off also books to each
macro the switching of the read-data wires that it drives. The corrected
lock bounds it at 48.75 mW, and release 2.1.1 is release 2.1's layout,
unchanged, signed off under it. Commit `17ae592` copies the lock in and
clears the pending row, and changes nothing else of the revision. Its
netlist and final DEF keep their sums (`cccfcf08`, `746b7d5b`), and its
views are those of 2.1. Run 25 (`runs/25-release.rst`) gives its verdicts,
from the clean build of run 28. Its release run passed on that build, and
its views, built there, equal those of release 2.1 built again from empty
at `0f28936`, file by file, the GDS apart from the dates that its writer
stamps (run 29). Views built by later commits carry moved models (Release
2.2).

Release 2.1
-----------

Release 2.1 is the low-power revision of the 1.0 GHz grade, a drop-in for
release 2.0. Its sources, bench, constraints and modes are the grade's, and
the grade's copy of the sources serves both. Its own files are the make file
`mk/lp.mk`, the synthesis constraints `constraints/vfe_1ghz_lp_synth.sdc`,
the settings in `flow/vfe_1ghz_lp/` (read ahead of the grade's) and the
sign-off configuration `signoff/vfe_1ghz_lp.toml`, which includes the locked
limits and the shared checks and freezes the ports, pins, pin order and
outline of release 2.0's final DEF.

- Synthesis turns the enables of register banks of 5 to 32 bits into gates
  of the RTL's own gate cell: 459 gates over 5,060 bits. It reads the grade's
  constraints less the core reset's crossing exception, without which it
  kept every bank that the core reset clears ungated (344 gates over 3,111
  bits, run 22). The equivalence check proves the placed netlist against the
  RTL with synthesis's hints. No RTL change was needed.
- The layout puts each gate at the centre of its bank, the scan step hangs
  every gate's test enable on the `scan_en` tree, and `make lp-gates`
  checks it. The tree builder may size the gates from x1 to x5 and keeps its
  own root buffer: with x1 gates the late arrival was 360.3 ps (run 22b).
- `make lp-baseline-power`, `lp-whole-power`, `lp-idle-power` and
  `lp-power-report` give release 2.0 over the window, the revision over the
  whole run, the idle block of both and the power by class and unit.
- `make handoff` writes the revision's views into
  `build/handoff-vfe_1ghz_lp/`; its abstract is 2.0's, byte for byte.
  `doc/integration.rst` (The low-power revision) gives what differs.

Release 2.1 was judged as commit `0f28936`, cloned beside the project's own
folder and built from empty (run 24, `runs/24-release.rst`).

- `make signoff`, without `--record`: the layouts of releases 1.0, 1.1, 2.0
  and 2.1, each with the same netlist and final DEF as runs 14 to 23. The
  sign-off runs of releases 1.0, 1.1 and 2.0 gave `SIGNOFF PASS` (29, 30
  and 30 checks), and that of release 2.1 `SIGNOFF OPEN` on its pending
  macro power, with 29 checks passed, frozen and record among them. Every
  project check passed on every layout, the revision's gate check too.
- `signoff run ... --release`: `SIGNOFF FAIL` on release 2.1, whose pending
  row a release run does not take, and `SIGNOFF PASS` on releases 2.0, 1.0
  and 1.1.
- `make handoff`: the views of releases 1.1, 2.0 and 2.1 were built, and all three read-back checks passed.
- CI's placement of the revision then failed its floorplan check, which
  wanted the grade's 52% starting utilization; commit `bf8e943` sets the
  revision's figure to the 51.0% that its cells give, and its layout built
  again has the same final DEF. Later commits add records and documents.

Erratum of releases 1.0 to 2.0
------------------------------

The power and IR figures published with releases 1.0, 1.1 and 2.0 counted
each SRAM twice: the sign-off added the specification's estimate, and the
SRAM views still carried the kit's clock-pin energy and leakage. The
sign-off's views now carry no power (run 21). The layouts are unchanged, so
synthesis and layout keep the views as released, and the three levels
rebuild with the same netlist and final DEF sums. Their rows were recorded
again, one whole run each.

| release | power, published | power, corrected | drop, published | drop, corrected | left to the chip grid |
|---|---|---|---|---|---|
| 1.0 | 88.4 mW | 54.49 mW | 1.32% | 0.976% (6.83 mV) | 2.02%, 14.2 mV |
| 1.1 | 88.4 mW | 54.49 mW | 1.32% | 0.976% (6.83 mV) | 2.02%, 14.2 mV |
| 2.0 | 103.7 mW | 64.07 mW | 1.56% | 1.150% (8.05 mV) | 1.85%, 12.9 mV |

Release 2.0
-----------

Release 2.0 is the 1.0 GHz grade of release 1.1. Its sources are those of
1.1 (the released RTL and bench with the patches of `eco/fetch_stop`),
copied by `make grade-source` into `build/vfe_1ghz/source`. Its own files
are the functional constraints `constraints/vfe_1ghz_func.sdc`, the flow
settings by stage in `flow/vfe_1ghz/` (read ahead of `flow/settings.tcl`), the
make file `mk/grade.mk` and the sign-off configuration
`signoff/vfe_1ghz.toml`, which includes the locked limits of the grade and
the checks shared with 1.x and freezes the ports, pins, pin order and
outline of release 1.1's final DEF. The flow's scripts are shared, and the
settings of 1.x are unchanged, so 1.0 and 1.1 still rebuild exactly.

- No RTL change was needed: synthesis at 1.000 ns met timing at placement
  with +77.7 ps, where the plan had expected four unit pairs up to 59 ps
  short (run 18). So no pipeline stage was added and the architecture is
  unchanged.
- The first tree arrived at 282.6 ps at the flops, under the band that keeps
  the chip's spine matched. A BUFx8 in place of the tree builder's BUFx12f
  at the clock root (`CLOCK_ROOT_CELL`) brought the mean to 292.5 ps by
  sign-off, with the latest late arrival at 330.3 ps (run 18).
- The grade's bench runs at 0.998 ns, not 0.999 ns: the bench's precision
  is 1 ps, so 0.999 ns runs as 1.000 ns, in one phase with `reg_clk`.
  `make grade-reset-window` shows 23 in-transfer core resets in the window
  of review row R5 at 0.998 ns (`doc/verification.rst`, The 1.0 GHz grade's
  bench). Seeds 2 to 100 of `disable`, `displace`, `stream`, `errors` and
  `backpressure` at 0.998 ns passed 495 of 495 runs.
- `make handoff` writes the grade's views into `build/handoff-vfe_1ghz/`.
  Its abstract is the same file as 1.1's. `doc/integration.rst` (The 1.0 GHz
  grade) gives what differs, and the drop left to the chip grid, 1.44%.

Release 2.0 was judged as commit `374adf5`, cloned beside the project's own
folder and built from empty (run 20, `runs/20-release.rst`); the commit that
records it adds only this record, the picture and the README:

- `make signoff`, without `--record`: the layouts of release 1.0, of the ECO
  of release 1.1 and of the grade, each with the same netlist and final DEF
  as before (runs 14 to 19). Their sign-off runs gave `SIGNOFF PASS` with
  29, 30 and 30 checks, with lock, goals, frozen (for 1.1 and the grade) and
  record in force, and the scan shift check, the four-state simulation and
  `make targets` passed on each layout.
- `signoff run ... --release` on the same build, for `signoff/vfe_1ghz.toml`,
  `signoff/vfe.toml` and `signoff/vfe_fetch_stop.toml`: `SIGNOFF PASS`, 30,
  29 and 30 checks.
- `make handoff`: the views of release 1.1 and of the grade were built, and
  both read-back checks passed.

Release 1.1
-----------

Release 1.1 adds to release 1.0 the fetch-stop ECO (`eco/fetch_stop`): a
record fetch now ends in the cycle after a disable or read error of its own
session. The RTL, bench, constraints and flow of 1.0 stay in the tree as
released, so that make rebuilds the 1.0 database exactly. The RTL and bench
changes are patches in `eco/fetch_stop`, which make applies to a copy of the
sources in `build/eco/fetch_stop`, and the layout change is the script
`eco/fetch_stop/layout.tcl` on the final database of 1.0, followed by the
flow's ECO passes and final stage. Its sign-off configuration,
`signoff/vfe_fetch_stop.toml`, includes the same limits and checks, takes the
patched sources and their synthesis, and holds the final DEF of 1.0 as its
frozen start.

Release 1.1 was judged as commit `49969a6`, cloned beside the project's own
folder and built from empty (run 17, `runs/17-release.rst`); the commit that
records it adds only this record and documents:

- `make signoff`, without `--record`: the release 1.0 layout rebuilt exactly
  (the same synthesis netlist and final DEF as runs 14 and 15) and its
  sign-off gave `SIGNOFF PASS`, 29 checks; the ECO's layout (the same final
  DEF as run 16) gave `SIGNOFF PASS`, 30 checks, with lock, frozen, goals and
  record in force. The scan shift check, the four-state simulation and
  `make targets` passed on each layout.
- `signoff run signoff/vfe.toml --release` and `signoff run
  signoff/vfe_fetch_stop.toml --release` on the same build: `SIGNOFF PASS`,
  29 and 30 checks.
- `make handoff`: the views of release 1.1 were built and their read-back
  check passed.

Erratum of release 1.0
----------------------

On release 1.0, when a session is disabled or gets an AXI read error while a
record fetch of its frame still has bursts to send and that frame has
already issued, the fetch goes on and its beats are not discarded. They land
in the slice-buffer half of the next frame, of any session, and that frame
and later ones in the same half send the earlier frame's slice records to
the decode cores. No status shows it. Release 1.1 fixes it
(`doc/design_review.rst`, row E1, and `doc/integration.rst`, Releases and
errata). The 1.0 bench also had two faults of its own, found with new seeds
(rows E2 and E3), which the 1.1 bench fixes.

Release 1.0
-----------

Release 1.0 is the commit tagged `v1.0` (`f6c75bf`). It was judged as
commit `0809afa`, cloned beside the project's own folder and built from
empty (run 15, `runs/15-release.rst`):

- `make signoff`, without `--record`: `SIGNOFF PASS`, 29 checks passed with
  lock, goals and record among them, and the scan shift check, the
  four-state simulation and `make targets` passed.
- `signoff run signoff/vfe.toml --release` on the same build:
  `SIGNOFF PASS`, 29 checks passed.
- `make handoff` (now `make handoff-1.0`): the views were built and their
  read-back check passed.

That build reproduced run 14 exactly (the same netlist and final DEF). The
SRAM timing, power and IR drop rest on abstract, typical-only models and
are estimates.

Open points and deviations
--------------------------

- The plan asked for a north band of at least 12 um above the macro columns.
  The 52% outline leaves 9.99 um, and macros may not be turned, so the band is
  narrowed there and its registers spill into the channels
  (`doc/floorplan.rst`).
- The plan's hand-built clock trunk missed the 350 ps insertion limit (run 6),
  so the tree builder builds the tree, with the SRAM clock pins hung ahead of
  the flops.
- A slice record is stored as one word (its bytes 0 to 15 and 32 to 47)
  instead of two, because two words a record measured 2.19 cycles a work item
  (`doc/design_review.rst`, A1).
- SRAM timing, power and IR drop rest on abstract, typical-only models and are
  estimates.
- The late arrival of `core_clk` with OCV, 343.5 ps at SS on release 1.1
  (343.4 ps on 1.0), leaves 6.5 ps of the 350 ps limit.
- `reg_clk` is balanced to `core_clk` when the tree is built, but repair and
  routing then move the `core_clk` flops later, and on the routed layout
  `reg_clk` arrives 28 ps before them at SS. Shift mode pays for that with 86
  hold cells on the crossings (run 14).
- The SS timing model of release 1.0 agrees with flat timing within 9.8 ps
  at its worst port (`cpl_ready[4]`, hold), against the read-back check's
  tolerance of 10 ps. That of release 1.1 agrees within 7.2 ps
  (`axi_rready`, setup), and gives a reconvergence credit of up to 39.4 ps
  at the outputs against 30.4 ps. The ECO changed no port path, and the
  cause of the difference was not traced.
- The bench of release 1.1 sees record beats arrive, not the splitter's read
  of them, and its directed windows force the fault with long fabric delays
  on single reads; a read error on a record burst of the fetch's own session
  was not forced (`doc/verification.rst`, Release 1.1 bench).
- The plan named 0.999 ns as the grade's bench period. The bench's 1 ps
  precision rounds its half period, so it runs at 1.000 ns in one phase with
  `reg_clk`. The grade uses 0.998 ns. At exactly 1.000 ns the workload gave
  1.42 cycles a work item against 1.34 at 0.998 ns, with the same RTL and
  bench, and the cause was not traced beyond the phase of the two clocks.
- The bench's in-transfer resets are timed from the rise of `reg_req`, which
  the probe saw on a `core_clk` edge in every case although the host sets it
  after a `reg_clk` edge. Why was not found. The probe was not run on a
  changed RTL.
- The grade's mean arrival lies 7.2 ps before release 1.1's, within the
  15 ps allowed, and its hold cells take 4.02% of the cell area against
  2.60%. Its latest late arrival leaves 19.7 ps of the 350 ps limit.
- The grade's root buffer was sized down by a setting, from a trial of four
  choices on the saved clock-tree stage (run 18). The low-power revision's
  longer tree takes it out again.
- Release 2.1 was released with its sign-off open on macro power, 48.447 mW
  over the window against the locked 48.25 mW, which counted the estimates
  alone while the sign-off adds the switching of the nets that the SRAMs
  drive. The corrected lock bounds it at 48.75 mW, and release 2.1.1 passes
  under it with the same layout.
- The layout's timing-driven placement reads the SRAM views' power tables,
  so synthesis and layout keep the kit's power in their views and only the
  sign-off's views carry none (run 21).
- The revision's synthesis reads the constraints without the core reset's
  crossing exception, because synthesis leaves every enable on a path with
  an exception ungated. Layout and sign-off read them whole.
- The scan shift check did not see one gate whose test enable was tied off,
  because that gate's enable stayed high through the shift; 20 tied off
  failed 8 chains. The gate check is what holds every gate to `scan_en`.
- The revision's 2,863 flops still clocked every cycle draw 3.56 mW of the
  12.56 mW; the largest groups are the SRAM wrappers' read-data registers
  and the scoreboard's busy marks, slot states and slice counts, which only
  an RTL change could gate. The gates were chosen on the same run as the
  window that judges them, and the idle block was simulated for 2 us only.
- The plan expected the SRAM channels to be full. In release 2.1's final
  layout they hold 5.4% of their row area in cells, so each takes three
  islands. The north band, 46% used and full over the link groups, takes
  none, and its cells are reached from the islands below it, 22.8 um away
  at the most against the 25 um bound.
- Reach is measured from each cell's centre to the nearest island's box.
  Density is counted per floor area, macros included: 2.71 islands per
  1,000 um2 over the control logic against 1.16 over the columns.
- The metal-only stage chooses spares by distance alone. It times both
  modes at SS and FF on its own extraction and leaves slew, load, antennas
  and DRC to the sign-off of the changed level. It fails on a miss rather
  than mending it, so a functional change must bring its own spare buffers
  in the edit list. Release 2.2.1 is the first functional change made with
  it, and needed no extra spare.
- The trial's edits are chosen on the layout's own timing by
  `flow/spare_trial.tcl`, so a rebuilt layout with other net names gives
  other edits. Its scratch level's rows were recorded by its own first run
  (run 27).
- The sign-off's timer times the kit's arcs from an output to an output,
  the full and half adders' CON to SN, although openroad warns `STA-1212`
  on each as it reads the Liberty. The tool item of run 29 that said
  otherwise is cleared (run 29, Erratum). In the sign-off's own timing of
  release 2.2 at SS they cost 168 ends up to 21.8 ps of setup and 218 ends
  up to 10.4 ps of hold, and the least setup slack of an end that they
  touch is +137.8 ps. The other levels, corners and modes were not checked
  this way.
- The timing model's writer leaves the same arcs out. The hand-off moves a
  losing port's tables as a whole by the larger loss with ideal inputs and
  with the hand-off's driver, so the model is exact at those two points and
  keeps the writer's shape elsewhere, and reads up to 2.7 ps pessimistic at
  2.2's `cpl_valid[6]` hold. The views of releases 1.1, 2.0 and 2.1.1 as
  released, and 2.2's built at `dce3146`, keep the writer's models: their
  `cpl_valid` hold constraints read up to 1.8 ps optimistic (run 29), and
  2.2's `cpl_valid[4]` setup 11.5 ps at SS.
- The GDS writer stamps the time of writing on the library and on each
  structure, so two builds of one layout have different GDS sums. `make
  handoff-compare` reads every other record.
- CI takes 26 minutes alone (run 33, a clean clone of `1321773`), over its
  20-minute aim. Release 2.3's function checks and placement came in, and
  release 2.2's placement and 2.2.1's early check went out.
- The clean `make signoff` of all six levels (run 32) was made on
  `2ddb026`, not on release 2.2.1's own commit `0d732d9`. The commits
  between change records, documents and the floorplan that `make
  wait-targets` reads, and no source, patch, edit list, flow script,
  constraint or sign-off configuration.
- The working-flop trial's scratch level (run 30) first failed the record
  check alone, having no recorded rows. Its run with `--record`, which
  passed, came after release 2.2.1's edit list had been made, though
  before that list was judged.
- The metal-only stage requires every edited net to keep a driver and a
  load, so an edit that takes the last spare input off an island's tie
  stops the stage on that tie net. No edit so far has done so.
- The sign-off takes 12 bench runs at most, so 2.2.1's bench merges
  released tests into shared runs (stream, refill and displace; the three
  reset tests) to make room for four runs with the bit set. With the bit
  set, work items and latency are measured and stated, and only the
  15-cycle latency limit is asserted.
- An edit list names the nets of the layout that it was written for. A
  rebuilt 2.2 with other net names needs its edit list derived again, and
  the equivalence check is what shows a stale one.
- The first clean `make signoff` of this round (commit `17ae592`) passed
  release 1.0's sign-off and was then stopped to give the machine to the
  spare level; its scan shift and target steps of 1.0 were cut off by the
  stop, not failed (run 25).
- Release 2.3 keeps +33.1 ps of setup at SS against 2.2.1's +110.4 ps, and
  its latest late arrival with OCV is 341.8 ps of the 350 ps limit. Its
  worst path is the fetcher's burst address adder, which the repair does
  not change, with a capture clock 40 ps earlier than its launch (run 33).
- One mutant of release 2.3's register port survives. It changes the
  request's hold value only while the peer-in-reset flag masks an
  acknowledge, and with every core reset at its minimum length or longer
  the request is raised again before the core side leaves reset, so no
  legal input tells it apart. This rests on reasoning, not a proof
  (Libeccio-VFE verification, Mutants).
- The weaknesses of the new tests are listed in Libeccio-VFE verification,
  Release 2.3's checks: the read bound after an error is checked with an
  8-cycle grace, the issue bound in one case, and the race of a disable
  with a give-way only where the sweep lands.

RTL freeze
----------

The RTL is frozen as it stands at commit `75e04fa`, with the outline that 52% starting
utilization gave: die 399.44 x 99.63 um, core 395.12 x 95.31 um (7,317 sites
by 353 rows, `FROZEN_CORE` in `flow/settings.tcl`). A later RTL change needs
a reason from a report, a review or a failing test, written in its commit.

Building and testing
--------------------

The test command is `bash .ci/run`, which installs what it uses and runs
`make ci`: the sign-off's function checks (lock, design, bench, coverage and
mutants), synthesis and the layout flow through placement with the floorplan
check, the equivalence check of the placed netlist against the RTL, the early
sign-off check of the constraints on the placed layout, the function checks
of the ECO's patched sources with a sweep of ten seeds over the runs that it
touches, the same for the 1.0 GHz grade's sources at its bench period with
the reset-window probe, the grade's flow through placement with its
equivalence and early checks, the locks of the low-power revision and of
release 2.2 (whose sources, design and bench are the grade's), release
2.2.1's function checks, release 2.3's function checks and its placement
with the spare stage, the floorplan and spare checks, the gate check, the
equivalence check with synthesis's hints and the early check (2.3 is laid
out with 2.2's flow, so its placement stands for 2.2's and the revision's),
and the project's own tests (`pytest tests`).
With release 2.3's checks in it, it passed in 26 minutes alone on a clean
clone of `1321773` at its 8 threads, with an empty `HOME`, against the 20
minutes aimed at, and in 36 minutes on one of `f0a71fc` at 5 threads beside
a whole sign-off. Its steps were not timed one by one.

| target | what it does |
|---|---|
| `make synth` | synthesis at the slow corner into `build/synth/vfe.v` |
| `make place` | floorplan, pins, power grid, scan, placement and the floorplan check |
| `make gds` | clock tree, repair, routing, the ECO on the extracted routes, fill, extraction, the final DEF, GDS and picture |
| `make paths` | the worst paths by class in both modes and the hold cells by class, on the final layout |
| `make eco-build` | the ECO of release 1.1: patched sources, their synthesis and the ECO's layout in `build/eco/fetch_stop/` |
| `make eco-sweep` | bench runs over a range of seeds on the patched sources |
| `make grade-build` | the 1.0 GHz grade: its copy of the sources, synthesis at 1.000 ns and the layout in `build/vfe_1ghz/` |
| `make grade-place`, `grade-paths`, `grade-clock-report`, `grade-targets` | the grade's placement, worst paths, clock report and targets |
| `make grade-reset-window` | which in-transfer resets of the bench land in the register crossing's reset window, at the grade's bench period |
| `make grade-sweep` | bench runs over a range of seeds on the grade's sources |
| `make lp-build` | the low-power revision: synthesis with clock gates and the layout in `build/vfe_1ghz_lp/` |
| `make lp-gates`, `lp-paths`, `lp-clock-report`, `lp-targets`, `lp-equivalence` | the revision's gate check, worst paths, clock report, targets and equivalence check |
| `make lp-baseline-power`, `lp-whole-power`, `lp-idle-power`, `lp-power-report` | release 2.0 over the revision's window, the revision over the whole run, the idle block of both, and power by class and unit |
| `make spare-build` | release 2.2: the revision's netlist copied, the layout with spare islands and the spare check after every stage in `build/vfe_1ghz_spare/` |
| `make spare-place`, `spare-gates`, `spare-paths`, `spare-clock-report`, `spare-targets`, `spare-equivalence` | release 2.2's placement with its spares and checks, gate check, worst paths, clock report, targets and equivalence check |
| `make spare-metal METAL_EDITS=FILE` | a change in metal alone on release 2.2's final database, in `build/vfe_1ghz_spare/metal/NAME/` |
| `make spare-trial`, `spare-trial-signoff`, `spare-trial-scan`, `spare-trial-clock-report` | the trial of the metal-only stage and its checks |
| `make spare-whole-power`, `spare-power-report`, `spare-pictures` | release 2.2 over the whole run, power by class and unit with the spares apart, and the pictures in `doc/` |
| `make handoff` | the views of the current release, 2.3, for chip integration in `build/handoff-vfe_repair/`, read back against its layout; `make handoff-1.0`, `handoff-1.1`, `grade-handoff`, `lp-handoff`, `spare-handoff` and `wait-handoff` give those of the earlier releases |
| `make repair-source`, `repair-synth`, `repair-build`, `repair-function` | release 2.3: the repaired sources, their synthesis with the revision's settings, the layout with spare islands in `build/vfe_repair/layout/`, and the function checks |
| `make repair-place`, `repair-gates`, `repair-equivalence`, `repair-paths`, `repair-clock-report`, `repair-signoff-run`, `repair-scan`, `repair-four-state`, `repair-targets`, `repair-handoff`, `repair-pictures` | release 2.3's placement with its checks, gate check, equivalence check, worst paths, clock report, sign-off, scan shift check, four-state simulation, targets, hand-off and the pictures in `doc/` |
| `make handoff-compare HANDOFF_A=DIR HANDOFF_B=DIR` | two hand-offs view by view: byte for byte, the GDS record by record apart from its dates |
| `make spare-output-arcs` | what the adders' output-to-output arcs cost every end of release 2.2, at SS and FF (`make output-arcs` in any level's own make call) |
| `make wait-source`, `wait-synth`, `wait-layout`, `wait-function` | release 2.2.1: the changed sources, their synthesis (the equivalence reference), the metal-only change on release 2.2's final database in `build/vfe_wait_records/layout/`, and the function checks of the changed sources |
| `make wait-gates`, `wait-masks`, `wait-paths`, `wait-clock-report`, `wait-signoff-run`, `wait-scan`, `wait-four-state`, `wait-targets`, `wait-handoff`, `wait-signoff` | release 2.2.1's checks, the layer-by-layer comparison with 2.2's GDS, its sign-off and hand-off |
| `make spare-flop-trial`, `spare-flop-trial-signoff`, `spare-flop-trial-scan`, `spare-flop-trial-clock-report` | the working-flop trial of the metal-only stage (run 30) and its checks |
| `make signoff` | rebuilds release 2.3 and the layout of release 2.2 that it is frozen against from a clean checkout, and runs 2.3's whole sign-off and the project's own checks; at commit `54f10c2` it rebuilds and judges releases 1.0 to 2.2.1 |
| `make model` | the protocol models (not in CI) |
| `make equivalence NETLIST=...` | equivalence of a netlist against the RTL |

`build/` is made by the first command and is never committed.

Repository
----------

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file; `rtl/files.f` lists them |
| `tb/` | the self-checking testbench and simulation models of the macros and the clock gate |
| `model/` | the reference model (Python) and the protocol models (Murphi) |
| `constraints/` | the SDC of each mode, `func` and `shift`, the 1.0 GHz grade's `func` and its low-power revision's synthesis constraints |
| `flow/` | the layout scripts, a file per stage, with their settings, and the metal-only stage; `flow/vfe_1ghz/`, `flow/vfe_1ghz_lp/` and `flow/vfe_1ghz_spare/` hold the grade's, the revision's and release 2.2's settings, the last with the working-flop trial's edit list |
| `scripts/` | SRAM timing views, floorplan and target checks, scan shift, clock-gate and spare checks, power reports, pictures |
| `signoff/` | the sign-off configurations of release 1.0, of the ECO, of the 1.0 GHz grade, of its low-power revision, of releases 2.2, 2.2.1 and 2.3 and of the two trials of the metal-only stage, the modes and checks they share, the locked limits and the open items |
| `eco/` | each change's RTL and bench patches, with its layout script or edit list and its note; `eco/repair` is release 2.3's |
| `doc/` | the interface, the specification, integration notes, the design review, verification and models |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/` | the project's own tests and their cases, and the reset-window and idle-block probes |
| `tools/` | everything that names a tool: see `tools/README.rst` |

Tools
-----

The project needs the installed `signoff` command (version 1.6d), which is
its sign-off: only its `SIGNOFF PASS` signs the block off. Synthesis,
placement and routing, simulation and the equivalence check run on the tools
named in `tools/README.rst`. OpenROAD, KLayout, Verilator, Python 3 with
pytest, and rumur (for `make model`) are also used.

Libeccio-VFE
============

Libeccio-VFE is the decode command front end of one media engine in a
transcode accelerator. It fetches frame commands and slice parameter records
for up to 16 video sessions from host command rings over AXI, holds each frame
until every reference picture that it names has been decoded, and feeds its
slices as 128-bit work items to eight decode cores, whose completions it takes
back. It is one flat ASAP7 block of about 47,000 cells and 14 SRAM macros,
laid out as a 4:1 strip between the decode core row (north) and the memory
fabric (south), with `core_clk` at 850 MHz (1.176 ns).

![Routed layout of release 1.1 (run 17)](doc/layout.png)

**Status: signed off, release 1.1 (commit `49969a6`).** Release 1.1 is release 1.0 with one
functional ECO, the fetch stop (run 16), made on the routed database of 1.0.
Its layout passed its own sign-off with the frozen database in force, and
the 1.0 layout still rebuilds exactly and passes (Release 1.1, below).
`signoff/pending` is empty. Release 1.0 has an erratum, which 1.1 fixes.

Targets and results
-------------------

The figures of release 1.1 come from run 16, the ECO's layout built on the
final database of run 15 with `make eco-build` at commit `2e0472b` and judged
by the whole sign-off run of `signoff/vfe_fetch_stop.toml` that recorded its
rows in `runs/signoff.csv` (commit `b2ad858`, `runs/16-fetch-stop-eco.rst`),
and by `make targets`, the scan shift check and the four-state simulation on
the same layout. Those of release 1.0 come from run 14, the layout of commit
`5a573a0` judged by its own whole sign-off (`runs/14-closure-signoff.rst`),
which run 15 rebuilt exactly. SRAM timing, power and IR drop rest on
typical-only views with an assumed internal clock latency, so figures that
involve the macros are estimates.

| target | limit | release 1.1 (run 16) | release 1.0 (run 14) | from | state |
|---|---|---|---|---|---|
| setup, `func` and `shift`, SS, TT and FF, 5% OCV, 35 ps uncertainty | 0 or more | +131.5 ps (func, SS) | +131.5 ps | sign-off slack | met |
| hold, both modes, every corner | 0 or more | +11.4 ps (FF) | +11.4 ps | sign-off slack | met |
| `core_clk` insertion to flops and SRAM capture points, SS | 350 ps | 317.6 ps midway, 343.5 ps late with OCV (FF 195.9 and 211.5 ps) | 317.5 ps, 343.4 ps late | `make targets` (clock report) | met |
| skew over that set, SS | 80 ps | 58.4 ps (FF 28.8 ps) | 58.4 ps | `make targets` (clock report) | met |
| port registers about the mean arrival | 30 ps | 17.3 ps | 17.3 ps | sign-off clocks | met |
| setup slack at placement, before freeze | -59 ps or better | as 1.0 | +61 ps (run 5) | `runs/table.rst` | met |
| starting utilization | 52% | 52.0% | 52.0% | `make targets` | met |
| outline | 4:1, frozen at RTL freeze | 399.44 x 99.63 um die, 4.009:1, 39,796 um2 | the same | `make targets`, sign-off goals and frozen | met |
| signal layers | M1 to M7 | M2 to M7 | M2 to M7 | sign-off routing | met |
| SLVT share of cells | 25% | 4.2% | 4.2% | `make targets` | met |
| hold buffers, share of standard-cell area | under 10% | 2.60% (0.41% on SRAM inputs) | 2.60% | `make targets` | met |
| static IR drop, each rail | 3% | 1.32% (VDD), 1.05% (VSS) | 1.32% (VDD), 1.05% (VSS) | sign-off ir | met |
| read beats | 1.0 cycle a beat | 1.00 | 1.00 | bench, workload run | met |
| work items | 2.0 cycles an item | 1.33 | 1.33 | bench, workload run | met |
| completion to unblocked work item | 15 cycles | 12 | 12 | bench, latency run | met |
| scan chains | 12, within 10% | 12 of 1,062 to 1,063 flops, all shift | the same | `make targets` (scan shift) | met |
| DRC and LVS | clean | 0 violations, LVS clean | the same | sign-off drc, lvs | met |
| coverage, lines and branches | 90% | 99.6%, 98.9% | 99.6%, 98.7% | sign-off coverage | met |
| mutants, all and control | 85%, 70% | 100%, 100% | 100%, 100% | sign-off mutants | met |
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 30 checks (29 in run 16, before its record existed) | SIGNOFF PASS, 29 checks | whole sign-off | met |

The ECO's own bounds, on the frozen figures against the final DEF of
release 1.0 (sign-off frozen and goals, run 16):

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
Synthesis of the release 1.0 RTL gives 47,092 logic cells (47,401 with
buffers and ties) and that of the release 1.1 RTL 47,040 (47,355), by the
sign-off size check. The layout of 1.1 is that of 1.0 with 39 gates added. The
locked limits bound the size at 100,000 planned cells, a ceiling of twice the
estimate rather than a target.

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
touches, and the project's own tests (`pytest tests`).

| target | what it does |
|---|---|
| `make synth` | synthesis at the slow corner into `build/synth/vfe.v` |
| `make place` | floorplan, pins, power grid, scan, placement and the floorplan check |
| `make gds` | clock tree, repair, routing, the ECO on the extracted routes, fill, extraction, the final DEF, GDS and picture |
| `make paths` | the worst paths by class in both modes and the hold cells by class, on the final layout |
| `make eco-build` | the ECO of release 1.1: patched sources, their synthesis and the ECO's layout in `build/eco/fetch_stop/` |
| `make eco-sweep` | bench runs over a range of seeds on the patched sources |
| `make handoff` | the views of release 1.1 for chip integration in `build/handoff/`, read back against the layout (`make handoff-1.0` for those of 1.0) |
| `make signoff` | rebuilds the layouts of release 1.0 and of the ECO from a clean checkout, and runs each one's whole sign-off and the project's own checks |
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
| `constraints/` | the SDC of each mode, `func` and `shift` |
| `flow/` | the layout scripts, a file per stage, with their settings |
| `scripts/` | SRAM timing views, floorplan and target checks, scan shift check, pictures |
| `signoff/` | the sign-off configurations of release 1.0 and of the ECO, the checks they share, the locked limits and the open items |
| `eco/` | each ECO's RTL and bench patches, layout script and note |
| `doc/` | the interface, the specification, integration notes, the design review, verification and models |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/` | the project's own tests and their cases |
| `tools/` | everything that names a tool: see `tools/README.rst` |

Tools
-----

The project needs the installed `signoff` command (version 1.6d), which is
its sign-off: only its `SIGNOFF PASS` signs the block off. Synthesis,
placement and routing, simulation and the equivalence check run on the tools
named in `tools/README.rst`. OpenROAD, KLayout, Verilator, Python 3 with
pytest, and rumur (for `make model`) are also used.

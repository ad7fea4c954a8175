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

![Routed layout](doc/layout.png)

**Status: signed off, release 1.0.** The layout with the designed pin order,
the balanced `reg_clk` tree and the ECO stage passed the whole sign-off from
a clean checkout with every check in force, and the release run
(Release 1.0, below). `signoff/pending` is empty.

Targets and results
-------------------

The figures come from run 14, the layout of commit `5a573a0` built from empty
with `make views synth gds` and judged by the whole sign-off run that wrote
`runs/signoff.csv` (`runs/14-closure-signoff.rst`), and by `make targets`,
the scan shift check and the four-state simulation on the same layout.
Later commits change no input of the layout, and run 15, the release,
rebuilt it exactly and measured the same figures. SRAM timing, power and IR drop
rest on typical-only views with an assumed internal clock latency, so
figures that involve the macros are estimates.

| target | limit | measured | from | state |
|---|---|---|---|---|
| setup, `func` and `shift`, SS, TT and FF, 5% OCV, 35 ps uncertainty | 0 or more | +131.5 ps (func, SS) | sign-off slack | met |
| hold, both modes, every corner | 0 or more | +11.4 ps (FF) | sign-off slack | met |
| `core_clk` insertion to flops and SRAM capture points, SS | 350 ps | 317.5 ps midway, 343.4 ps late with OCV (FF 195.9 and 211.5 ps) | `make targets` (clock report) | met |
| skew over that set, SS | 80 ps | 58.4 ps (FF 28.8 ps) | `make targets` (clock report) | met |
| port registers about the mean arrival | 30 ps | 17.3 ps | sign-off clocks | met |
| setup slack at placement, before freeze | -59 ps or better | +61 ps (run 5) | `runs/table.rst` | met |
| starting utilization | 52% | 52.0% | `make targets` | met |
| outline | 4:1, frozen at RTL freeze | 399.44 x 99.63 um die, 4.009:1, 39,796 um2 | `make targets`, sign-off goals | met |
| signal layers | M1 to M7 | M2 to M7 | sign-off routing | met |
| SLVT share of cells | 25% | 4.2% | `make targets` | met |
| hold buffers, share of standard-cell area | under 10% | 2.60% (0.41% on SRAM inputs) | `make targets` | met |
| static IR drop, each rail | 3% | 1.32% (VDD), 1.05% (VSS) | sign-off ir | met |
| read beats | 1.0 cycle a beat | 1.00 | bench, workload run | met |
| work items | 2.0 cycles an item | 1.33 | bench, workload run | met |
| completion to unblocked work item | 15 cycles | 12 | bench, latency run | met |
| scan chains | 12, within 10% | 12 of 1,062 to 1,063 flops, all shift | `make targets` (scan shift) | met |
| DRC and LVS | clean | 0 violations, LVS clean | sign-off drc, lvs | met |
| coverage, lines and branches | 90% | 99.6%, 98.7% | sign-off coverage | met |
| mutants, all and control | 85%, 70% | 100%, 100% | sign-off mutants | met |
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 27 checks | whole sign-off | met |

The design has 47,092 logic cells and 12,765 registers at `SESSIONS` = 16,
the top of the accepted range of 12 to 16 and the nearest to the estimate of
about 50,000 cells (47,401 with buffers and ties, sign-off size check). The
locked limits bound the size at 100,000 planned cells, a ceiling of twice the
estimate rather than a target.

Release 1.0
-----------

Release 1.0 is the commit tagged `v1.0`. It was judged as commit `0809afa`,
cloned beside the project's own folder and built from empty (run 15,
`runs/15-release.rst`):

- `make signoff`, without `--record`: `SIGNOFF PASS`, 29 checks passed with
  lock, goals and record among them, and the scan shift check, the
  four-state simulation and `make targets` passed.
- `signoff run signoff/vfe.toml --release` on the same build:
  `SIGNOFF PASS`, 29 checks passed.
- `make handoff`: the views were built and their read-back check passed.

That build reproduced run 14 exactly (the same netlist and final DEF). The
tagged commit adds to `0809afa` only documents and this record, and no
input of the layout. The SRAM timing, power and IR drop rest on abstract,
typical-only models and are estimates. Nothing stands in `signoff/pending`;
the points below stay open.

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
- The late arrival of `core_clk` with OCV, 343.4 ps at SS, leaves 6.6 ps of
  the 350 ps limit.
- `reg_clk` is balanced to `core_clk` when the tree is built, but repair and
  routing then move the `core_clk` flops later, and on the routed layout
  `reg_clk` arrives 28 ps before them at SS. Shift mode pays for that with 86
  hold cells on the crossings (run 14).
- The SS timing model agrees with flat timing within 9.8 ps at its worst port
  (`cpl_ready[4]`, hold), against the read-back check's tolerance of 10 ps.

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
sign-off check of the constraints on the placed layout, and the project's own
tests (`pytest tests`).

| target | what it does |
|---|---|
| `make synth` | synthesis at the slow corner into `build/synth/vfe.v` |
| `make place` | floorplan, pins, power grid, scan, placement and the floorplan check |
| `make gds` | clock tree, repair, routing, the ECO on the extracted routes, fill, extraction, the final DEF, GDS and picture |
| `make paths` | the worst paths by class in both modes and the hold cells by class, on the final layout |
| `make handoff` | the views for chip integration in `build/handoff/`, read back against the layout |
| `make signoff` | rebuilds everything from a clean checkout, runs the whole sign-off and the project's own checks |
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
| `signoff/` | the sign-off configuration, the locked limits and the open items |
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

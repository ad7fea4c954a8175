Layout runs
===========

Runs 1 to 4 went through the layout flow at 4 threads, the later ones at 8.
Setup is the worst slack at SS with 5% OCV and 35 ps of uncertainty. For a
placed run, hold is the worst slack with ideal clocks, the overflow that of a
global route of the placed cells and the DRC count that of
``check_placement``. For a routed run, setup and hold are taken on extracted
wires at SS and FF with the tree built, the overflow is that of the global
route and the DRC count the router's. Area is the standard-cell area, and the
utilization counts the macros. Figures that rest on the typical-only SRAM
views are estimates.

===  ===========================  ===================  ========  =======  =======  ========  ====  ===============
run  netlist                      stage reached        WNS ps    TNS ps   hold ps  overflow  DRC   area um2 (util)
===  ===========================  ===================  ========  =======  =======  ========  ====  ===============
1    scratch top, 14 macros       detailed placement   -8.4      -20.4    +11.7    0         0     9,064 (55.4%)
2    synthesis of the RTL         floorplan (failed)   --        --       --       --        --    --
3a   RTL, macros kept, 28/64/8    detailed placement   +51.5     0        -6.5     0         0     7,900 (55.2%)
3b   RTL, macros kept, 8/84/8     detailed placement   +63.0     0        -6.3     0         0     7,859 (55.1%)
4    synthesis of the RTL         detailed placement   +63.0     0        -6.3     0         0     7,859 (55.1%)
5    chains stitched              detailed placement   +60.8     0        -6.3     0         0     7,871 (55.1%)
6    hand-built clock trunk       clock tree (failed)  --        --       --       --        --    --
7    tree builder, SRAM leads     clock tree           --        --       --       --        --    --
8    synthesis of the day         GDS                  +89.9     0        +12.3    0         0     8,993 (57.4%)
9    synthesis of the day         GDS, sign-off        +166.3    0        +9.6     0         0     9,081 (57.7%)
10   cf32b2e, frozen outline      GDS, sign-off pass   +196.4    0        +7.5     0         0     9,091 (58.3%)
11   fea7b7b, chains by leaf      GDS                  +156.5    0        +9.2     0         0     8,885 (57.2%)
12   82b929e, pin order           GDS, ECO             +154.7    0        +10.6    0         0     8,789 (56.9%)
14   5a573a0, port buffers kept   GDS, sign-off pass   +131.5    0        +11.4    0         0     8,773 (57.5%)
15   0809afa, release 1.0         GDS, release pass    +131.5    0        +11.4    0         0     8,773 (57.5%)
16   ECO of 15, fetch stop        GDS, sign-off pass   +131.5    0        +11.4    0         0     8,778 (57.5%)
17   49969a6, release 1.1         GDS, release pass    +131.5    0        +11.4    0         0     8,778 (57.5%)
18a  1.0 GHz grade, 1.1 settings  GDS                  +61.0     0        +2.1     0         0     8,896 (57.2%)
18b  18a, smaller clock root      GDS, sign-off trial  +97.4     0        +4.5     0         0     8,946 (57.3%)
19   18b, recorded sign-off       GDS, sign-off pass   +110.1    0        +11.1    0         0     8,955 (57.9%)
20   374adf5, release 2.0         GDS, release pass    +110.1    0        +11.1    0         0     8,955 (57.9%)
22a  gated, 344 gates, x8 root    GDS                  +72.5     0        +2.2     0         --    8,781 (56.9%)
22b  459 gates, builder's root    GDS                  +77.9     0        +6.6     0         --    8,515 (56.2%)
22c  22b, gates sized in layout   GDS                  +50.7     0        +6.7     0         0     8,434 (56.0%)
23   22c, recorded sign-off       GDS, sign-off open   +62.0     0        +6.9     0         0     8,444 (56.0%)
24   0f28936, release 2.1         GDS, release fail    +62.0     0        +6.9     0         0     8,444 (56.0%)
26a  2.1 with 67 spare islands    GDS                  +106.0    0        +9.1     0         --    8,584 (56.3%)
26b  26a, 2.1's BUFx8 root        GDS                  +94.7     0        +8.8     0         0     8,551 (56.2%)
26   26b, recorded sign-off       GDS, sign-off pass   +110.4    0        +8.4     0         0     8,551 (56.2%)
27   26, metal-only trial         GDS, sign-off pass   +110.5    0        +8.7     0         0     8,551 (56.2%)
29   dce3146, release 2.2         GDS, release pass    +110.4    0        +8.4     0         0     8,551 (56.2%)
30   26, working-flop trial       GDS, sign-off pass   +110.4    0        +8.1     0         0     8,551 (56.2%)
31   26, release 2.2.1 edit list  GDS, sign-off pass   +110.4    0        +8.5     0         0     8,551 (56.2%)
32   2ddb026, clean, 2.2.1        GDS, release pass    +110.4    0        +8.5     0         0     8,551 (56.2%)
33a  2.2.1's sources, 2.2's flow  GDS                  +126.6    0        +3.4     0         0     --
33b  release 2.3, repaired RTL    GDS                  +26.5     0        +3.9     0         0     8,576 (56.3%)
33   33b, recorded sign-off       GDS, release pass    +33.1     0        +8.6     0         0     8,576 (56.3%)
s1   synthesis, 16 sessions       synthesis            -138.3    -15314   --       --        --    6,723
e1   s1, stitched scratch copy    detailed placement   -250.8    -250.8   -6.4     0         --    7,883 (55.1%)
s2   synthesis, 5668429           synthesis            -149.4    -8435    --       --        --    6,782
===  ===========================  ===================  ========  =======  =======  ========  ====  ===============

Runs 6 and 7 were judged by the clock tree alone, before timing repair: run 6
reached 531 ps of insertion and 248 ps of spread at the flops, and run 7 met
331 ps and 58 ps. The whole sign-off of run 9 left one timing miss, the
lockup latch's path in functional mode, which its constraints did not yet
bound. Run 10 gives setup and hold as the sign-off measured them.

The records of the runs are "Run 1: the flow on a scratch top", "Run 2:
synthesis drops six macros", "Run 3: the band and the zone shares on the
RTL", "Run 4: the project's netlist through make", "Run 5: twelve scan
chains stitched after global placement", "Run 6: the hand-built clock trunk
misses the insertion limit", "Run 7: SRAM clock pins ahead of the flops",
"Run 8: the first routed layout to GDS", "Run 9: the whole sign-off on the
routed block", "Run 10: the whole sign-off on the frozen outline", "Run 11:
hold cells by class, chains by clock leaf and a balanced reg_clk", "Run 12:
the designed pin order", "Run 13: the ECO stage" and "Run 14: the whole
sign-off with the designed pins and the ECO stage", "Run 15: release
1.0", "Run 16: the fetch-stop ECO", "Run 17: release 1.1", "Run 18: the
1.0 GHz grade's first layouts", "Run 19: the 1.0 GHz grade's recorded
sign-off", "Run 20: release 2.0", "SRAM power counted once" (run 21,
which rebuilt and judged the released layouts and added no row), "Layouts
of the low-power revision" (22) and "Sign-off of the low-power revision"
(23), "Run 24: release 2.1", "Run 25: release 2.1.1", "Run 26: release
2.2, the revision with spare islands", "Run 27: trial of the metal-only
stage on release 2.2", "Run 28: release 2.2, and the clean judgement of
every level", "Run 29: release runs and hand-off of releases 2.1.1 and
2.2", "Run 30: trial of a working spare flop on release 2.2" and "Run 31:
release 2.2.1, the wait_records bit in metal alone".

Runs 11 and 12 give setup and hold as the flow measured them on its own
extraction after the ECO stage, functional mode. Run 13 is the ECO's own
record, on those layouts and on a forced trial. Run 14 gives setup and hold
as the sign-off measured them, and its utilization as the sign-off's
placement check counts it. Run 16 is the functional ECO of release 1.1 on the
final database of run 15, with the figures of its own sign-off run. Run 17
gives the ECO's layout, rebuilt from empty with release 1.0 beneath it.
Runs 18a and 18b are the 1.0 GHz grade at 1.000 ns, with setup and hold as
the flow measured them after the ECO stage, functional mode. Run 19 gives
the layout of run 18b as its recorded sign-off measured it, and run 20 the
same layout rebuilt from empty with releases 1.0 and 1.1 beneath it. Runs
22a to 22c are the low-power revision with setup and hold as the flow
measured them after the ECO stage. The router's count of 22a and 22b was
not kept, since their folders were built over. Run 23 gives the layout of
run 22c as its recorded sign-off measured it; it is open on one pending
item, the macro power. Run 24 is the same layout rebuilt from empty with
releases 1.0 to 2.0 beneath it, whose release run fails on that item, since
a release run takes no pending row.
Runs 26a and 26b are release 2.2, the revision with spare islands, with
setup and hold as the flow measured them after the ECO stage; the router's
count of 26a was not kept. Run 26 gives the layout of 26b as its recorded
sign-off measured it, and run 27 the trial of the metal-only stage on it,
judged by its scratch level's sign-off. Run 28 is the clean rebuild of
every level at commit dce3146, which also judged release 2.1.1 (run 25),
and run 29 the release runs of all five levels and the hand-off on that
build; its row gives release 2.2 as its release run measured it.
Run 30 is a working spare flop made in metal alone on the layout of run 26,
judged by its scratch level's sign-off, which first failed on the record
check alone, since that level had no recorded rows, and passed when run
again with ``--record``.
Run 31 is release 2.2.1, the edit list of ``eco/wait_records`` made on the
layout of run 26 and judged by its level's whole sign-off with ``--record``.
Run 32 is the clean rebuild of every level at commit 2ddb026 with release
2.2.1 as the sixth, and the release runs on that build; its row gives
release 2.2.1 as that build measured it.
Runs 33a and 33b are the level of release 2.3 laid out with release 2.2's
flow, 33a from release 2.2.1's sources before the repair's patches existed
and 33b from the repaired ones, with setup and hold as the flow measured
them after the ECO stage and area from its final report. 33a's folder was
built over by 33b, so its area was not kept. Run 33 gives the layout of
33b as its recorded sign-off and its release run measured it.

Runs s1 and s2 are synthesis alone, of the RTL of commits 4ca8b37 and
5668429 at 16 sessions. Their setup figures are those of synthesis's own
timing, with ideal clocks and wires estimated by fan-out, before any repair,
and their area leaves out the macros. Their record is "Synthesis at 16
sessions, and the choice of SESSIONS".

Run e1 placed the netlist of s1 in a scratch copy to check the constraints
on stitched chains. Its one failing end is ``scan_out[11]``, a ``reg_clk``
flop timed against ``core_clk`` by the layout's scan constraints. Its record
is "Scan ports in the early constraint check".

Run 12: the designed pin order
==============================

Up to run 11 the pin placer chose the order and place of every pin within a
region: each north link within its eighth, the AXI pins within the middle
third of the south edge, the rest on the west edge. The eight links came out
in eight different orders, and any run could move a pin. Commit 4d67280
places every signal pin by name from a rule (``flow/pins.tcl``):

- North, on M5 at 0.288 um (6 tracks): ``work_valid[k]``, ``work_ready[k]``,
  ``work_data`` bits 128k to 128k+127, ``cpl_valid[k]``, ``cpl_ready[k]``,
  ``cpl_data`` bits 32k to 32k+31, west to east, from 1.500 um into the
  eighth. Link k is link 0 moved by the whole number of M5 tracks nearest
  k W/8, at most 0.020 um from k W/8 on this die.
- South, on M5 at 0.192 um (4 tracks): the channels AR, R, AW, W and B, each
  with valid and ready first, from 134.364 to 265.116 um.
- West, on M4 at 0.288 um: the register port, the clocks, the resets, scan
  and test, with ``core_clk`` on the track nearest the middle.

The floorplan check in CI holds every link to link 0's order, layer, width
and offsets, and the south and west orders, and fails on one pin moved by a
track.

Run 12 is commit 82b929e built from empty with ``make views synth gds`` at 8
threads, the same flow as run 11 but for the pins. The ECO stage and the path
report of later commits were run on the same database, which they do not
change (``make gds`` and ``make paths`` at commit b889b47).

Port paths
----------

The worst slack of the paths from each edge's inputs and to its outputs, in
functional mode on extracted wires, setup at SS and hold at FF
(``reports/final.paths.func.rpt``):

==============  ==================  ==================  ==================
ports           run 10, setup/hold  run 11, setup/hold  run 12, setup/hold
==============  ==================  ==================  ==================
north inputs    209.5 / 18.2 ps     213.4 / 16.8 ps     206.2 / 18.0 ps
north outputs   273.2 / 33.1 ps     244.8 / 32.6 ps     247.7 / 27.1 ps
AXI inputs      244.4 / 25.3 ps     253.6 / 24.2 ps     241.3 / 17.3 ps
AXI outputs     295.0 / 39.8 ps     275.6 / 34.2 ps     183.4 / 31.9 ps
==============  ==================  ==================  ==================

The north figures moved by at most 6 ps of setup and 6 ps of hold. The AXI
outputs lost 92 ps: the worst is now ``axi_awid[0]``, driven from
``AXI_CONTROL.id`` in the register file at the west end, while the AW pins
now lie in channel order from 134 um east rather than where the placer had
pulled them. With 183 ps left we keep the order.

=============================  ============  ============
figure                         run 11        run 12
=============================  ============  ============
worst setup, SS, extracted     +156.5 ps     +154.7 ps
worst hold, FF, extracted      +9.2 ps       +10.6 ps
standard-cell area             8,885 um2     8,789 um2
utilization                    57.2%         56.9%
hold cells                     3.51%         3.34%
SLVT cells                     1.6%          3.5%
overflow, router violations    0, 0          0, 0
=============================  ============  ============

Global route
------------

The first global route of run 12, before repair on its routes:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M2              908392        108742           11.97%             0 /  0 /  0
   M3             1254798        186381           14.85%             0 /  0 /  0
   M4              942527        259548           27.54%             0 /  0 /  0
   M5             1321602         94073            7.12%             0 /  0 /  0
   M6              922716        241234           26.14%             0 /  0 /  0
   M7             1012362         63278            6.25%             0 /  0 /  0
   Total          6362397        953256           14.98%             0 /  0 /  0
   Tightest area (92.3, 4.6) (94.6, 6.8) um: 121% of what detailed routing can fill;
   0.9% of the die is above 100%.

Detailed routing ended with no violation.

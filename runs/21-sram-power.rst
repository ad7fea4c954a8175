SRAM power counted once
=======================

The sign-off adds the specification's estimate to each SRAM (``macro_mw``),
and the SRAM views that the project derives from the kit's still carried the
kit's clock-pin energy (1.345 pJ an edge on a 256x64, whether the macro is
enabled or not) and 128.9 uW of leakage. Every power and drop figure of
releases 1.0 to 2.0 therefore counted each SRAM twice: release 1.0's
88.4 mW held 75.0 mW of macro power, of which 41.0 mW was the estimate.

The views are to carry no power. ``scripts/sram_views.py`` now takes the
``internal_power`` and ``leakage_power`` groups and ``cell_leakage_power`` out
of them, and the view test fails on a view that carries any (the kit's own
view, and a view with leakage alone, are its bad inputs).

The layout reads the views' power
---------------------------------

The first rebuild with the new views gave three final DEFs with new sums.
The floorplan, pins, grid and scan stages came out the same, but global
placement did not: its timing-driven repair added 279.659 um2 of buffers
against 280.913 um2 with the kit's power in the views, and every later stage
followed. Only the power tables differed between the two sets of views, so
the layout reads them. Releases 1.0, 1.1 and 2.0 must rebuild exactly, so
synthesis and layout keep the views as released (``build/views``,
``--keep-power``), and the sign-off reads views of its own with no power
(``build/signoff-views``). A test holds the two to the same timing, table by
table.

The same rebuild showed that the layout stages' sums did not hold the
views: a change of the views reran the floorplan alone, whose database did
not change, so no later stage ran again. Every stage now counts them.

With both changes the three levels were built again (``make signoff-build
eco-build grade-build``, 10 min) and their netlists and final DEFs kept their
sums:

==========================  ============  ==============
level                       netlist       final DEF
==========================  ============  ==============
release 1.0                 3aec0c50      027c9075
release 1.1 (ECO of 1.0)    f77a06d1      3a9b5b00
release 2.0                 4553bd01      6f2df124
==========================  ============  ==============

Rows recorded again
-------------------

Each level's rows in ``runs/signoff.csv`` were written again by one whole
sign-off run with ``--record``, one at a time, on the same build. All three
passed (``vfe`` 28 checks and record written, ``vfe_fetch_stop`` 29,
``vfe_1ghz`` 29). Only the power row moved:

=====================  ===================  ====================  ====================
figure                 release 1.0          release 1.1           release 2.0
=====================  ===================  ====================  ====================
power, published       88.4 mW              88.4 mW               103.7 mW
power, corrected       54.49 mW             54.49 mW              64.07 mW
of it, macros          41.17 mW             41.17 mW              48.44 mW
of it, standard cells  13.32 mW             13.32 mW              15.63 mW
drop VDD, published    1.32%                1.32%                 1.56%
drop VDD, corrected    0.976%, 6.83 mV      0.976%, 6.83 mV       1.150%, 8.05 mV
drop VSS, corrected    0.855%, 5.99 mV      0.855%, 5.99 mV       1.008%, 7.06 mV
=====================  ===================  ====================  ====================

The macro power is the estimates (41.0 mW at 850 MHz, 48.24 mW at 1.0 GHz)
and the switching of the nets that the SRAMs drive, which the sign-off
counts with the macros (0.17 mW on release 1.0).

Release 2.0 over the revision's window
--------------------------------------

``make lp-baseline-power`` ran the sign-off's power and drop checks of the
low-power revision's configuration on release 2.0's files
(``-D build=build/vfe_1ghz``), over 9,700 to 17,700 ns of the workload run:

====================================  ============
figure                                release 2.0
====================================  ============
power over the window                 65.88 mW
of it, macros                         48.525 mW
of it, standard cells                 17.354 mW
clock network, sequential, logic      4.41, 9.16, 3.78 mW
drop VDD and VSS                      1.154%, 1.010%
====================================  ============

Its standard-cell power, 17.354 mW, agrees with the 17.35 mW on which the
revision's locked bound of 13.0 mW rests, so the bound is 74.9% of our own
figure.

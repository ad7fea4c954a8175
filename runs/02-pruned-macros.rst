Run 2: synthesis drops six macros
=================================

The first synthesis of the RTL at 16 sessions (47,064 cells, 11,900
registers) stopped the floorplan:

::

   macros found: 2 command, 2 descriptor, 4 slice, 8 in all; 4, 2, 8 and 14 expected

Cause
-----

The netlist holds only command-buffer macros 0 and 1 and slice-buffer lanes 0
and 1. Bytes 32 to 63 of a frame command and bytes 16 to 31 of each slice
record's words are reserved, so nothing reads the data of command macros 2
and 3 or of slice lanes 2 and 3, and synthesis removes them with their
wrappers.

What follows
------------

The specification has 14 macros, and the floorplan keeps to it: the run
fails, and CI with it, until the netlist holds all 14. Either synthesis keeps
the macros (``set_dont_touch`` on them, as on the clock gates), or the
specification drops them and the floorplan changes with it. That choice is
not the layout's. Run 3 keeps them in a run-time copy of the synthesis
script.

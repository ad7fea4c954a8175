Run 4: the project's netlist through make
=========================================

Once synthesis kept all 14 macros, ``make place`` took the project's own
netlist (46,852 cells, 11,900 registers) and functional constraints through
every stage in 13 s at 4 threads. Its figures are those of run 3b to the
last digit, since the netlist is the same and every stage is deterministic:
+63.0 ps of worst setup slack, no failing end, no overflow, 7,859 um2 of
cells at 55.1%, and all floorplan checks passed.

The early sign-off
------------------

The early check of the constraints and taps on the placed DEF (same layout,
from run 3b) gave:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    2 of 2 items passed, 9 s
   FAIL  exceptions   1 of 3 items passed, 102 s
           fail reasons: 2 of 21 exceptions have no reason ... constraints/vfe_shift.sdc:9, ...:10
           fail paths: 1 of 21 exceptions match no path in any mode: set_false_path at constraints/vfe_func.sdc:111
   FAIL  constrained  18 of 19 items passed, 102 s
           fail input_delay/shift: 2 inputs have no set_input_delay: core_rst_n, reg_rst_n
   PASS  sdc          21 of 21 items passed, 103 s

The taps pass on every row, the short rows in the channels included. The
failures lie in the constraints. The false path to ``scan_out`` matches no
path because the chains are not stitched yet, so it will match once they are.

Not checked
-----------

The equivalence check of the placed netlist (``place.v``, scan flops held by
``scan_en`` at 0) did not finish within 20 minutes and was stopped, so the
scan swap is not yet proved equal to the RTL.

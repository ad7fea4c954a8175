Run 5: twelve scan chains stitched after global placement
=========================================================

The chains are stitched in the placement stage, right after the first global
placement. The main clock's scan flops are cut into twelve slices along the
strip and each slice is walked in bands, east and west in turn. The 80
``reg_clk`` flops of the register port end the westmost chain behind a
``DLLx1`` lockup latch on ``core_clk``. Every scan enable pin of a flop or
clock gate hangs on a buffer tree of its own (groups of at most 24, 12 and 8
from the pins up), and the buffers that global placement had put on
``scan_en`` are removed.

What stopped the first runs
---------------------------

The functional constraints give the scan ports no budget, and the tail of the
last chain crosses from ``core_clk`` to ``reg_clk`` through the latch:

::

   Warning: There are 24 unconstrained endpoints.
     scan_out[0]
     ...
     u_ring_fetcher.record_address[21]$_DFFE_PP_/SI
   Startpoint: scan_lockup_11 (negative level-sensitive latch clocked by core_clk)
   Endpoint: u_register_port.request_data[29]$_DFF_P_ (rising edge-triggered flip-flop clocked by reg_clk)
                            -240.4   slack (VIOLATED)

The placement check stops on the first, and the second is a path between
asynchronous clocks that only shift mode times for real. We did not change the
functional constraints, which are owned elsewhere. The layout reads
``flow/scan_func.sdc`` after them once the latch exists: the scan ports get the
core clock's budget at 0 ps, the scan outputs stay a false path, and the
latch's path is bounded to one ``reg_clk`` period like the other crossings.
The functional constraints need the same lines before sign-off can pass its
``constrained`` check on the stitched layout.

Results
-------

==============================  ================  ================
figure                          before (run 4)    with the chains
==============================  ================  ================
chains                          none              12 of 991 flops
worst setup slack after place   +63.0 ps          +60.8 ps
cell area                       7,859 um2         7,871 um2
overflow                        0                 0
==============================  ================  ================

The shift check follows every chain in the placed netlist and shifts 1,119
random bits through all twelve at once in the simulator. Each chain gave back
its 129 bits inverted after exactly 991 clocks, since each of the 991 scan
flops inverts. After the RTL grew to 12,285 flops the chains are 1,023 and
1,024 long and still pass.

Not checked
-----------

Shift-mode timing is not run by the layout. Hold on the chains is repaired in
functional mode, where the scan inputs are timed like any data input.

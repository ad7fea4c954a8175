Run 3: the band and the zone shares on the RTL
==============================================

The RTL at 16 sessions was synthesized with the project's script and
constraints, with one change in a run-time copy of the script: the 14 macros
under ``set_dont_touch`` (run 2). It gave 46,852 cells, 11,900 registers and
6,709 um2 of cells.

The north band
--------------

The floorplan stopped first:

::

   Cells 6708.9 um2, macros 12640.3 um2, core 392.63 x 94.77 um (351 rows), utilization 52.0%
   North band above the macro columns: 9.45 um
   Error: floorplan.tcl, 86 north band 9.45 um is under NORTH_BAND_MIN 12.00 um

The 52% outline is 2.6 um short of a 12 um band. We kept the outline and
narrowed the band above the columns to 9.18 um at least (34 rows), leaving
the link registers that do not fit to the channels and the centre. The
floorplan page gives the reasons.

The zone shares
---------------

With 28% of the free width at the west end (run 3a) the placement left that
zone almost empty: the register file was drawn to the central units. With 8%
(run 3b) the centre is 138 um wide instead of 105 um.

========================  =========  =========
figure                    3a         3b
========================  =========  =========
zone shares               28/64/8    8/84/8
worst setup slack         +51.5 ps   +63.0 ps
setup failing ends        0          0
worst hold (ideal)        -6.5 ps    -6.3 ps
cell area                 7,900 um2  7,859 um2
utilization               55.2%      55.1%
overflow                  0          0
========================  =========  =========

We took 8/84/8. The latest paths of run 3b, by unit:

::

   u_ring_fetcher -> u_ring_fetcher            213    63.0  record_address[1] -> record_address[34]
   u_command_buffer -> u_command_buffer         36    68.3  staged_count[24] -> g_macro[0] addr_in[3]
   port -> u_command_buffer                     80    77.3  axi_arready -> used[4]
   port -> u_ring_fetcher                      506    77.8  axi_arready -> burst_discard[12]
   u_record_parser -> u_reference_scoreboard   118   117.4  seq_session[0] -> in_cores[116]

The worst is an adder in the fetcher (record address), and the next ones
start at ``axi_arready``, which arrives 530 ps into the cycle and fans out to
over 500 ends in the fetcher and the command buffer. None misses, and all are
above the -59 ps target with 122 ps to spare; these are the paths to watch as
the RTL grows.

Not checked
-----------

Hold is reported with ideal clocks, before the tree and its SRAM offsets, and
stands for nothing yet. The scan chains are not stitched. The netlist is not
the project's, since it keeps the macros that the project's synthesis drops.

Run 13: the ECO stage
=====================

Up to run 10 nothing was repaired after detailed routing, so every repair
before it kept margins for the wires to come (20 ps of hold in shift mode).
Commit 824576c adds the ECO as two stages of ``make gds`` between routing
and the final database, ``eco_func`` and ``eco_shift``. Each pass extracts
the routed database, reads its mode's constraints again on the extracted
clock arrivals, and counts what misses at SS and FF: ends under the setup
margin (0 ps) or the hold margin (2 ps), and slew, load and fanout
violations. Only that is repaired. Cells that stay are locked while the new
ones are legalized, the wires of every net that changed are taken off, the
router lays them again incrementally, and the pass extracts again. Its report
(``reports/eco_MODE.rpt``) names every end that missed, with its slack and
corner, and every cell it added or changed. With nothing to repair it says
so and writes the database unchanged. The layout's SRAM hold margin
(``flow/sram_hold.sdc``) is in force here too.

Forced trial
------------

To see the repair work, the functional pass was run by hand on the routed
database of a trial layout of the same flow, with margins raised to 180 ps of
setup and 12 ps of hold. It found 2 setup ends (174.0 and 176.8 ps, in the
scoreboard) and 6 hold ends (7.2 to 11.7 ps, five in the register port and
one at an SRAM input). The stock hold repair then added 623 cells for those 6
ends, because it also pads ends that meet the margin narrowly. With the
router's options that keep the repair to the ends that miss and move no
routed cell (``tools/eco_repair.tcl``, commit 9c84be1):

::

   before    setup 2  hold 6  setup_wns_ps 174.0  hold_wns_ps 7.2
   after     setup 0  hold 0  setup_wns_ps 188.5  hold_wns_ps 12.9
   6 cells added, 1 resized or moved, 0 removed, 17 nets routed again incrementally
   changed  _080585_ FAx1_ASAP7_75t_R -> FAx1_ASAP7_75t_L

Detailed routing of the change ended with no violation in three iterations.

First runs
----------

On run 11 both passes found nothing and wrote the database unchanged
(setup +156.5 ps at SS, hold +9.2 ps at FF in functional mode). On run 12
the functional pass found one end:

::

   hold      -0.3 ps  fast   u_command_buffer.g_macro[2].u_sram.u_macro/addr_in[3]
   1 cells added, 0 resized or moved, 0 removed, 2 nets routed again incrementally
     added    hold11887 BUFx2_ASAP7_75t_R

The -0.3 ps includes the layout's 12 ps SRAM hold margin, so the end had
about 11.7 ps against the constraints. After the pass the worst hold was
+10.6 ps at FF. The shift pass found nothing.

Since the ECO now catches what extraction shows, the shift-mode repair on
global routes runs with the functional margin of 5 ps instead of 20 ps
("Run 11: hold cells by class, chains by clock leaf and a balanced
reg_clk").

Not checked
-----------

The passes judge misses on the flow's own extraction, which differs from
sign-off's by a few ps (+10.6 ps here against the sign-off figure of "Run 14:
the whole sign-off with every check in force"). The ECO has not been tried on
a slew, load or fanout violation, since no layout has had one after routing.

Libeccio-VFE
============

Libeccio-VFE is the decode command front end of a media engine in the
transcode accelerator. It fetches frame commands and slice parameter records
for up to 16 video sessions from host command rings over AXI, holds each
frame until the reference pictures that it names have been decoded, and
feeds its slices as work items to eight decode cores. It is one flat ASAP7
block of about 50,000 cells and 14 SRAM macros, laid out as a 4:1 strip
between the core row and the memory fabric, and runs at 850 MHz.

The interface page is the reference for anything seen at the ports and
registers, and the testbench is written from it. The specification gives the
design behind it, with its floorplan, clocks and budgets. The integration
notes are for the chip team, and the design review lists the faults found in
the plan and what covers each of them.

.. toctree::
   :maxdepth: 2
   :glob:

   interface
   spec
   integration
   design_review
   *

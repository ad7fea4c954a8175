Run 7: SRAM clock pins ahead of the flops
=========================================

After the tree is built, each SRAM column gets one ``BUFx12f`` by its clock
pins (the two macros of a stacked column share it). The pin should lead the
mean flop arrival at SS by 90 ps for a 256x128 and 50 ps for a 256x64. The
script tries the tree buffers by the arrival that they promise, keeps the one
that comes nearest without being late, and adds ``BUFx12f`` delay cells with
``insert_buffer -load_pins`` while the pin is still early. Three ways of
joining the buffer to the tree were tried.

============================  =============  ==============  ===============
figure at SS (estimated RC)   long wires     within 60 um    with repeaters
============================  =============  ==============  ===============
flops, earliest to latest     298 to 369 ps  282 to 318 ps   290 to 331 ps
256x128 capture points        272 to 288 ps  265 to 330 ps   273 to 294 ps
256x64 capture points         290 to 335 ps  281 to 403 ps   282 to 308 ps
insertion delay               369 ps         403 ps          331 ps
skew                          97.5 ps        138.3 ps        58.3 ps
port registers about mean     44.1 ps        18.6 ps         20.6 ps
============================  =============  ==============  ===============

- With long wires from nets near the root, the clock wire's resistance made
  the new loads slow the whole tree by 37 ps on average.
- With the buffer by the pins and its tree net at most 60 um away, the east
  slice columns found no net early enough and their pins came 70 to 115 ps
  late.
- With ``BUFx16f`` repeaters at most 80 um apart between an early tree net
  and the column's buffer, every pin came within 8 ps of its target or early
  enough for delay cells, and all three limits were met.

We keep the repeaters. The leads are taken against the mean arrival before
the SRAM buffers are placed. The mean moves about 20 ps later once they and
the legalized tree are timed, so the leads come out about 20 ps larger than
planned, and the capture points lie 25 and 15 ps early at SS.

# CLOCK TREE
# The tree built at 1.000 ns arrives about 16 ps earlier at the flops than
# release 1.1's, whose mean arrival of 299.7 ps at SS the chip's spine was
# matched to, and lies 1 ps below the band of 285 to 315 ps. A BUFx8 in place
# of the BUFx12f at the root adds about 9 ps at every sink, which brings the
# mean into the band and keeps the latest late arrival about 14 ps under 350.
setting CLOCK_ROOT_CELL    BUFx8_ASAP7_75t_L

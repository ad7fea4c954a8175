# CLOCK TREE
# Built around the islands, the tree builder put a BUFx12f at the root where
# it had put a BUFx8 in release 2.1, and the first layout of release 2.2
# arrived at 285.5 ps on the mean at SS, 0.5 ps inside the band of 285 to
# 315 ps, against 295.5 ps for release 2.1. The BUFx8 of 2.1 is set at the
# root.
setting CLOCK_ROOT_CELL    BUFx8_ASAP7_75t_L

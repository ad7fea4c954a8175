# PLACE
# The inferred gates sit a median 4.8 um from the centre of their banks after
# global placement, but 41 of 344 lie over 20 um away and one 101 um.
setting CLOCK_GATE_AT_BANK 1

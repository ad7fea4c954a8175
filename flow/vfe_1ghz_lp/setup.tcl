# SETUP
# The tree builder may size the clock gates by their loads, from x1 to x5. With
# every gate at x1, as synthesis puts them in, the tree of the revision's
# second layout needed 11 levels and arrived at 319.7 to 345.2 ps before
# routing, against 9 levels and 286.9 to 309.5 ps with the gates sized.
setting DONT_USE_CELLS     {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*DC* DFFHQx4*}

# CLOCK TREE
# The grade sized its root buffer down to lengthen a tree that arrived early.
# Behind the gates the tree is a stage longer: with the grade's root the first
# layout of the revision arrived at 304.2 ps on the mean and 347.2 ps at the
# latest with OCV, 2.8 ps under the limit. The tree builder's own root stays.
setting CLOCK_ROOT_CELL    {}

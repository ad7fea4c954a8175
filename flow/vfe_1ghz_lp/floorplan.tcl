# FLOORPLAN
# The outline is release 2.0's. With clock gates in place of the enables'
# multiplexers the synthesized cells fill 51.0% of its core at the floorplan,
# against 52.1% for the grade.
setting CORE_UTILIZATION   51

# MODES
# The stitched chains bring the scan ports' budgets and the lockup latch's
# bound, which the layout reads after the functional constraints.
[[mode]]
name = "func"
sdc = ["constraints/vfe_func.sdc", "flow/scan_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vfe_shift.sdc"]

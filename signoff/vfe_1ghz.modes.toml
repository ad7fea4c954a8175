# MODES
# The grade's functional constraints at 1.000 ns. Shift mode, the scan ports'
# budgets and the lockup latch's bound are those of release 1.1.
[[mode]]
name = "func"
sdc = ["constraints/vfe_1ghz_func.sdc", "flow/scan_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vfe_shift.sdc"]

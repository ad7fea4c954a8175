include = ["signoff/vfe_1ghz.limits.toml", "signoff/vfe_1ghz.modes.toml", "signoff/vfe.checks.toml"]
design = "build/vfe_1ghz/design.json"
patience = 3

# The grade's layout. The low-power revision's is measured over the whole
# workload run with -D build=build/vfe_1ghz_lp.
[vars]
build = "build/vfe_1ghz"

[files]
synth = "$build/synth/vfe.v"
def = "$build/layout/final.def"
gds = "$build/layout/final.gds"

# FROZEN
# The grade drops into the slot of release 1.1, so its ports, pin shapes, pin
# order and outline are those of 1.1's final layout. Cells, nets and the clock
# tree are implemented again at the new period.
[frozen]
start = "build/eco/fetch_stop/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the grade takes the slot of release 1.1 in the core row, with the same pins in the same order"

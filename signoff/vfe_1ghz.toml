include = ["signoff/vfe_1ghz.limits.toml", "signoff/vfe_1ghz.modes.toml", "signoff/vfe.checks.toml"]
design = "build/vfe_1ghz/design.json"
patience = 3

[files]
synth = "build/vfe_1ghz/synth/vfe.v"
def = "build/vfe_1ghz/layout/final.def"
gds = "build/vfe_1ghz/layout/final.gds"

# FROZEN
# The grade drops into the slot of release 1.1, so its ports, pin shapes, pin
# order and outline are those of 1.1's final layout. Cells, nets and the clock
# tree are implemented again at the new period.
[frozen]
start = "build/eco/fetch_stop/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the grade takes the slot of release 1.1 in the core row, with the same pins in the same order"

include = ["signoff/vfe_1ghz_lp.limits.toml", "signoff/vfe_1ghz.modes.toml", "signoff/vfe.checks.toml"]
design = "build/vfe_1ghz/design.json"
patience = 3

# The revision's layout. Release 2.0's is measured over the same window of
# the workload with -D build=build/vfe_1ghz.
[vars]
build = "build/vfe_1ghz_lp"

[files]
synth = "$build/synth/vfe.v"
def = "$build/layout/final.def"
gds = "$build/layout/final.gds"

# FROZEN
# The revision replaces release 2.0 in the same slot of the core row, so its
# ports, pin shapes, pin order and outline are those of 2.0's final layout.
# Cells, nets and the clock tree are implemented again with the new gates.
[frozen]
start = "build/vfe_1ghz/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the revision is a drop-in for release 2.0 in the core row, with the same pins in the same order"

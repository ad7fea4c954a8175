include = ["signoff/vfe_1ghz_lp.limits.toml", "signoff/vfe_1ghz.modes.toml", "signoff/vfe.checks.toml"]
design = "build/vfe_1ghz/design.json"
patience = 3

# The level with spare islands. Its netlist is the revision's synthesis,
# copied unchanged.
[vars]
build = "build/vfe_1ghz_spare"

[files]
synth = "$build/synth/vfe.v"
def = "$build/layout/final.def"
gds = "$build/layout/final.gds"

# FROZEN
# Release 2.2 takes release 2.1's slot in the core row, so its ports, pin
# shapes, pin order and outline are those of 2.1's final layout. Its cells
# are placed again around the islands, and its clock tree is built again.
[frozen]
start = "build/vfe_1ghz_lp/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.2 is a drop-in for release 2.1 in the core row, with the same pins in the same order"

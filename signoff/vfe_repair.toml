include = ["signoff/vfe_1ghz_lp.limits.toml", "signoff/vfe_1ghz.modes.toml", "signoff/vfe.checks.toml"]
design = "build/vfe_repair/design.json"
patience = 3

# Release 2.3: release 2.2.1's sources with the repair, laid out again with
# release 2.2's flow and spare islands. The equivalence reference is the
# changed sources' own synthesis with the revision's settings.
[vars]
build = "build/vfe_repair"

[files]
synth = "$build/synth/vfe.v"
def = "$build/layout/final.def"
gds = "$build/layout/final.gds"

# FROZEN
# Release 2.3 takes the slot of release 2.2.1, whose ports, pin shapes, pin
# order and outline are release 2.2's. Its cells are placed again and its
# clock tree is built again.
[frozen]
start = "build/vfe_1ghz_spare/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.3 is a drop-in for release 2.2.1 in the core row, with the same pins in the same order"

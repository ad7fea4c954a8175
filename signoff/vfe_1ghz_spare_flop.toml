include = ["signoff/vfe_1ghz_lp.limits.toml", "signoff/vfe_1ghz.modes.toml", "signoff/vfe.checks.toml"]
design = "build/vfe_1ghz/design.json"
patience = 3

# A scratch level for the trial of a working spare flop on release 2.2. It
# is not a release.
[vars]
build = "build/vfe_1ghz_spare"

[files]
synth = "$build/synth/vfe.v"
def = "$build/metal/flop_trial/final.def"
gds = "$build/metal/flop_trial/final.gds"

# FROZEN
# Only metal and vias may change: every cell of release 2.2, fillers
# included, stays where it is.
[frozen]
start = "$build/layout/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
reason = "a metal-only change on release 2.2 reuses its base layers, so only the wires and vias differ"

include = ["signoff/vfe.limits.toml", "signoff/vfe.modes.toml", "signoff/vfe.checks.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/synth/vfe.v"
def = "build/layout/vfe/final.def"
gds = "build/layout/vfe/final.gds"

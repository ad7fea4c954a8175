include = ["signoff/vfe_1ghz_lp.limits.toml", "signoff/vfe_1ghz.modes.toml", "signoff/vfe.checks.toml"]
design = "build/vfe_wait_records/design.json"
patience = 3

# Release 2.2.1: release 2.2's layout with the bit AXI_CONTROL.wait_records
# made from its spares in metal alone. The equivalence reference is the
# changed sources' own synthesis with the revision's settings.
[vars]
build = "build/vfe_wait_records"

[files]
synth = "$build/synth/vfe.v"
def = "$build/layout/final.def"
gds = "$build/layout/final.gds"

# FROZEN
# Only metal and vias may change: every cell of release 2.2, fillers
# included, stays where it is, and the used spares change only their wiring.
[frozen]
start = "build/vfe_1ghz_spare/layout/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
reason = "release 2.2.1 re-makes only the metal and via masks of release 2.2, so its base layers, pins and outline are 2.2's"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The edit list changes the pins of 29 nets (9 of them new). The router may
# lay up to as many neighbours again.
[[goal]]
figure = "nets_rerouted"
max = 58

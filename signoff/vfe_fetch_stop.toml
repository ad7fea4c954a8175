include = ["signoff/vfe.limits.toml", "signoff/vfe.modes.toml", "signoff/vfe.checks.toml"]
design = "build/eco/fetch_stop/design.json"
patience = 3

[files]
synth = "build/eco/fetch_stop/synth/vfe.v"
def = "build/eco/fetch_stop/layout/final.def"
gds = "build/eco/fetch_stop/layout/final.gds"

# FROZEN
[frozen]
start = "build/layout/vfe/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the fetch stop adds gates only: no register, port, pin or clock cell, and no released cell moves"

# FROZEN FIGURES
# The change is 39 gates (eco/fetch_stop/layout.tcl). The ECO passes may add
# a few repair buffers, so up to 6 more cells are allowed. The gates take 39
# new nets and give 38 existing nets a new pin; the router may lay up to as
# many neighbours again.
[[goal]]
figure = "cells_added"
max = 45

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 6

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 154

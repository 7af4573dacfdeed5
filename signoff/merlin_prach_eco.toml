include = ["signoff/merlin_prach.limits.toml", "signoff/merlin_prach_common.toml"]
design = "designs/merlin_prach_eco.json"

# Release 1.5 is release 1.4's top with a change in metal and via layers
# alone: the RTL and testbench of a patched copy, its own synthesis, and the
# metal ECO stage's layout on 1.4's final database.
[files]
synth = "build/eco/synth/merlin_prach/merlin_prach.v"
def = "build/eco/pnr/merlin_prach/final.def"
gds = "build/eco/pnr/merlin_prach/final.gds"

[frozen]
start = "build/pnr/merlin_prach/final.def"
keep = ["base_layers", "pins", "outline", "ports"]
reason = "a metal-only change: the base layers, pins, outline and ports of release 1.4's final top are held, and only wires and vias change"

# no cell added, moved, resized or removed
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

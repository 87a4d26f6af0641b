# freesia_ralt sign-off configuration: release 2.1, the metal-only ECO on the
# spare cells of release 2.0's layout (flow/eco_spares.mk)
include = ["signoff/freesia_ralt.limits.toml", "signoff/freesia_ralt.common.toml"]
design = "build/eco/src.design.json"
patience = 4

[files]
synth = "build/eco/1_synth/freesia_ralt.v"
odb = "build/eco/6_final.odb"
gds = "build/eco/6_final.gds"

# Only Metal1 to Metal5, their vias and fill change. Every cell, fillers and
# decaps included, keeps its master and place, and the clock tree keeps its
# sinks, since a claimed spare flop stays on its leaf.
[frozen]
start = "build/flow/eco2/6_final.odb"
keep = ["ports", "base_layers", "pins", "pin_order", "outline", "clock_tree"]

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

# The map (eco/map.txt) touches 29 nets: its 14 new nets, the 8 nets of
# release 2.0 whose loads change (the 7 taps, and net14104, which loses a
# read-multiplexer pin to a tap), and the 7 spare tie nets that lose the
# claimed inputs. The detailed router also moves wires of neighbours where the
# new routes need room; the bound allows as many again.
[[goal]]
figure = "nets_rerouted"
max = 58

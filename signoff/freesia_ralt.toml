# freesia_ralt sign-off configuration: the chip layout (release 3.0)
include = ["signoff/freesia_ralt.limits.toml", "signoff/freesia_ralt.common.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth/freesia_ralt.v"
odb = "build/flow/eco3/6_final.odb"
gds = "build/flow/eco3/6_final.gds"

# Release 3.0 power recovery: the sustained workload's power at typical, as
# the sign-off's power check measures it (the specification's section
# Release 3.0 power recovery). Committed before the first run that changes
# power; release 2.1 (run 021) took 54.86 mW, 24.36 mW of it in the clock
# network.
[[goal]]
figure = "power_mw"
max = 44.0

[[goal]]
figure = "clock_power_mw"
max = 16.0

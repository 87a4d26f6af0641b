# freesia_ralt sign-off configuration: the base layout (release 1.1)
include = ["signoff/freesia_ralt.limits.toml", "signoff/freesia_ralt.common.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth/freesia_ralt.v"
odb = "build/flow/eco2/6_final.odb"
gds = "build/flow/eco2/6_final.gds"

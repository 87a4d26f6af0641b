#!/usr/bin/env python3
"""Signal and clock wiring of a routed DEF stays on Metal1 to Metal5."""
import re
import sys

ALLOWED = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}

if len(sys.argv) != 2:
    sys.exit("usage: check_signal_layers.py DESIGN.def")

in_nets = False
net = None
nets = 0
wires = 0
above = []
with open(sys.argv[1]) as def_file:
    for line in def_file:
        if line.startswith("NETS "):
            in_nets = True
            continue
        if line.startswith("END NETS"):
            in_nets = False
            continue
        if not in_nets:
            continue
        start = re.match(r"\s*-\s+(\S+)", line)
        if start:
            net = start.group(1)
            nets += 1
        # routed segments: ROUTED, FIXED, COVER or NEW followed by a layer name
        for layer in re.findall(r"\b(?:ROUTED|FIXED|COVER|NEW)\s+(\S+)", line):
            wires += 1
            if layer not in ALLOWED:
                above.append((net, layer))

if nets == 0 or wires == 0:
    sys.exit("check_signal_layers: FAIL (no routed NETS section in %s)" % sys.argv[1])
for net_name, layer in above[:10]:
    print("  %s on %s" % (net_name, layer))
if above:
    sys.exit("check_signal_layers: FAIL (%d wire segments above Metal5 on %d nets)"
             % (len(above), len({n for n, _ in above})))
print("check_signal_layers: PASS (%d nets, %d wire segments, all on Metal1 to Metal5)" % (nets, wires))

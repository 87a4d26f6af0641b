# Routed length of the ECO's nets before and after it
# Run as: openroad -python scripts/eco_lengths.py START.odb ECO.odb LIST_PREFIX
import sys

import odb


def lengths(path, names):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    micron = block.getDbUnitsPerMicron()
    result = {}
    for name in names:
        net = block.findNet(name)
        if net is None:
            result[name] = None
            continue
        wire = net.getWire()
        result[name] = wire.getLength() / micron if wire else 0.0
    return result


start, eco, prefix = sys.argv[1:4]
rows = []
for kind in ("tapped", "new", "touched"):
    with open("%s_%s.txt" % (prefix, kind)) as stream:
        rows += [(kind, name) for name in stream.read().split()]
names = sorted({name for _, name in rows})
before = lengths(start, names)
after = lengths(eco, names)

seen = set()
print("%-28s %-7s %10s %10s" % ("net", "kind", "start_um", "eco_um"))
for kind, name in rows:
    if name in seen:
        continue
    seen.add(name)
    if after[name] is None:
        sys.exit("eco_lengths: net %s is missing from %s" % (name, eco))
    old = "-" if before[name] is None else "%.1f" % before[name]
    print("%-28s %-7s %10s %10.1f" % (name, kind, old, after[name]))

#!/usr/bin/env python3
"""Writes the ECO's removed cells into the [frozen] except list of its sign-off configuration.

The list between the markers '# removed cells: begin' and '# removed cells: end'
is replaced by the names in REMOVED (one a line, as flow/patch.tcl writes them).
With --check, the configuration is only compared, and a difference fails.
usage: eco_frozen_except.py REMOVED CONFIG [--check]
"""

import sys

removed_file, config_file = sys.argv[1:3]
check = "--check" in sys.argv[3:]
names = sorted(line.strip() for line in open(removed_file) if line.strip())
text = open(config_file).read()
begin = "  # removed cells: begin\n"
end = "  # removed cells: end\n"
if begin not in text or end not in text:
    sys.exit(f"eco_frozen_except: no markers in {config_file}")
head, rest = text.split(begin, 1)
old, tail = rest.split(end, 1)
lines = []
for start in range(0, len(names), 6):
    row = ", ".join('"' + name.replace("\\", "\\\\") + '"' for name in names[start:start + 6])
    lines.append(f"  {row},\n")
new = "".join(lines)
if check:
    if new != old:
        sys.exit(f"eco_frozen_except: {config_file} does not list the {len(names)} removed cells of {removed_file}")
    print(f"eco_frozen_except: {config_file} lists the {len(names)} removed cells")
else:
    open(config_file, "w").write(head + begin + new + end + tail)
    print(f"eco_frozen_except: {len(names)} removed cells written into {config_file}")

#!/usr/bin/env python3
"""design.json of the patched copy, with its paths from the project's root.

The bench reads its cases from the copy too (+cases=).
usage: eco_design.py COPY_DIR > DESIGN.json
"""

import json
import sys

copy = sys.argv[1].rstrip("/")
design = json.load(open(f"{copy}/design.json"))


def moved(path):
    return f"{copy}/{path}"


design["files"] = [moved(path) for path in design["files"]]
bench = design["bench"]
bench["files"] = [moved(path) for path in bench["files"]]
bench["inc"] = [moved(path) for path in bench["inc"]]
bench["data"] = [moved(path) for path in bench["data"]]
bench["plusargs"] = [f"{run} +cases={copy}/tests/cases/" for run in bench["plusargs"]]
design["model"] = moved(design["model"])
json.dump(design, sys.stdout, indent=2)
print()

#!/usr/bin/env python3
# Short excerpt of the flat timing reports: summaries and the worst path of each group
# usage: scripts/timing_excerpt.py REPORT... > excerpt.txt
import re
import sys


def worst_paths(lines):
    """Yield the key lines of the first path of each path group and type."""
    seen = set()
    path = []
    for line in lines:
        if line.startswith("Startpoint:"):
            path = [line]
        elif path:
            if re.match(r"^(Endpoint|Path Group|Path Type):", line):
                path.append(line)
            elif re.search(r"\bslack \((VIOLATED|MET)\)", line):
                path.append(line.strip())
                group = tuple(entry for entry in path if entry.startswith(("Path Group", "Path Type")))
                if group not in seen:
                    seen.add(group)
                    yield path
                path = []


def main(reports):
    problems = []
    for report in reports:
        try:
            with open(report) as handle:
                lines = handle.read().splitlines()
        except OSError as error:
            problems.append(f"{report}: {error.strerror}")
            continue
        summary = [line for line in lines if line.startswith("summary ")]
        paths = list(worst_paths(lines))
        missing = [f"no {check} summary" for check in ("setup", "hold")
                   if not any(line.startswith(f"summary {check}") for line in summary)]
        if not paths:
            missing.append("no paths")
        if missing:
            problems.append(f"{report}: {', '.join(missing)}")
            continue
        print(lines[0])
        print()
        print("\n".join(line[len("summary "):] for line in summary))
        print()
        for path in paths:
            print("\n".join(path))
            print()
    if problems:
        print(f"timing_excerpt: FAIL ({'; '.join(problems)})", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    if len(sys.argv) < 2:
        sys.exit("usage: timing_excerpt.py REPORT...")
    sys.exit(main(sys.argv[1:]))

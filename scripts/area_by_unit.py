#!/usr/bin/env python3
# Cell area by unit, as the floorplan starts it, of a synthesized netlist or
# one written from the floorplan's database
# usage: scripts/area_by_unit.py NETLIST LIBERTY [NETLIST LIBERTY]
#
# A register belongs to the unit in its name (u_core.u_square.products[3] to
# u_square). A gate belongs to the unit of the first registers that it feeds,
# found by a breadth-first walk forward, since ABC's gates keep no unit name,
# and a tie cell on an SRAM pin belongs to that SRAM's unit. Buffers, pads and
# SRAMs are left out, and plain flops are counted at their scan flop's area,
# as in scripts/check_floorplan.tcl.
import collections
import re
import sys

SCAN_FLOPS = {"sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1", "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
              "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1", "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2"}


def liberty_areas(path):
    areas = {}
    cell = None
    for line in open(path):
        match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            cell = match[1]
        match = re.match(r"\s*area\s*:\s*([\d.]+)", line)
        if match and cell and cell not in areas:
            areas[cell] = float(match[1])
    return areas


def read_netlist(path):
    cells = []
    text = open(path).read()
    for match in re.finditer(r"^\s+(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.M | re.S):
        master, name, body = match.groups()
        # a bus pin takes a concatenation, one net a bit
        pins = {pin: [net.strip() for net in nets.strip().strip("{}").split(",")]
                for pin, nets in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        cells.append((master, name.lstrip("\\"), pins))
    if not cells:
        raise SystemExit(f"area_by_unit: FAIL (no cells read from {path})")
    return cells


def unit_of(name):
    parts = name.split(".")
    if len(parts) > 2 and parts[0] == "u_core":
        return parts[1]
    return "top"


def by_unit(netlist, liberty):
    areas = liberty_areas(liberty)
    cells = read_netlist(netlist)
    readers = collections.defaultdict(list)
    for index, (master, name, pins) in enumerate(cells):
        for pin, nets in pins.items():
            if pin not in ("Y", "X", "Q", "Q_N", "GCLK", "L_HI", "L_LO"):
                for net in nets:
                    readers[net].append(index)
    result = collections.defaultdict(lambda: [0.0, 0])
    for master, name, pins in cells:
        if master.startswith(("sg13g2_buf_", "sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad", "RM_")):
            continue
        if master not in areas:
            raise SystemExit(f"area_by_unit: FAIL (no area for {master})")
        if master in SCAN_FLOPS or master in SCAN_FLOPS.values():
            unit = unit_of(name)
            area = areas[SCAN_FLOPS.get(master, master)]
        else:
            unit = None
            seen = set()
            frontier = [net for pin, nets in pins.items() if pin in ("Y", "X", "GCLK", "L_LO", "L_HI") for net in nets]
            while frontier and unit is None:
                following = []
                for net in frontier:
                    for reader in readers[net]:
                        if reader in seen:
                            continue
                        seen.add(reader)
                        reader_master, reader_name, reader_pins = cells[reader]
                        if reader_master in SCAN_FLOPS or reader_master in SCAN_FLOPS.values() \
                                or reader_master.startswith("RM_"):
                            unit = unit_of(reader_name)
                            break
                        following += [net for pin, nets in reader_pins.items() if pin in ("Y", "X", "GCLK")
                                      for net in nets]
                    if unit:
                        break
                frontier = following
            unit = unit or "top"
            area = areas[master]
        result[unit][0] += area
        result[unit][1] += 1
    return result


def main():
    if len(sys.argv) not in (3, 5):
        raise SystemExit("usage: scripts/area_by_unit.py NETLIST LIBERTY [NETLIST LIBERTY]")
    tables = [by_unit(sys.argv[i], sys.argv[i + 1]) for i in range(1, len(sys.argv), 2)]
    units = sorted(set().union(*tables), key=lambda unit: -tables[0][unit][0])
    if len(tables) == 1:
        print(f"{'unit':<14} {'cells':>7} {'area_um2':>10}")
        for unit in units:
            print(f"{unit:<14} {tables[0][unit][1]:>7} {tables[0][unit][0]:>10.0f}")
        print(f"{'total':<14} {sum(t[1] for t in tables[0].values()):>7} {sum(t[0] for t in tables[0].values()):>10.0f}")
        return
    print(f"{'unit':<14} {'cells':>7} {'area_um2':>10} {'cells':>7} {'area_um2':>10} {'change':>8}")
    for unit in units:
        before, after = tables[0][unit], tables[1][unit]
        print(f"{unit:<14} {before[1]:>7} {before[0]:>10.0f} {after[1]:>7} {after[0]:>10.0f} {after[0] - before[0]:>+8.0f}")
    totals = [(sum(t[1] for t in table.values()), sum(t[0] for t in table.values())) for table in tables]
    print(f"{'total':<14} {totals[0][0]:>7} {totals[0][1]:>10.0f} {totals[1][0]:>7} {totals[1][1]:>10.0f} "
          f"{totals[1][1] - totals[0][1]:>+8.0f}")


main()

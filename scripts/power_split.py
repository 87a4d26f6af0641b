# Sign-off power split by the power check's groups (run with openroad -python)
import argparse
import collections
import json
import os
import re
import statistics
import sys

import odb

GROUP_FIGURES = [
    ("clock", "clock_power_mw"),
    ("sequential", "sequential_power_mw"),
    ("combinational", "combinational_power_mw"),
    ("macro", "macro_power_mw"),
    ("pad", "pad_power_mw"),
]
RELATIVE_TOLERANCE = 0.005
ABSOLUTE_TOLERANCE_MW = 0.02
TSV_HEADER = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
ACTIVITY_LINE = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
ENABLE_FLOP = re.compile(r"\$_S?DFFS?R?E_")
GROUP_MINIMUM = 8
QUIET_FRACTION = 0.01
FORM_LABELS = {"recirculating mux": "mux", "merged, one net": "one net", "merged, two nets": "two nets"}


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


def plain(name):
    return name.replace("\\", "")


def short_cell(cell):
    return cell[len("sg13g2_"):] if cell.startswith("sg13g2_") else cell


def collapse(name):
    return re.sub(r"\[\d+\]", "[k]", name)


# inputs

def read_figures(path):
    if not os.path.isfile(path):
        fail(f"no report {path}")
    with open(path) as handle:
        report = json.load(handle)
    figures = report.get("figures")
    if not isinstance(figures, dict):
        fail(f"{path} has no figures")
    wanted = ["power_mw"] + [key for _, key in GROUP_FIGURES]
    missing = [key for key in wanted if not isinstance(figures.get(key), (int, float))]
    if missing:
        fail(f"{path} lacks {', '.join(missing)}")
    clocks = sorted(match.group(1) for key in figures
                    for match in [re.fullmatch(r"period_(\w+)_ns", key)] if match)
    if not clocks:
        fail(f"{path} names no clock (period_<clock>_ns)")
    return figures, clocks


def read_instances(path):
    if not os.path.isfile(path):
        fail(f"no instance power table {path}")
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n")
        if header != TSV_HEADER:
            fail(f"{path}: unexpected header {header!r}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: unparsed line {line.strip()[:80]!r}")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: unparsed number in {line.strip()[:80]!r}")
            internal, switching, leakage, total = values
            if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-18:
                fail(f"{path}:{number}: total is not the sum of its parts")
            if fields[0] in rows:
                fail(f"{path}:{number}: instance {fields[0]} listed twice")
            rows[fields[0]] = (fields[1], internal, switching, leakage, total)
    if not rows:
        fail(f"{path} lists no instance")
    return rows


def read_activity(path):
    if not os.path.isfile(path):
        fail(f"no activity file {path}")
    activity = {}
    trailer = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if trailer or not line.strip():
                continue
            match = ACTIVITY_LINE.match(line)
            if match:
                name = re.sub(r"\\(.)", r"\1", match.group(1))
                try:
                    activity[name] = (float(match.group(2)), float(match.group(3)))
                except ValueError:
                    fail(f"{path}:{number}: unparsed activity {line[:80]!r}")
            elif line.startswith("foreach ") and activity:
                # the setter loop that applies the table
                trailer = True
            else:
                fail(f"{path}:{number}: unparsed line {line[:80]!r}")
    if not activity:
        fail(f"{path} holds no activity")
    return activity


class Function:
    def __init__(self, text):
        tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*+^()]|\S", text)
        self.inputs = []
        code = []
        for token in tokens:
            if re.fullmatch(r"[A-Za-z_]\w*", token):
                if token not in self.inputs:
                    self.inputs.append(token)
                code.append(f"v[{token!r}]")
            elif token in "01":
                code.append("0" if token == "0" else "-1")
            elif token in "!*+^()":
                code.append({"!": "~", "*": "&", "+": "|"}.get(token, token))
            else:
                fail(f"liberty function {text!r}: unknown token {token!r}")
        self.evaluate = eval("lambda v: " + " ".join(code))
        self.identity = len(tokens) == 1 and len(self.inputs) == 1


def read_liberty(paths):
    cells = {}
    for path in paths:
        if not os.path.isfile(path):
            fail(f"no liberty file {path}")
        depth = 0
        cell = pin = None
        with open(path) as handle:
            for line in handle:
                text = line.strip()
                if depth == 1:
                    match = re.match(r'cell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', text)
                    if match:
                        cell = cells[match.group(1)] = {"state": False, "gate": False, "pins": {}}
                elif depth == 2 and cell is not None:
                    match = re.match(r'pin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', text)
                    if match:
                        pin = cell["pins"][match.group(1)] = {}
                    elif re.match(r"(ff|latch|statetable)\s*\(", text):
                        cell["state"] = True
                    elif text.startswith("clock_gating_integrated_cell"):
                        cell["gate"] = True
                elif depth == 3 and pin is not None:
                    match = re.match(r'(\w+)\s*:\s*"?([^";]*)"?\s*;', text)
                    if match:
                        pin[match.group(1)] = match.group(2).strip()
                depth += line.count("{") - line.count("}")
                if depth <= 2:
                    pin = None
                if depth <= 1:
                    cell = None
    for name, cell in cells.items():
        cell["functions"] = {}
        for pin_name, pin in cell["pins"].items():
            if pin.get("direction") == "output" and "function" in pin and not cell["state"] and not cell["gate"]:
                cell["functions"][pin_name] = Function(pin["function"])
        cell["clock_pins"] = [p for p, pin in cell["pins"].items()
                              if pin.get("clock") == "true" or pin.get("clock_gate_clock_pin") == "true"]
        cell["outputs"] = [p for p, pin in cell["pins"].items() if pin.get("direction") == "output"]
    return cells


class Netlist:
    def __init__(self, path):
        if not os.path.isfile(path):
            fail(f"no layout database {path}")
        database = odb.dbDatabase.create()
        odb.read_db(database, path)
        chip = database.getChip()
        if chip is None or chip.getBlock() is None:
            fail(f"{path} holds no design")
        block = chip.getBlock()
        self.cells = {}
        self.types = {}
        self.pin_net = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.ports = {}
        for inst in block.getInsts():
            name = plain(inst.getName())
            master = inst.getMaster()
            self.cells[name] = master.getName()
            self.types[name] = master.getType()
            if master.getType() == "CORE_SPACER":
                continue
            for iterm in inst.getITerms():
                if iterm.getSigType() in ("POWER", "GROUND"):
                    continue
                net = iterm.getNet()
                if net is None:
                    continue
                net_name = plain(net.getName())
                pin = iterm.getMTerm().getName()
                self.pin_net[(name, pin)] = net_name
                if iterm.getIoType() == "OUTPUT":
                    self.driver[net_name] = (name, pin)
                else:
                    self.loads[net_name].append((name, pin))
        for bterm in block.getBTerms():
            net = bterm.getNet()
            if net is None:
                continue
            net_name = plain(net.getName())
            self.ports[bterm.getName()] = net_name
            if bterm.getIoType() == "INPUT":
                self.driver[net_name] = (None, bterm.getName())


# clock network

def leaf_tables(count):
    """Truth tables of count free inputs, and the mask of all rows."""
    size = 1 << count
    full = (1 << size) - 1
    tables = []
    for index in range(count):
        table, width = ((1 << (1 << index)) - 1) << (1 << index), 1 << (index + 1)
        while width < size:
            table |= table << width
            width *= 2
        tables.append(table & full)
    return tables, full


def passes(cell, pin, constants):
    """Outputs of a cell that a clock on pin reaches, other pins held at constants."""
    if cell is None:
        return []
    if cell["gate"]:
        return cell["outputs"] if pin in cell["clock_pins"] else []
    if cell["state"]:
        return []
    reached = []
    for output, function in cell["functions"].items():
        if pin not in function.inputs:
            continue
        if constants is None:
            reached.append(output)
            continue
        others = [name for name in function.inputs if name != pin]
        free = [name for name in others if name not in constants]
        tables, full = leaf_tables(len(free) + 1)
        values = dict(zip([pin] + free, tables))
        values.update((name, constants[name]) for name in others if name in constants)
        result = function.evaluate(values) & full
        # Rows that differ only in pin are neighbours, and the output follows pin if any such pair differs.
        if (result ^ (result >> 1)) & ~tables[0] & full:
            reached.append(output)
    return reached


def trace_clock_cells(netlist, liberty, clocks):
    clock_cells = set()
    seen = set()
    pending = []
    for clock in clocks:
        if clock not in netlist.ports:
            fail(f"clock {clock} is no port of the layout")
        pending.append(netlist.ports[clock])
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for inst, pin in netlist.loads[net]:
            outputs = passes(liberty.get(netlist.cells[inst]), pin, None)
            if outputs:
                clock_cells.add(inst)
            for output in outputs:
                if (inst, output) in netlist.pin_net:
                    pending.append(netlist.pin_net[(inst, output)])
    return clock_cells


def constant_pins(activity, inst, cell):
    constants = {}
    for pin in cell["pins"]:
        key = f"{inst}.{pin}"
        if key in activity and activity[key][0] == 0:
            constants[pin] = -1 if activity[key][1] > 0.5 else 0
    return constants


def trace_roots(netlist, liberty, activity, clocks):
    """Clock root of every register and clock cell on the workload: a clock port or a clock gate."""
    root_of = {}
    parent = {}
    roots = [(clock, netlist.ports[clock]) for clock in clocks]
    while roots:
        root, start = roots.pop()
        seen = set()
        pending = [start]
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for inst, pin in netlist.loads[net]:
                cell = liberty.get(netlist.cells[inst])
                if cell is None:
                    if netlist.types[inst] == "BLOCK":
                        root_of.setdefault(inst, set()).add(root)
                    continue
                if cell["gate"] and pin in cell["clock_pins"]:
                    parent[inst] = root
                    for output in cell["outputs"]:
                        if (inst, output) in netlist.pin_net:
                            roots.append((inst, netlist.pin_net[(inst, output)]))
                    continue
                if cell["state"]:
                    if pin in cell["clock_pins"]:
                        root_of.setdefault(inst, set()).add(root)
                    continue
                outputs = passes(cell, pin, constant_pins(activity, inst, cell))
                if outputs:
                    root_of.setdefault(inst, set()).add(root)
                for output in outputs:
                    if (inst, output) in netlist.pin_net:
                        pending.append(netlist.pin_net[(inst, output)])
    return root_of, parent


def classify(netlist, liberty, clock_cells):
    groups = {}
    unclassified = []
    for inst, cell_name in netlist.cells.items():
        kind = netlist.types[inst]
        cell = liberty.get(cell_name)
        if kind == "BLOCK":
            groups[inst] = "macro"
        elif kind.startswith("PAD") or kind == "COVER":
            groups[inst] = "pad"
        elif inst in clock_cells:
            groups[inst] = "clock"
        elif cell is not None and cell["state"] and not cell["gate"]:
            groups[inst] = "sequential"
        elif cell is not None and not cell["gate"] and kind.startswith("CORE"):
            groups[inst] = "combinational"
        elif cell is None and kind in ("CORE_SPACER", "CORE_ANTENNACELL"):
            groups[inst] = "combinational"
        else:
            unclassified.append(f"{inst} ({cell_name}, {kind})")
    return groups, unclassified


def clock_part(inst, cell_name, cell):
    size = short_cell(cell_name)
    if re.fullmatch(r"clk_trunk_\d+", inst):
        return "scripted trunk"
    if inst.startswith("clkbuf_"):
        return f"tree builder buffers, {size}"
    if re.fullmatch(r"clkload\d+", inst):
        return "tree builder dummy loads"
    if re.fullmatch(r"clk_balance_\d+", inst):
        return "balancing delay cells" if "dlygate" in cell_name else "balancing buffers"
    if re.fullmatch(r"clk_mux_buffer_\d+", inst):
        return "test mux buffers"
    if "clock_mux" in inst:
        return "test muxes"
    if cell is not None and cell["gate"]:
        return "clock gates"
    return "other clock cells"


# registers

def unit_of(inst):
    name = inst.split("$", 1)[0]
    parts = name.split(".")
    if parts[0].startswith("spare_"):
        return "spare flops"
    if parts[0] != "u_core" or len(parts) < 3:
        return parts[0] if len(parts) > 1 else "top level"
    unit = ".".join(parts[:2])
    if len(parts) > 3 and parts[2].startswith("g_"):
        unit += "." + collapse(parts[2])
    return unit


def register_name(inst):
    return collapse(inst.split("$", 1)[0])


def net_duty(netlist, activity, net):
    driver = netlist.driver.get(net)
    if driver is None:
        fail(f"net {net} has no driver")
    inst, pin = driver
    key = pin if inst is None else f"{inst}.{pin}"
    if key not in activity:
        fail(f"no activity for {key}, the driver of {net}")
    return activity[key][1]


def through_buffers(netlist, liberty, net):
    """Net behind any chain of buffers and delay cells that drives net."""
    for _ in range(16):
        driver = netlist.driver.get(net)
        if driver is None or driver[0] is None:
            return net
        inst, pin = driver
        cell = liberty.get(netlist.cells[inst])
        function = cell["functions"].get(pin) if cell else None
        if function is None or not function.identity:
            return net
        source = netlist.pin_net.get((inst, function.inputs[0]))
        if source is None:
            return net
        net = source
    return net


def recirculating_mux(netlist, liberty, d_net, q_net):
    net = through_buffers(netlist, liberty, d_net)
    driver = netlist.driver.get(net)
    if driver is None or driver[0] is None:
        return None
    mux = driver[0]
    if not re.fullmatch(r"sg13g2_mux2_\d+", netlist.cells[mux]):
        return None
    for data, hold in (("A0", 0), ("A1", 1)):
        source = netlist.pin_net.get((mux, data))
        if source is not None and through_buffers(netlist, liberty, source) == q_net:
            select = netlist.pin_net.get((mux, "S"))
            if select is None:
                return None
            return select, hold
    return None


class Cone:
    """Logic cone of a flop's D within a few gate levels, as truth tables."""

    def __init__(self, netlist, liberty, d_net, q_net, depth):
        self.nodes = {}
        self.leaves = []
        self.distance = {}
        self.d_net = d_net
        self.q_net = q_net
        self._expand(netlist, liberty, d_net, 0, depth)

    def _expand(self, netlist, liberty, net, level, depth):
        if net in self.nodes or net in self.leaves:
            return
        self.distance[net] = level
        driver = netlist.driver.get(net)
        function = None
        if net != self.q_net and driver is not None and driver[0] is not None:
            cell = liberty.get(netlist.cells[driver[0]])
            if cell is not None:
                function = cell["functions"].get(driver[1])
        if function is None or (level >= depth and not function.identity):
            self.leaves.append(net)
            return
        inputs = {}
        for pin in function.inputs:
            source = netlist.pin_net.get((driver[0], pin))
            if source is None:
                self.leaves.append(net)
                return
            inputs[pin] = source
        self.nodes[net] = (function, inputs)
        for source in inputs.values():
            self._expand(netlist, liberty, source, level + (0 if function.identity else 1), depth)

    def tables(self, forced=None):
        tables, full = leaf_tables(len(self.leaves))
        values = dict(zip(self.leaves, tables))
        for net, value in forced or ():
            values[net] = full if value else 0

        def evaluate(net):
            if net in values:
                return values[net]
            function, inputs = self.nodes[net]
            result = function.evaluate({pin: evaluate(source) for pin, source in inputs.items()}) & full
            values[net] = result
            return result

        evaluate(self.d_net)
        return values, full


def hold_conditions(cone):
    """Conditions on one net, else on two, under which D equals Q, with the rows they cover."""
    values, full = cone.tables()
    q_table = values[cone.q_net]
    if values[cone.d_net] == q_table:
        return None
    literals = [(net, hold) for net in list(cone.nodes) + cone.leaves
                if net not in (cone.d_net, cone.q_net) for hold in (0, 1)]

    def region(condition):
        covered = full
        for net, hold in condition:
            covered &= values[net] if hold else full & ~values[net]
        return covered

    found = []
    for literal in literals:
        forced, _ = cone.tables([literal])
        if forced[cone.d_net] == q_table:
            found.append(((literal,), region([literal])))
    if found:
        return found
    for index, first in enumerate(literals):
        for second in literals[index + 1:]:
            if first[0] == second[0]:
                continue
            forced, _ = cone.tables([first, second])
            if forced[cone.d_net] == q_table and region([first, second]):
                found.append((tuple(sorted((first, second))), region([first, second])))
    return found


def analyse_holds(netlist, liberty, flops, leaf_limit=12, depth_limit=4):
    """Hold condition of every flop as (form, condition), condition a tuple of (net, value)."""
    result = {}
    choices = {}
    for flop in flops:
        d_net = netlist.pin_net.get((flop, "D"))
        q_net = netlist.pin_net.get((flop, "Q"))
        if d_net is None or q_net is None:
            result[flop] = ("no D or Q", None)
            continue
        mux = recirculating_mux(netlist, liberty, d_net, q_net)
        if mux:
            result[flop] = ("recirculating mux", (mux,))
            continue
        cone = None
        for depth in range(depth_limit, 0, -1):
            cone = Cone(netlist, liberty, d_net, q_net, depth)
            if len(cone.leaves) <= leaf_limit:
                break
        if len(cone.leaves) > leaf_limit:
            result[flop] = ("cone too wide", None)
            continue
        if q_net not in cone.leaves:
            result[flop] = ("no feedback near D", None)
            continue
        found = hold_conditions(cone)
        if found is None:
            result[flop] = ("D equals Q", None)
        elif not found:
            result[flop] = ("feedback, no hold condition", None)
        else:
            # A condition that covers only part of another's rows is a narrower cause of the same hold.
            choices[flop] = [(condition, bin(region).count("1")) for condition, region in found
                             if not any(other != region and region & ~other == 0 for _, other in found)]

    # An enable is common to the flops of a register, while a data net that happens to hold one bit is
    # not, so each flop takes the condition whose nets hold the most flops, then the widest.
    votes = collections.Counter(literal for options in choices.values()
                                for literal in {literal for condition, _ in options for literal in condition})

    def score(option):
        condition, region = option
        counts = [votes[literal] for literal in condition]
        return min(counts), sum(counts), region, condition

    for flop, options in choices.items():
        condition, _ = max(options, key=score)
        result[flop] = ("merged, one net" if len(condition) == 1 else "merged, two nets", condition)
    return result


# tables

def table(headers, rows, aligns=None):
    cells = [[str(value) for value in row] for row in rows]
    widths = [max([len(header)] + [len(row[index]) for row in cells]) for index, header in enumerate(headers)]
    aligns = aligns or ["<"] + [">"] * (len(headers) - 1)
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{header:{align}{width}}" for header, align, width in zip(headers, aligns, widths)).rstrip(), rule]
    for row in cells:
        lines.append("  ".join(f"{value:{align}{width}}" for value, align, width in zip(row, aligns, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def section(title, underline="-"):
    return f"{title}\n{underline * len(title)}"


def mw(value):
    return f"{value * 1e3:.3f}"


def uw(value):
    return f"{value * 1e6:.2f}"


def split_groups(netlist, liberty, clocks, power, figures):
    """Group of every instance, the group table against the report, and whatever makes the split untrustworthy."""
    problems = []
    only_table = sorted(set(power) - set(netlist.cells))
    only_layout = sorted(set(netlist.cells) - set(power))
    other_cell = sorted(inst for inst in set(power) & set(netlist.cells) if power[inst][0] != netlist.cells[inst])
    for label, names in (("in the power table only", only_table), ("in the layout only", only_layout),
                         ("with another cell in the layout", other_cell)):
        if names:
            problems.append(f"{len(names)} instance{'s' if len(names) > 1 else ''} {label}, first {names[0]}")

    groups, unclassified = classify(netlist, liberty, trace_clock_cells(netlist, liberty, clocks))
    if unclassified:
        problems.append(f"{len(unclassified)} instances unclassified, first {unclassified[0]}")

    counts = collections.Counter()
    sums = collections.Counter()
    for inst, row in power.items():
        group = groups.get(inst, "unclassified")
        counts[group] += 1
        sums[group] += row[4]
    rows = []
    for group, key in GROUP_FIGURES + [("total", "power_mw")]:
        if group == "total":
            count, recomputed = sum(counts.values()), sum(sums.values()) * 1e3
        else:
            count, recomputed = counts[group], sums[group] * 1e3
        reported = figures[key]
        difference = recomputed - reported
        within = abs(difference) <= ABSOLUTE_TOLERANCE_MW and abs(difference) <= RELATIVE_TOLERANCE * abs(reported)
        rows.append([group, count, f"{reported:.3f}", f"{recomputed:.3f}", f"{difference:+.4f}",
                     "yes" if within else "NO"])
        if not within:
            problems.append(f"{group} recomputed {recomputed:.4f} mW against {key} {reported:.4f} mW")
    return groups, rows, problems


def clock_parts(netlist, liberty, power, groups):
    parts = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, collections.Counter()])
    others = []
    for inst, group in groups.items():
        if group != "clock":
            continue
        cell_name, internal, switching, _, total = power[inst]
        part = clock_part(inst, cell_name, liberty.get(cell_name))
        if part == "other clock cells":
            others.append(f"{inst} ({short_cell(cell_name)})")
        entry = parts[part]
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += total
        entry[4][short_cell(cell_name)] += 1
    clock_total = sum(entry[3] for entry in parts.values())
    order = ["scripted trunk"] + sorted(part for part in parts if part.startswith("tree builder buffers")) + [
        "tree builder dummy loads", "balancing buffers", "balancing delay cells", "test muxes",
        "test mux buffers", "clock gates", "other clock cells"]
    rows = []
    for part in order:
        if part in parts:
            count, internal, switching, total, kinds = parts[part]
            rows.append([part, ", ".join(f"{kind} {number}" for kind, number in kinds.most_common()), count,
                         mw(internal), mw(switching), mw(total), f"{100 * total / clock_total:.1f}"])
    rows.append(["clock network", "", sum(entry[0] for entry in parts.values()),
                 mw(sum(entry[1] for entry in parts.values())), mw(sum(entry[2] for entry in parts.values())),
                 mw(clock_total), "100.0"])
    return rows, sorted(others)


def clock_pin_estimate(netlist, activity, power, registers, register_root, parent):
    """Clock-pin power of the commonest flop: quiet free-running flops against gated flops that hardly run."""
    flop_cell = collections.Counter(netlist.cells[inst] for inst in registers).most_common(1)[0][0]
    main_clock = collections.Counter(top_clock(register_root[inst], parent) for inst in registers
                                     if register_root[inst] is not None).most_common(1)[0][0]
    if main_clock not in activity:
        fail(f"no activity for the clock port {main_clock}")
    clock_density = activity[main_clock][0]
    frequency = clock_density / 2
    free_quiet = []
    gated_idle = []
    for inst in registers:
        root = register_root[inst]
        if netlist.cells[inst] != flop_cell or root is None:
            continue
        if pin_density(activity, inst, "D") > QUIET_FRACTION * frequency:
            continue
        clock_pin = pin_density(activity, inst, "CLK")
        if root == main_clock and abs(clock_pin - clock_density) <= 0.01 * clock_density \
                and pin_density(activity, inst, "Q") <= QUIET_FRACTION * frequency:
            free_quiet.append(power[inst][4])
        elif root in parent and top_clock(root, parent) == main_clock and clock_pin <= QUIET_FRACTION * clock_density:
            gated_idle.append(power[inst][4])
    if not free_quiet or not gated_idle:
        fail(f"no quiet free-running or idle gated {flop_cell} to estimate the clock-pin power from")
    free_median = statistics.median(free_quiet)
    idle_median = statistics.median(gated_idle)
    energy = (free_median - idle_median) / frequency
    text = (f"The clock pin of a {flop_cell} on {main_clock} ({frequency / 1e6:.1f} MHz) takes "
            f"{uw(free_median - idle_median)} uW, or {energy * 1e12:.4f} pJ a cycle. This is the median power of "
            f"{len(free_quiet)} free-running flops whose D and Q toggle in less than {100 * QUIET_FRACTION:.0f}% "
            f"of the cycles ({uw(free_median)} uW), less the median of {len(gated_idle)} gated flops whose clock "
            f"runs in less than {100 * QUIET_FRACTION:.0f}% of the cycles ({uw(idle_median)} uW). The first "
            f"pay for their clock pin in every cycle and the second hardly ever, while neither pays for data.")
    return energy, text


def top_clock(root, parent):
    while root in parent:
        root = parent[root]
    return root


def pin_density(activity, inst, pin):
    key = f"{inst}.{pin}"
    if key not in activity:
        fail(f"no activity for {key}")
    return activity[key][0]


def hold_groups(netlist, liberty, activity, power, free_flops, energy):
    holds = analyse_holds(netlist, liberty, free_flops)
    members = collections.defaultdict(list)
    forms = collections.Counter()
    enable_named = collections.Counter()
    for inst, (form, condition) in holds.items():
        forms[form] += 1
        if ENABLE_FLOP.search(inst):
            enable_named[form] += 1
        if condition is not None:
            members[condition].append(inst)
    rows = []
    small = [0, 0, 0.0]
    for condition, flops in members.items():
        # Two nets are taken as independent, for want of their joint activity.
        held = 1.0
        for net, hold in condition:
            duty = net_duty(netlist, activity, net)
            held *= duty if hold else 1 - duty
        # A flop whose own power is below the estimate saves no more than its own power.
        saving = sum(held * min(energy * pin_density(activity, inst, "CLK") / 2, power[inst][4]) for inst in flops)
        if len(flops) < GROUP_MINIMUM:
            small[0] += 1
            small[1] += len(flops)
            small[2] += saving
            continue
        names = collections.Counter(register_name(inst) for inst in flops)
        listed = ", ".join(name for name, _ in names.most_common(2))
        if len(names) > 2:
            listed += f" and {len(names) - 2} more"
        form = collections.Counter(holds[inst][0] for inst in flops).most_common(1)[0][0]
        rows.append([" and ".join(f"{net} = {hold}" for net, hold in condition), FORM_LABELS[form],
                     f"{1 - held:.4f}", len(flops), mw(sum(power[inst][4] for inst in flops)), mw(saving), listed])
    rows.sort(key=lambda row: (-float(row[5]), row[0]))
    form_rows = [[form, count, enable_named[form]] for form, count in forms.most_common()]
    form_rows.append(["free-clock flops", sum(forms.values()), sum(enable_named.values())])
    unresolved = sum(count for form, count in enable_named.items() if form not in FORM_LABELS)
    return rows, small, form_rows, forms, unresolved


def main(arguments):
    signoff = arguments.signoff.rstrip("/")
    database = arguments.db or f"{signoff}/layout/final.odb"
    figures, clocks = read_figures(f"{signoff}/report.json")
    power = read_instances(f"{signoff}/power/instances.tsv")
    activity = read_activity(f"{signoff}/activity/activity.tcl")
    liberty = read_liberty(arguments.liberty)
    netlist = Netlist(database)

    # groups against the report
    groups, group_rows, problems = split_groups(netlist, liberty, clocks, power, figures)
    out = [section(f"Power split of {signoff}", "="), "",
           f"Layout {database}. The power table, activity and figures are the sign-off's own, from the "
           f"workload on the final netlist at typical. Generated by scripts/power_split.py "
           f"(make power-split).", "",
           section("Groups"), "",
           "Each group is recomputed from the per-instance power. An instance is a macro if it is a block, a pad "
           "if it is an I/O cell or bond pad, clock if a clock reaches one of its outputs (from the clock ports "
           "through pads, buffers, inverters, delay cells, muxes and clock gates), sequential if it is a flop or "
           f"latch, and combinational otherwise. A group matches within {ABSOLUTE_TOLERANCE_MW} mW and "
           f"{100 * RELATIVE_TOLERANCE:.1f}% of the report.", "",
           table(["group", "instances", "report mW", "recomputed mW", "difference", "match"], group_rows), ""]
    if problems:
        print("\n".join(out))
        for problem in problems:
            print(f"power split: FAIL: {problem}")
        return 1

    # clock network
    part_rows, others = clock_parts(netlist, liberty, power, groups)
    out += [section("Clock network by part"), "",
            table(["part", "cells", "count", "internal mW", "switching mW", "total mW", "% of clock"],
                  part_rows, ["<", "<", ">", ">", ">", ">", ">"]), ""]
    if others:
        listed = ", ".join(others[:8]) + (f" and {len(others) - 8} more" if len(others) > 8 else "")
        out += [f"Other clock cells: {listed}.", ""]

    # registers by unit and by clock
    registers = sorted(inst for inst, group in groups.items() if group == "sequential")
    root_of, parent = trace_roots(netlist, liberty, activity, clocks)
    register_root = {}
    for inst in registers:
        found = root_of.get(inst, set())
        if len(found) > 1:
            fail(f"register {inst} has more than one clock on the workload: {', '.join(sorted(found))}")
        register_root[inst] = min(found) if found else None
    units = {}
    for inst in registers:
        entry = units.setdefault(unit_of(inst), [0, 0, 0.0])
        entry[0] += 1
        entry[1] += register_root[inst] in parent
        entry[2] += power[inst][4]
    unit_rows = [[unit, count, gated, mw(total), uw(total / count)]
                 for unit, (count, gated, total) in sorted(units.items(), key=lambda item: (-item[1][2], item[0]))]
    by_clock = collections.OrderedDict((label, [0, 0.0]) for label in
                                       ["behind a clock gate"] + [f"free {clock}" for clock in clocks])
    for inst in registers:
        root = register_root[inst]
        label = "no clock on the workload" if root is None else \
            "behind a clock gate" if root in parent else f"free {root}"
        entry = by_clock.setdefault(label, [0, 0.0])
        entry[0] += 1
        entry[1] += power[inst][4]
    clock_rows = [[label, count, mw(total), uw(total / count) if count else "-"]
                  for label, (count, total) in by_clock.items()]
    register_total = sum(power[inst][4] for inst in registers)
    clock_rows.append(["registers", len(registers), mw(register_total), uw(register_total / len(registers))])
    free_count = sum(count for label, (count, _) in by_clock.items() if label.startswith("free "))
    free_total = sum(total for label, (_, total) in by_clock.items() if label.startswith("free "))
    out += [section("Registers by unit"), "",
            "A unit is the hierarchy below the core, with generate loops folded. The gated column counts the "
            "registers behind a clock gate.", "",
            table(["unit", "registers", "gated", "mW", "uW each"], unit_rows), "",
            section("Registers by clock"), "",
            table(["clock", "registers", "mW", "uW each"], clock_rows), "",
            f"The {free_count} registers on a free clock take {free_total * 1e3:.3f} mW.", ""]

    # each clock gate
    behind = collections.defaultdict(list)
    for inst in registers:
        if register_root[inst] in parent:
            behind[register_root[inst]].append(inst)
    gate_rows = []
    gates = sorted(inst for inst, group in groups.items()
                   if group == "clock" and liberty[netlist.cells[inst]]["gate"])
    for gate in gates:
        cell = liberty[netlist.cells[gate]]
        enable = [name for name, pin in cell["pins"].items() if pin.get("clock_gate_enable_pin") == "true"]
        if len(enable) != 1:
            fail(f"clock gate cell {netlist.cells[gate]} has no single enable pin")
        flops = behind[gate]
        total = sum(power[inst][4] for inst in flops)
        tree = sum(power[inst][4] for inst, found in root_of.items() if groups[inst] == "clock" and gate in found)
        macros = sum(1 for inst, found in root_of.items() if groups[inst] == "macro" and gate in found)
        gate_rows.append([gate, netlist.pin_net.get((gate, enable[0]), "-"),
                          f"{activity_of(activity, f'{gate}.{enable[0]}')[1]:.4f}", len(flops), macros,
                          mw(tree), mw(total), uw(total / len(flops)) if flops else "-"])
    out += [section("Clock gates"), "",
            "The duty is the fraction of the workload for which the gate's enable pin is high, which is about the "
            "fraction of clock cycles that the gate passes, since its test pin is low in func. The tree is the "
            "clock cells between the gate and its registers.", "",
            table(["gate", "enable net", "duty", "registers", "SRAMs", "tree mW", "registers mW", "uW each"],
                  gate_rows, ["<", "<", ">", ">", ">", ">", ">", ">"]), ""]

    # clock-pin power and hold enables on the free clocks
    energy, estimate = clock_pin_estimate(netlist, activity, power, registers, register_root, parent)
    free_flops = [inst for inst in registers if register_root[inst] is not None
                  and register_root[inst] not in parent and "D" in liberty[netlist.cells[inst]]["pins"]]
    hold_rows, small, form_rows, forms, unresolved = hold_groups(netlist, liberty, activity, power, free_flops, energy)
    listed_saving = sum(float(row[5]) for row in hold_rows)
    out += [section("Clock-pin power of a register"), "", estimate, "",
            section("Hold enables on the free clocks"), "",
            "A flop holds if its D comes from a mux with its own Q on one data input, or if holding one net, "
            "or else two, at a value makes D equal Q within four gate levels of D (an enable merged into other "
            "logic). The flops of a group hold under the same condition. The enable duty is the fraction of the workload in which "
            "the group loads, with two nets taken as independent, and the saving is flops x (1 - duty) x the "
            "clock-pin power above at each flop's clock rate, but never more than a flop's own power. Net names "
            "are the layout's, and the register column names what the group holds.", "",
            table(["holds when", "form", "enable duty", "flops", "flops mW", "saving mW", "registers"],
                  hold_rows, ["<", "<", ">", ">", ">", ">", "<"]), "",
            f"The listed groups would save {listed_saving:.3f} mW. The {small[0]} groups of fewer than "
            f"{GROUP_MINIMUM} flops hold {small[1]} flops and would save {small[2] * 1e3:.3f} mW.", "",
            table(["free-clock flops by form", "flops", "synthesis enable flops"], form_rows), "",
            f"Synthesis enable flops are those that synthesis named $_DFFE_ and the like. {unresolved} of them "
            f"were not found to hold, and {forms['feedback, no hold condition'] + forms['cone too wide']} "
            f"free-clock flops feed back to their own D without a hold condition of one or two nets, or have "
            f"a cone too wide to judge.", ""]

    text = "\n".join(out)
    os.makedirs(os.path.dirname(os.path.abspath(arguments.table)), exist_ok=True)
    with open(arguments.table, "w") as handle:
        handle.write(text)
    print(text)
    print(f"power split: PASS: {len(power)} instances in the power check's groups, each within tolerance")
    return 0


def activity_of(activity, key):
    if key not in activity:
        fail(f"no activity for {key}")
    return activity[key]


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="sign-off output folder")
    parser.add_argument("--db", help="layout database, by default the sign-off's layout/final.odb")
    parser.add_argument("--liberty", nargs="+", required=True, help="typical standard cell and pad views")
    parser.add_argument("--table", required=True, help="file for the tables")
    arguments = parser.parse_args()
    # A failed run leaves no table behind, so a stale one is never taken for its result.
    if os.path.exists(arguments.table):
        os.remove(arguments.table)
    try:
        status = main(arguments)
    except Failure as failure:
        print(f"power split: FAIL: {failure}")
        status = 1
    except Exception as error:
        import traceback
        traceback.print_exc()
        print(f"power split: FAIL: {type(error).__name__}: {error}")
        status = 1
    sys.stdout.flush()
    sys.stderr.flush()
    os._exit(status)

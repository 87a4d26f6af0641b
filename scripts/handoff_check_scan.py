#!/usr/bin/env python3
# Scan chain files of the hand-off, read back against the hand-off netlist
# usage: scripts/handoff_check_scan.py HANDOFF_DIR LIBERTY...
import glob
import itertools
import os
import re
import sys

DESIGN = "freesia_ralt"


class CheckError(Exception):
    pass


# Liberty

LIBERTY_TOKEN = re.compile(
    r"/\*.*?\*/"
    r"|(?P<group>\w+)\s*\((?P<args>[^)]*)\)\s*\{"
    r"|(?P<close>\})"
    r"|(?P<name>\w+)\s*:\s*(?P<value>\"[^\"]*\"|[^;\n]*?)\s*;",
    re.S)


class Cell:
    def __init__(self, name):
        self.name = name
        self.direction = {}
        self.function = {}
        self.scan_in = None
        self.scan_out = None
        self.latch_data = None
        self.pad = False

    def pins(self, direction):
        return [pin for pin, value in self.direction.items() if value == direction]


def read_liberty(paths):
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read().replace("\\\n", " ")
        stack = []
        cell = None
        for match in LIBERTY_TOKEN.finditer(text):
            if match.group("group"):
                kind = match.group("group")
                args = [arg.strip().strip('"') for arg in match.group("args").split(",")]
                stack.append((kind, args))
                if kind == "cell" and len(stack) == 2:
                    cell = cells.setdefault(args[0], Cell(args[0]))
            elif match.group("close"):
                if not stack:
                    raise CheckError(f"{path}: unbalanced braces")
                kind, _ = stack.pop()
                if kind == "cell":
                    cell = None
            elif match.group("name") == "pad_cell" and cell is not None and len(stack) == 2:
                cell.pad = match.group("value").strip('"') == "true"
            elif match.group("name") and cell is not None and len(stack) >= 3:
                name = match.group("name")
                value = match.group("value").strip('"')
                kind, args = stack[-1]
                inside_test_cell = any(group == "test_cell" for group, _ in stack)
                if kind in ("pin", "bus") and name == "direction" and not inside_test_cell:
                    for pin in args:
                        cell.direction[pin] = value
                elif kind == "pin" and name == "function" and not inside_test_cell:
                    for pin in args:
                        cell.function[pin] = value
                elif kind == "pin" and name == "signal_type" and inside_test_cell:
                    if value == "test_scan_in":
                        cell.scan_in = args[0]
                    elif value == "test_scan_out":
                        cell.scan_out = args[0]
                elif kind == "latch" and name == "data_in":
                    cell.latch_data = value
        if stack:
            raise CheckError(f"{path}: unbalanced braces")
    if not cells:
        raise CheckError("no cells in the Liberty files")
    return cells


# Boolean functions of Liberty, evaluated for one set of input values
FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'&*|+^()])")


def evaluate(function, values):
    tokens = FUNCTION_TOKEN.findall(function)
    if "".join(tokens) != re.sub(r"\s", "", function):
        raise CheckError(f"cannot read the function {function!r}")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def factor():
        token = take()
        if token == "!":
            return not factor()
        if token == "(":
            value = disjunction()
            if take() != ")":
                raise CheckError(f"unbalanced parentheses in {function!r}")
        elif token in ("0", "1"):
            value = token == "1"
        elif token is not None and re.match(r"[A-Za-z_]", token):
            if token not in values:
                raise CheckError(f"the function {function!r} uses {token}, which has no value")
            value = values[token]
        else:
            raise CheckError(f"cannot read the function {function!r}")
        while peek() == "'":
            take()
            value = not value
        return value

    def exclusive():
        value = factor()
        while peek() == "^":
            take()
            value = value != factor()
        return value

    # A space between two factors is an AND as well.
    def conjunction():
        value = exclusive()
        while peek() in ("&", "*") or (peek() is not None and re.match(r"[A-Za-z_01!(]", peek())):
            if peek() in ("&", "*"):
                take()
            value = exclusive() and value
        return value

    def disjunction():
        value = conjunction()
        while peek() in ("|", "+"):
            take()
            value = conjunction() or value
        return value

    result = disjunction()
    if position != len(tokens):
        raise CheckError(f"cannot read the function {function!r}")
    return result


def polarity(cell, input_pin, output_pin):
    """True if the output follows the input inverted, False if it follows it
    as it is, for the values of the other inputs under which it follows it."""
    function = cell.function.get(output_pin)
    if cell.latch_data is not None and function in ("IQ", "IQN"):
        return function == "IQN"
    if function is None:
        raise CheckError(f"{cell.name} has no function on {output_pin}")
    others = [pin for pin in cell.pins("input") if pin != input_pin]
    found = set()
    for setting in itertools.product((False, True), repeat=len(others)):
        values = dict(zip(others, setting))
        low = evaluate(function, {**values, input_pin: False})
        high = evaluate(function, {**values, input_pin: True})
        if low != high:
            found.add(low)
    if len(found) != 1:
        raise CheckError(f"{cell.name} passes {input_pin} to {output_pin} with no fixed polarity")
    return found.pop()


# Verilog netlist

VERILOG_TOKEN = re.compile(
    r"//[^\n]*|/\*.*?\*/"
    r"|(\\\S+)"
    r"|([A-Za-z_][\w$]*)"
    r"|(\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)"
    r"|(\S)",
    re.S)


def display(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.tokens = [match.group(match.lastindex) for match in VERILOG_TOKEN.finditer(text) if match.lastindex]
        self.position = 0
        self.ports = {}
        self.vectors = {}
        self.instances = {}
        self.aliases = {}
        self.parse()

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            raise CheckError("the netlist ends early")
        token = self.tokens[self.position]
        self.position += 1
        if expected is not None and token != expected:
            raise CheckError(f"the netlist has {token!r} where {expected!r} belongs (token {self.position})")
        return token

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def parse_range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def bits(self, name, bounds):
        if bounds is None:
            return [name]
        msb, lsb = bounds
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def net_reference(self):
        """The bits of one expression in a port connection or assignment, MSB first."""
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits += self.net_reference()
                if self.take() == "}":
                    return bits
        if re.match(r"\d", token):
            return [None] * (int(token.split("'")[0]) if "'" in token else 1)
        if token.startswith("\\") or re.match(r"[A-Za-z_]", token):
            if self.peek() == "[":
                self.take("[")
                index = int(self.take())
                if self.take() != "]":
                    raise CheckError(f"part select of {display(token)} in the netlist")
                return [f"{token}[{index}]"]
            return self.bits(token, self.vectors.get(token))
        raise CheckError(f"the netlist has {token!r} where a net belongs (token {self.position})")

    def parse(self):
        self.take("module")
        self.module = self.take()
        self.take("(")
        while self.take() != ")":
            pass
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                break
            if token in ("input", "output", "inout", "wire"):
                bounds = self.parse_range()
                while True:
                    name = self.take()
                    if bounds is not None:
                        self.vectors[name] = bounds
                    if token != "wire":
                        for bit in self.bits(name, bounds):
                            self.ports[bit] = token
                    if self.take() == ";":
                        break
            elif token == "assign":
                left = self.net_reference()
                self.take("=")
                right = self.net_reference()
                self.take(";")
                if len(left) != len(right):
                    raise CheckError("an assignment of unequal widths in the netlist")
                # A port keeps its own name for the net.
                for target, source in zip(left, right):
                    if target is not None and source is not None:
                        if target in self.ports:
                            self.aliases[source] = target
                        else:
                            self.aliases[target] = source
            else:
                self.parse_instance(token)
        if self.position != len(self.tokens):
            raise CheckError("the netlist holds more than one module")

    def parse_instance(self, cell):
        if self.peek() == "#":
            raise CheckError(f"parameters on a {display(cell)} in the netlist")
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.take() != ".":
                raise CheckError(f"{display(name)} is connected by position")
            pin = self.take()
            self.take("(")
            bits = self.net_reference() if self.peek() != ")" else []
            self.take(")")
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        self.instances[name] = (cell, {pin: net for pin, net in pins.items() if net is not None})

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net


class Design:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.pins = {}
        self.loads = {}
        self.drivers = {}
        unmodelled = sorted({cell for cell, _ in netlist.instances.values() if cell not in cells})
        if unmodelled:
            raise CheckError(f"cells without a Liberty view: {', '.join(unmodelled)}")
        for name, (cell, pins) in netlist.instances.items():
            model = cells[cell]
            self.pins[name] = {}
            for pin, net in pins.items():
                net = netlist.resolve(net)
                self.pins[name][pin] = net
                direction = model.direction.get(pin.split("[")[0])
                if direction is None:
                    raise CheckError(f"{display(name)} connects {pin}, which {cell} does not have")
                if direction in ("input", "inout"):
                    self.loads.setdefault(net, []).append((name, pin))
                if direction in ("output", "inout"):
                    self.drivers.setdefault(net, []).append((name, pin))

    def cell(self, instance):
        return self.cells[self.netlist.instances[instance][0]]

    def passes(self, instance, pin):
        """The output that a chain takes through a buffer, inverter, pad or
        lockup latch entered on PIN, or None."""
        cell = self.cell(instance)
        outputs = cell.pins("output")
        if cell.latch_data is not None:
            if pin != cell.latch_data:
                return None
            outputs = [output for output in outputs if cell.function.get(output) in ("IQ", "IQN")]
            return outputs[0] if len(outputs) == 1 else None
        if cell.pins("input") == [pin] and len(outputs) == 1:
            return outputs[0]
        return None

    def ahead(self, net, gate):
        """Where a chain can go from NET: a list of (kind, instance, path),
        kind 'flop' for the scan input of a scan flop and 'port' for an
        output port, behind pass-through cells and the gate."""
        found = []
        stack = [(net, [])]
        seen = set()
        while stack:
            net, path = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if self.netlist.ports.get(net) == "output":
                found.append(("port", net, path))
            for instance, pin in self.loads.get(net, []):
                cell = self.cell(instance)
                output = cell.pins("output")[0] if instance == gate else self.passes(instance, pin)
                if cell.scan_in == pin:
                    found.append(("flop", instance, path))
                elif output is not None and output in self.pins[instance]:
                    stack.append((self.pins[instance][output], path + [(instance, pin, output)]))
        return found

    def gate_before(self, port):
        """The first cell back from an output port that is no pass-through cell."""
        net = port
        for _ in range(64):
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                raise CheckError(f"{port} has {len(drivers)} drivers behind it")
            instance, pin = drivers[0]
            cell = self.cell(instance)
            inputs = [name for name in cell.pins("input") if self.passes(instance, name) == pin]
            if cell.scan_out == pin:
                return None
            if len(inputs) != 1:
                return instance
            net = self.pins[instance].get(inputs[0])
        raise CheckError(f"no gate found behind {port}")

    def trace(self, chain):
        """The flops of one chain in shift order, each with the cells crossed to
        reach its scan input, then the cells after the last flop."""
        start, end = f"scan_in[{chain}]", f"scan_out[{chain}]"
        if self.netlist.ports.get(start) != "input" or self.netlist.ports.get(end) != "output":
            raise CheckError(f"the netlist has no ports {start} and {end}")
        gate = self.gate_before(end)
        flops = []
        seen = set()
        net = start
        while True:
            ahead = self.ahead(net, gate)
            ends = [path for kind, name, path in ahead if kind == "port" and name == end]
            steps = [(name, path) for kind, name, path in ahead if kind == "flop"]
            if ends:
                return flops, ends[0], gate
            if len(steps) != 1:
                where = f"after {display(flops[-1][0])}" if flops else f"from {start}"
                raise CheckError(f"chain {chain} {'forks' if steps else 'stops'} {where} in the netlist")
            flop, path = steps[0]
            if flop in seen:
                raise CheckError(f"chain {chain} reaches {display(flop)} twice in the netlist")
            seen.add(flop)
            flops.append((flop, path))
            scan_out = self.cell(flop).scan_out
            if scan_out is None or scan_out not in self.pins[flop]:
                raise CheckError(f"{display(flop)} has no scan output connected")
            net = self.pins[flop][scan_out]

    def label(self, instance):
        return f"{display(instance)}({self.netlist.instances[instance][0]})"


# chain files

HEADER = re.compile(
    r"# (?P<design>\S+) scan chain (?P<chain>\d+) from scan_in\[(?P<start>\d+)\] to scan_out\[(?P<end>\d+)\]: "
    r"(?P<flops>\d+) flops, (?P<polarity>inverting|not inverting), (?P<latches>\d+) lockup latches, "
    r"(?P<inverters>\d+) inverters, (?P<buffers>\d+) buffers and delay cells \(")
TAIL = re.compile(r"# after the last flop: (?P<cells>.*)$")
ROW = re.compile(r"(?P<position>\d+) (?P<flop>\S+) (?P<master>\S+)(?P<path>(?: \S+\(\S+\))*)$")


def read_chain_file(path):
    name = os.path.basename(path)
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or not (header := HEADER.match(lines[0])):
        raise CheckError(f"{name} line 1 is not a chain header")
    tail = None
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        if line.startswith("#") and not rows:
            if match := TAIL.match(line):
                tail = match.group("cells").split()
            continue
        match = ROW.match(line)
        if not match:
            raise CheckError(f"{name} line {number} is not a flop line: {line[:80]!r}")
        rows.append((number, match))
    if tail is None:
        raise CheckError(f"{name} does not say what follows the last flop")
    return header, tail, rows


def compare(design, chain, path):
    name = os.path.basename(path)
    header, tail, rows = read_chain_file(path)
    if (header.group("design"), int(header.group("chain")), int(header.group("start")), int(header.group("end"))) \
            != (DESIGN, chain, chain, chain):
        raise CheckError(f"{name} line 1 is not the header of chain {chain} of {DESIGN}")
    flops, last_path, gate = design.trace(chain)

    for index in range(max(len(rows), len(flops))):
        if index >= len(rows):
            raise CheckError(f"{name} ends after flop {index}, the netlist goes on to {display(flops[index][0])}")
        number, row = rows[index]
        if int(row.group("position")) != index + 1:
            raise CheckError(f"{name} line {number} gives position {row.group('position')} for flop {index + 1}")
        if index >= len(flops):
            raise CheckError(f"{name} line {number}: the netlist chain ends after flop {index}, "
                             f"the file goes on to {row.group('flop')}")
        flop, crossed = flops[index]
        listed = f"{row.group('flop')}({row.group('master')})"
        if listed != design.label(flop):
            raise CheckError(f"{name} line {number}: flop {index + 1} is {listed} in the file, "
                             f"{design.label(flop)} in the netlist")
        expected = [design.label(instance) for instance, _, _ in crossed]
        if row.group("path").split() != expected:
            raise CheckError(f"{name} line {number}: flop {index + 1} is reached through "
                             f"{' '.join(row.group('path').split()) or 'no cell'} in the file, "
                             f"{' '.join(expected) or 'no cell'} in the netlist")

    expected = [design.label(instance) for instance, _, _ in last_path]
    if tail != expected:
        raise CheckError(f"{name}: the last flop reaches scan_out[{chain}] through {' '.join(tail)} in the file, "
                         f"{' '.join(expected)} in the netlist")

    # counts and polarity of the header against the cells crossed
    counts = {"latches": 0, "inverters": 0, "buffers": 0}
    inversions = 0
    for instance, pin, output in [step for _, crossed in flops for step in crossed] + last_path:
        cell = design.cell(instance)
        inverted = polarity(cell, pin, output)
        inversions += inverted
        if cell.latch_data is not None:
            counts["latches"] += 1
        elif instance == gate or cell.pad:
            continue
        else:
            counts["inverters" if inverted else "buffers"] += 1
    stated = {key: int(header.group(key)) for key in counts}
    stated_polarity = header.group("polarity")
    found_polarity = "inverting" if inversions % 2 else "not inverting"
    if int(header.group("flops")) != len(flops):
        raise CheckError(f"{name} line 1 gives {header.group('flops')} flops, the netlist chain has {len(flops)}")
    if stated_polarity != found_polarity:
        raise CheckError(f"{name} line 1 says {stated_polarity}, the netlist chain is {found_polarity}")
    for key, count in counts.items():
        if stated[key] != count:
            raise CheckError(f"{name} line 1 gives {stated[key]} {key}, the netlist chain crosses {count}")
    return flops, found_polarity


def main():
    if len(sys.argv) < 3:
        print("usage: scripts/handoff_check_scan.py HANDOFF_DIR LIBERTY...")
        return 2
    views = sys.argv[1]
    try:
        for path in sys.argv[2:]:
            if not os.path.isfile(path):
                raise CheckError(f"{path} is missing")
        cells = read_liberty(sys.argv[2:])
        design = Design(Netlist(os.path.join(views, f"{DESIGN}.v")), cells)

        chains = sorted(int(port[8:-1]) for port in design.netlist.ports if re.fullmatch(r"scan_in\[\d+\]", port))
        files = {int(re.search(r"(\d+)\.txt$", path).group(1)): path
                 for path in glob.glob(os.path.join(views, "scan_chain_*.txt"))}
        if not chains:
            raise CheckError("the netlist has no scan_in ports")
        if sorted(files) != chains:
            raise CheckError(f"chain files for chains {sorted(files)}, scan_in ports for chains {chains}")

        failures = []
        on_chain = {}
        summary = []
        for chain in chains:
            try:
                flops, found_polarity = compare(design, chain, files[chain])
            except CheckError as error:
                failures.append(str(error))
                continue
            for flop, _ in flops:
                if flop in on_chain:
                    failures.append(f"{display(flop)} is on chains {on_chain[flop]} and {chain}")
                on_chain.setdefault(flop, chain)
            summary.append(f"chain {chain} {len(flops)} flops from {display(flops[0][0])} "
                           f"to {display(flops[-1][0])}, {found_polarity}")

        scan_flops = [name for name, (cell, _) in design.netlist.instances.items() if cells[cell].scan_in]
        if not failures:
            missing = [name for name in scan_flops if name not in on_chain]
            if missing:
                failures.append(f"{len(missing)} of {len(scan_flops)} scan flops are on no chain, "
                                f"{display(missing[0])} among them")
        if failures:
            raise CheckError("; ".join(failures))
    except (CheckError, OSError, ValueError) as error:
        print(f"handoff_check scan_chains: FAIL ({error})")
        return 1
    print(f"handoff_check scan_chains: PASS ({'; '.join(summary)}; "
          f"every one of the {len(scan_flops)} scan flops on exactly one chain)")
    return 0


if __name__ == "__main__":
    sys.exit(main())

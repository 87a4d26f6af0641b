#!/usr/bin/env python3
"""Expected scan capture response of a netlist, from its cells' Liberty functions"""

import argparse
import random
import re
import sys
from collections import defaultdict, deque


class Failure(Exception):
    pass


# Liberty

LIBERTY_TOKEN = re.compile(r"""
    (?P<group>\w+)\s*\((?P<arguments>[^)]*)\)\s*\{
  | (?P<close>\})
  | (?P<complex>\w+)\s*\((?:"[^"]*"|[^)"])*\)\s*;?
  | (?P<key>\w+)\s*:\s*(?P<value>"[^"]*"|[^;{}\n]*?)\s*;
  | \S
""", re.X)


def read_liberty(path, cells):
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
    stack = []
    cell = None
    for match in LIBERTY_TOKEN.finditer(text):
        if match.group("group"):
            kind = match.group("group")
            name = match.group("arguments").strip().strip('"')
            stack.append((kind, name))
            if kind == "cell" and len(stack) == 2:
                cell = {"pins": {}, "ff": None, "latch": None, "attributes": {}}
                cells[name] = cell
            elif cell is not None and len(stack) == 3 and kind in ("pin", "bus"):
                cell["pins"][name] = {}
            elif cell is not None and len(stack) == 3 and kind in ("ff", "latch"):
                cell[kind] = {"names": [part.strip() for part in name.split(",")]}
        elif match.group("close"):
            if not stack:
                raise Failure(f"{path}: unbalanced braces")
            stack.pop()
            if len(stack) < 2:
                cell = None
        elif match.group("key") and cell is not None and len(stack) >= 2:
            key = match.group("key")
            value = match.group("value").strip().strip('"')
            kind, name = stack[-1]
            if len(stack) == 2:
                cell["attributes"][key] = value
            elif len(stack) == 3 and kind in ("pin", "bus"):
                cell["pins"][name][key] = value
            elif len(stack) == 3 and kind in ("ff", "latch"):
                cell[kind][key] = value
    if stack:
        raise Failure(f"{path}: unbalanced braces")


# Boolean functions, evaluated on every pattern at once. A value is a pair of
# bit masks over the patterns, (may be 1, may be 0), so an unknown bit is set
# in both.

def compile_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'()*&+|^]|\S", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1] if position <= len(tokens) else None

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            node = expression()
            if take() != ")":
                raise Failure(f"unbalanced function {text}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token is not None and re.match(r"[A-Za-z_]", token):
            node = ("pin", token)
        else:
            raise Failure(f"cannot read function {text}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def product():
        node = primary()
        while peek() is not None and peek() not in (")", "+", "|", "^"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, primary())
        return node

    def exclusive():
        node = product()
        while peek() == "^":
            take()
            node = ("xor", node, product())
        return node

    def expression():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    tree = expression()
    if position != len(tokens):
        raise Failure(f"cannot read function {text}")
    return tree


def evaluate(tree, values, mask):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return (mask, 0) if tree[1] else (0, mask)
    if kind == "not":
        one, zero = evaluate(tree[1], values, mask)
        return zero, one
    a_one, a_zero = evaluate(tree[1], values, mask)
    b_one, b_zero = evaluate(tree[2], values, mask)
    if kind == "and":
        return a_one & b_one, a_zero | b_zero
    if kind == "or":
        return a_one | b_one, a_zero & b_zero
    return (a_one & b_zero) | (a_zero & b_one), (a_one & b_one) | (a_zero & b_zero)


def pins_of(tree):
    if tree[0] == "pin":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(pins_of(child) for child in tree[1:]))


def select(condition, when_one, when_zero):
    """condition ? when_one : when_zero, pessimistic where the condition is unknown"""
    return ((condition[0] & when_one[0]) | (condition[1] & when_zero[0]),
            (condition[0] & when_one[1]) | (condition[1] & when_zero[1]))


# Netlist

def normal(name):
    return name.replace("\\", "")


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"//.*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    tokens = re.findall(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxzXZ]+|\d+|[()\[\]{}.,;:]", text)
    ports = {}
    instances = {}
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "endmodule":
            index += 1
            continue
        if token in ("module", "wire"):
            while tokens[index] != ";":
                index += 1
            index += 1
            continue
        if token in ("input", "output", "inout"):
            index += 1
            width = None
            if tokens[index] == "[":
                width = (int(tokens[index + 1]), int(tokens[index + 3]))
                index += 5
            while tokens[index] != ";":
                if tokens[index] != ",":
                    ports[normal(tokens[index])] = (token, width)
                index += 1
            index += 1
            continue
        master = token
        name = normal(tokens[index + 1])
        if tokens[index + 2] != "(":
            raise Failure(f"cannot read the netlist at {master} {name}")
        index += 3
        pins = {}
        while tokens[index] != ")":
            if tokens[index] == ",":
                index += 1
                continue
            if tokens[index] != "." or tokens[index + 2] != "(":
                raise Failure(f"cannot read the connections of {name}")
            pin = tokens[index + 1]
            index += 3
            nets = []
            while tokens[index] != ")":
                if tokens[index] not in ("{", "}", ","):
                    if "'" in tokens[index]:
                        raise Failure(f"constant on {name} {pin} is not modelled")
                    nets.append(normal(tokens[index]))
                index += 1
            index += 1
            pins[pin] = nets
        if tokens[index + 1] != ";":
            raise Failure(f"cannot read the netlist after {name}")
        index += 2
        instances[name] = (master, pins)
    return ports, instances


# The bench's record and the chain order

def read_record(path):
    record = {"chains": None, "patterns": [], "complete": False}
    pattern = None
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "chains":
                record["chains"] = [int(field) for field in fields[1:]]
            elif fields[0] == "pattern":
                pattern = {"pins": {}, "srams": {}, "load": {}, "unload": {}}
                record["patterns"].append(pattern)
            elif fields[0] == "pins" and pattern is not None:
                pattern["pins"][int(fields[1])] = dict(field.split("=") for field in fields[2:])
            elif fields[0] == "sram" and pattern is not None and len(fields) == 4:
                pattern["srams"][(normal(fields[1]), fields[2])] = fields[3]
            elif fields[0] in ("load", "unload") and pattern is not None and len(fields) == 3:
                pattern[fields[0]][int(fields[1])] = fields[2]
            elif fields[0] == "end":
                record["complete"] = True
            else:
                raise Failure(f"{path} line {number} not understood: {line.strip()[:80]}")
    if not record["complete"]:
        raise Failure(f"{path} ends before the last pattern")
    return record


def read_chains(path):
    chains = defaultdict(list)
    ends = {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.split()
            if len(fields) == 3 and fields[1] == "end":
                ends[int(fields[0])] = int(fields[2])
            elif len(fields) == 4:
                chain, position, inversions = (int(field) for field in fields[:3])
                if position != len(chains[chain]) + 1:
                    raise Failure(f"{path} line {number}: position {position} out of order")
                chains[chain].append((normal(fields[3]), inversions))
            else:
                raise Failure(f"{path} line {number} not understood")
    if not chains or set(chains) != set(ends):
        raise Failure(f"{path} has no chains or a chain without its end")
    return chains, ends


# Design

class Design:
    def __init__(self, netlist, liberty_files):
        self.cells = {}
        for path in liberty_files:
            read_liberty(path, self.cells)
        self.ports, self.instances = read_netlist(netlist)
        self.trees = {}
        self.driver = {}
        self.flops = []
        self.gates = []
        self.macros = []
        missing = set()
        for name, (master, pins) in self.instances.items():
            cell = self.cells.get(master)
            if cell is None:
                missing.add(master)
                continue
            if "clock_gating_integrated_cell" in cell["attributes"]:
                self.gates.append(name)
            elif cell["latch"]:
                raise Failure(f"latch {name} ({master}) is not modelled")
            elif cell["ff"]:
                self.flops.append(name)
            elif any(pin.get("direction") == "output" and "function" not in pin for pin in cell["pins"].values()):
                self.macros.append(name)
            for pin, nets in pins.items():
                if pin not in cell["pins"]:
                    raise Failure(f"{master} has no pin {pin}")
                if cell["pins"][pin].get("direction") == "output":
                    for net in nets:
                        if net in self.driver:
                            raise Failure(f"net {net} has two drivers")
                        self.driver[net] = (name, pin)
        if missing:
            raise Failure(f"no Liberty for {', '.join(sorted(missing))}")
        self.gate_roles = {name: self.roles(name) for name in self.gates}
        self.order = self.combinational_order()

    def tree(self, master, group, key):
        index = (master, group, key)
        if index not in self.trees:
            if group == "pin":
                text = self.cells[master]["pins"][key].get("function")
            else:
                text = (self.cells[master]["ff"] or {}).get(key)
            self.trees[index] = compile_function(text) if text else None
        return self.trees[index]

    def net(self, name, pin):
        nets = self.instances[name][1].get(pin, [])
        return nets[0] if len(nets) == 1 else None

    def roles(self, name):
        role = {}
        for pin, attributes in self.cells[self.instances[name][0]]["pins"].items():
            for key in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_out_pin"):
                if attributes.get(key) == "true":
                    role[key.split("_")[2]] = self.net(name, pin)
        if set(role) != {"clock", "enable", "test", "out"}:
            raise Failure(f"clock gate {name} lacks one of its clock, enable, test and output pins")
        return role

    def outputs(self, name):
        master, pins = self.instances[name]
        return [pin for pin, attributes in self.cells[master]["pins"].items()
                if attributes.get("direction") == "output" and pin in pins]

    def combinational_order(self):
        sequential = set(self.flops) | set(self.macros)
        comb = [name for name in self.instances if name not in sequential]
        members = set(comb)
        users = defaultdict(list)
        waiting = {}
        for name in comb:
            master, pins = self.instances[name]
            if name in self.gate_roles:
                nets = [self.gate_roles[name][role] for role in ("clock", "enable", "test")]
            else:
                used = set()
                for pin in self.outputs(name):
                    used |= pins_of(self.tree(master, "pin", pin))
                nets = [net for pin in used for net in pins.get(pin, [])]
            sources = {self.driver[net][0] for net in nets if net in self.driver and self.driver[net][0] in members}
            waiting[name] = len(sources)
            for source in sources:
                users[source].append(name)
        ready = deque(name for name, count in waiting.items() if count == 0)
        order = []
        while ready:
            name = ready.popleft()
            order.append(name)
            for user in users[name]:
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
        if len(order) != len(comb):
            looped = sorted(name for name, count in waiting.items() if count > 0)
            raise Failure(f"combinational loop through {len(looped)} instances, e.g. {looped[0]}")
        return order

    def propagate(self, values, mask, latched=None):
        """Nets through the combinational cells. Clock gates pass their clock
        with the enable in latched (gate -> value) where given, and with their
        latch open (the low phase) otherwise."""
        unknown = (mask, mask)
        for name in self.order:
            master, pins = self.instances[name]
            if name in self.gate_roles:
                role = self.gate_roles[name]
                clock = values.get(role["clock"], unknown)
                if latched is not None:
                    opened = latched[name]
                else:
                    enable = values.get(role["enable"], unknown)
                    test = values.get(role["test"], unknown)
                    opened = (enable[0] | test[0], enable[1] & test[1])
                if role["out"]:
                    values[role["out"]] = (clock[0] & opened[0], clock[1] | opened[1])
                continue
            inputs = defaultdict(lambda: unknown)
            for pin, nets in pins.items():
                if len(nets) == 1:
                    inputs[pin] = values.get(nets[0], unknown)
            for pin in self.outputs(name):
                value = evaluate(self.tree(master, "pin", pin), inputs, mask)
                for net in pins[pin]:
                    values[net] = value


# Capture model

TEST_PORTS = ("clk", "rst_n", "scan_en", "test_mode", "scan_in")
FUNCTIONAL_PORTS = ("adc_clk", "adc_i", "adc_q", "adc_ovr", "spi_sclk", "spi_cs_n", "spi_mosi")
SYNC_EDGES = 2


class Capture:
    def __init__(self, design, chains, chain_ends, count, clock):
        self.design = design
        self.chain_ends = chain_ends
        self.mask = (1 << count) - 1
        self.unknown = (self.mask, self.mask)
        self.clock = clock
        self.lengths = [len(chains[chain]) for chain in sorted(chains)]
        if clock not in design.ports:
            raise Failure(f"no port {clock}")
        inputs = {port for port, (direction, width) in design.ports.items() if direction == "input"}
        if inputs != set(TEST_PORTS) | set(FUNCTIONAL_PORTS):
            raise Failure(f"the netlist's inputs are not the bench's: {sorted(inputs ^ (set(TEST_PORTS) | set(FUNCTIONAL_PORTS)))}")
        self.scan_flops = {}
        flops = set(design.flops)
        for chain in sorted(chains):
            for position, (flop, inversions) in enumerate(chains[chain], 1):
                if flop not in flops:
                    raise Failure(f"chain {chain} position {position}: {flop} is not a flop of the netlist")
                self.scan_flops[flop] = (chain, position, inversions)
        self.off_chain = [name for name in design.flops if name not in self.scan_flops]

    def pack(self, bits):
        one = sum(1 << index for index, bit in enumerate(bits) if bit)
        return one, self.mask & ~one

    def port_nets(self, port):
        direction, width = self.design.ports[port]
        if width is None:
            return [port]
        high, low = width
        step = -1 if high >= low else 1
        return [f"{port}[{bit}]" for bit in range(high, low + step, step)]

    def pin_values(self, pins, age):
        """pins: per pattern, port -> bits (most significant first)"""
        values = {}
        for port, (direction, width) in self.design.ports.items():
            if direction != "input":
                continue
            nets = self.port_nets(port)
            texts = [pattern.get(port) for pattern in pins]
            for text in texts:
                if text is None or len(text) != len(nets) or set(text) - {"0", "1"}:
                    raise Failure(f"no value of input {port} {age} edges before the capture edge")
            for index, net in enumerate(nets):
                values[net] = self.pack([text[index] == "1" for text in texts])
        return values

    def state_outputs(self, name):
        master = self.design.instances[name][0]
        outputs = [(pin, self.design.cells[master]["pins"][pin].get("function")) for pin in self.design.outputs(name)]
        if not outputs or any(function not in ("IQ", "IQN") for pin, function in outputs):
            raise Failure(f"{name} has outputs other than its state")
        return outputs

    def set_state(self, values, name, state):
        for pin, function in self.state_outputs(name):
            values[self.design.net(name, pin)] = state if function == "IQ" else (state[1], state[0])

    def get_state(self, values, name):
        pin, function = self.state_outputs(name)[0]
        value = values.get(self.design.net(name, pin), self.unknown)
        return value if function == "IQ" else (value[1], value[0])

    def edge(self, values, latched=None):
        """Both phases of one clock edge. A clock gate holds the enable that
        latched gives it, or else what its latch took in the low phase."""
        design = self.design
        low = dict(values)
        low[self.clock] = (0, self.mask)
        design.propagate(low, self.mask)
        if latched is None:
            latched = {}
            for name, role in design.gate_roles.items():
                enable = low.get(role["enable"], self.unknown)
                test = low.get(role["test"], self.unknown)
                latched[name] = (enable[0] | test[0], enable[1] & test[1])
        elif callable(latched):
            latched = latched(low)
        high = dict(values)
        high[self.clock] = (self.mask, 0)
        design.propagate(high, self.mask, latched)
        return low, high

    def after_edge(self, name, low, high):
        """A flop takes its next state where its clock pin rises between the
        two phases and holds where it stays. Clear beats preset, and both
        beat the clock."""
        design = self.design
        mask = self.mask
        unknown = self.unknown
        master, pins = design.instances[name]
        clock_pin = design.cells[master]["ff"].get("clocked_on", "")
        if not re.fullmatch(r"\w+", clock_pin):
            raise Failure(f"{master} is clocked on {clock_pin}")
        clock_net = design.net(name, clock_pin)
        before = low.get(clock_net, unknown)
        after = high.get(clock_net, unknown)
        rising = before[1] & ~before[0] & after[0] & ~after[1]
        steady = (before[0] & after[0] & ~before[1] & ~after[1]) | (before[1] & after[1] & ~before[0] & ~after[0])
        problem = None
        if before[0] & ~before[1] & after[1] & ~after[0]:
            problem = "clocked on the falling edge"
        elif mask & ~(rising | steady):
            problem = "clock edge unknown"
        inputs = defaultdict(lambda: unknown)
        for pin, nets in pins.items():
            if len(nets) == 1:
                inputs[pin] = low.get(nets[0], unknown)
                if pin != clock_pin and high.get(nets[0], unknown) != inputs[pin]:
                    problem = f"pin {pin} changes with the clock edge"
        current = self.get_state(low, name)
        names = design.cells[master]["ff"]["names"]
        inputs[names[0]] = current
        if len(names) > 1:
            inputs[names[1]] = (current[1], current[0])
        state = select((rising, mask & ~rising), evaluate(design.tree(master, "ff", "next_state"), inputs, mask), current)
        preset = design.tree(master, "ff", "preset")
        if preset:
            state = select(evaluate(preset, inputs, mask), (mask, 0), state)
        clear = design.tree(master, "ff", "clear")
        if clear:
            state = select(evaluate(clear, inputs, mask), (0, mask), state)
        return state, rising, problem

    def before_capture(self, history, loads, srams=None):
        """Net values just before the capture edge. history: age -> pins per
        pattern; loads: per pattern, chain -> bits from scan_in; srams: per
        pattern, (macro, pin) -> bits, or None where unknown."""
        ages = sorted(history, reverse=True)
        if not ages or ages != list(range(ages[0], -1, -1)):
            raise Failure("the pins of the edges before capture are missing")

        # The flops off the chains (the scan_en and test_mode synchronizers)
        # are worked out from the pins over the last edges, with every loaded
        # flop unknown there, since no pattern loads them.
        off_state = {name: self.unknown for name in self.off_chain}
        for age in ages[:-1]:
            values = self.pin_values(history[age], age)
            for name in self.off_chain:
                self.set_state(values, name, off_state[name])
            low, high = self.edge(values)
            off_state = {name: self.after_edge(name, low, high)[0] for name in self.off_chain}

        values = self.pin_values(history[0], 0)
        for name in self.off_chain:
            self.set_state(values, name, off_state[name])
        for flop, (chain, position, inversions) in self.scan_flops.items():
            bits = []
            for load in loads:
                text = load.get(chain)
                if text is None or len(text) != self.lengths[chain]:
                    raise Failure(f"no load of chain {chain}")
                bits.append((text[position - 1] == "1") != (inversions % 2 == 1))
            self.set_state(values, flop, self.pack(bits))
        if srams is not None:
            for name in self.design.macros:
                for pin in self.design.outputs(name):
                    nets = self.design.instances[name][1][pin]
                    texts = [pattern.get((name, pin)) for pattern in srams]
                    if any(text is None or len(text) != len(nets) for text in texts):
                        raise Failure(f"no recorded value of {name} {pin}")
                    for index, net in enumerate(nets):
                        values[net] = self.pack([text[index] == "1" for text in texts])
        return values

    def functional(self, low):
        # Only the functional enable opens a gate at capture: its test pin
        # must be low then, so the test pin is not read.
        return {name: low.get(role["enable"], self.unknown) for name, role in self.design.gate_roles.items()}


def planned_history(loads, functional_pins):
    """Pins over the last edges as the bench applies them: scan_en low for
    the one cycle two edges before the capture edge."""
    history = {}
    for age in range(SYNC_EDGES, -1, -1):
        history[age] = []
        for load, pins in zip(loads, functional_pins):
            values = dict(pins)
            values.update(clk="0", rst_n="1", test_mode="1", scan_en="0" if age == SYNC_EDGES else "1")
            values["scan_in"] = "".join(load[chain][age - 1] if age > 0 else "0" for chain in sorted(load, reverse=True))
            history[age].append(values)
    return history


# Commands

def choose_patterns(arguments, design, chains, chain_ends):
    """Zeros, ones and random loads, and then, for each clock gate that
    these leave always open or always closed, a state from a pool of random
    ones that turns it the other way."""
    generator = random.Random(arguments.seed)
    lengths = [len(chains[chain]) for chain in sorted(chains)]
    widths = {}
    for port in FUNCTIONAL_PORTS:
        direction, width = design.ports[port]
        widths[port] = 1 if width is None else abs(width[0] - width[1]) + 1

    def random_bits(size):
        return format(generator.getrandbits(size), f"0{size}b")

    loads = [{chain: fill * length for chain, length in enumerate(lengths)} for fill in "01"]
    loads += [{chain: random_bits(length) for chain, length in enumerate(lengths)} for _ in range(arguments.random)]
    base = len(loads)
    loads += [{chain: random_bits(length) for chain, length in enumerate(lengths)} for _ in range(arguments.pool)]
    pins = [{port: random_bits(width) for port, width in widths.items()} for _ in loads]

    capture = Capture(design, chains, chain_ends, len(loads), arguments.clock)
    values = capture.before_capture(planned_history(loads, pins), loads)
    low = dict(values)
    low[arguments.clock] = (0, capture.mask)
    design.propagate(low, capture.mask)
    enables = capture.functional(low)

    chosen = list(range(base))
    base_mask = (1 << base) - 1
    for name in sorted(design.gates):
        opened, closed = enables[name][0] & ~enables[name][1], enables[name][1] & ~enables[name][0]
        for wanted, word in ((opened, "opens"), (closed, "closes")):
            have = sum(1 << index for index in chosen)
            if wanted & have:
                continue
            pool = wanted & ~base_mask
            if pool:
                chosen.append((pool & -pool).bit_length() - 1)
                print(f"clock gate {name}: pattern {len(chosen) - 1} {word} it")
            else:
                print(f"clock gate {name}: no pattern of {len(loads)} {word} it")

    with open(arguments.patterns, "w") as output:
        output.write(f"patterns {len(chosen)}\n")
        for index in chosen:
            output.write("pins " + " ".join(pins[index][port] for port in FUNCTIONAL_PORTS) + "\n")
            for chain in sorted(loads[index]):
                output.write(f"load {chain} {loads[index][chain]}\n")
    print(f"patterns: {len(chosen)} ({base} zeros, ones and random, {len(chosen) - base} for the clock gates)")
    return 0


def compare(arguments, design, chains, chain_ends):
    record = read_record(arguments.record)
    patterns = record["patterns"]
    count = len(patterns)
    if count == 0:
        raise Failure("no patterns in the record")
    capture = Capture(design, chains, chain_ends, count, arguments.clock)
    if record["chains"] != capture.lengths:
        raise Failure(f"the bench shifted chains of {record['chains']} flops, the netlist has {capture.lengths}")
    mask = capture.mask
    unknown = capture.unknown

    ages = sorted(patterns[0]["pins"])
    history = {age: [pattern["pins"].get(age, {}) for pattern in patterns] for age in ages}
    loads = [pattern["load"] for pattern in patterns]
    srams = [pattern["srams"] for pattern in patterns]
    values = capture.before_capture(history, loads, srams)

    low, high = capture.edge(values, capture.functional)
    everything_open = {name: (mask, 0) for name in design.gates}
    open_low, open_high = capture.edge(values, everything_open)

    left_out = {name: "off the chains, never unloaded" for name in capture.off_chain}
    expected = {}
    held = 0
    changed = 0
    for flop in capture.scan_flops:
        state, rising, problem = capture.after_edge(flop, low, high)
        free_state, free_rising, free_problem = capture.after_edge(flop, open_low, open_high)
        if problem or free_problem:
            left_out[flop] = problem or free_problem
        elif free_rising != mask:
            left_out[flop] = f"no rising edge from {arguments.clock} even with every clock gate open"
        elif state[0] & state[1]:
            left_out[flop] = f"next state unknown in pattern {(state[0] & state[1]).bit_length() - 1}"
        else:
            expected[flop] = state[0]
            held += bin(mask & ~rising).count("1")
            changed += bin(state[0] ^ capture.get_state(low, flop)[0]).count("1")

    # compare with the unloaded response
    mismatches = []
    for flop, one in expected.items():
        chain, position, inversions = capture.scan_flops[flop]
        flip = (chain_ends[chain] - inversions) % 2 == 1
        seen = 0
        for index, pattern in enumerate(patterns):
            text = pattern["unload"].get(chain)
            if text is None or len(text) != capture.lengths[chain]:
                raise Failure(f"no unload of chain {chain} in pattern {index}")
            if (text[position - 1] == "1") != flip:
                seen |= 1 << index
        if seen != one:
            mismatches.append((flop, chain, position, seen ^ one, one, seen))

    def listed(bits):
        return ",".join(str(index) for index in range(count) if bits >> index & 1) or "none"

    gate_lines = []
    both_ways = 0
    for name in sorted(design.gates):
        enable = low.get(design.gate_roles[name]["enable"], unknown)
        opened = enable[0] & ~enable[1]
        closed = enable[1] & ~enable[0]
        both_ways += bool(opened) and bool(closed)
        gate_lines.append(f"clock gate {name}: open in {bin(opened).count('1')} of {count} patterns")
    gate_lines.append(f"clock gates seen open and closed: {both_ways} of {len(design.gates)}")
    with open(arguments.report, "w") as report:
        for name in sorted(design.gates):
            enable = low.get(design.gate_roles[name]["enable"], unknown)
            report.write(f"clock gate {name}: open in patterns {listed(enable[0] & ~enable[1])}\n")
        for flop, reason in sorted(left_out.items()):
            report.write(f"left out {flop}: {reason}\n")
        for flop, chain, position, wrong, want, seen in mismatches:
            report.write(f"mismatch {flop} chain {chain} position {position}: patterns {listed(wrong)}, "
                         f"expected {want:0{count}b} unloaded {seen:0{count}b} (pattern 0 last)\n")

    for line in gate_lines:
        print(line)
    for flop, reason in sorted(left_out.items()):
        print(f"left out {flop}: {reason}")
    for flop, chain, position, wrong, want, seen in mismatches[:20]:
        print(f"mismatch {flop} (chain {chain}, position {position}) in patterns {listed(wrong)}")
    if len(mismatches) > 20:
        print(f"{len(mismatches) - 20} more mismatches in {arguments.report}")
    captures = count * len(expected)
    print(f"captures: {captures}, {held} held by a closed gate, {changed} changing the flop")
    counts = (f"{count} patterns, {len(expected)} flops compared, {len(left_out)} left out, "
              f"{len(mismatches)} mismatches")
    if mismatches or not expected:
        print(f"scan_capture: FAIL ({counts})")
        return 1
    print(f"scan_capture: PASS ({counts})")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=("patterns", "compare"))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--patterns", help="patterns: the file to write")
    parser.add_argument("--random", type=int, default=4)
    parser.add_argument("--pool", type=int, default=4096)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--record", help="compare: the bench's record")
    parser.add_argument("--report", help="compare: every left-out flop and mismatch")
    arguments = parser.parse_args()
    try:
        design = Design(arguments.netlist, arguments.liberty)
        chains, chain_ends = read_chains(arguments.chains)
        if arguments.command == "patterns":
            return choose_patterns(arguments, design, chains, chain_ends)
        return compare(arguments, design, chains, chain_ends)
    except Failure as error:
        print(f"scan_capture: FAIL ({error})")
    except (OSError, ValueError, KeyError, IndexError, TypeError) as error:
        print(f"scan_capture: FAIL ({type(error).__name__}: {error})")
    return 1


if __name__ == "__main__":
    sys.exit(main())

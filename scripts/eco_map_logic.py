#!/usr/bin/env python3
"""Logic check of the release 2.1 spare-cell map against release 2.0's netlist."""

import argparse
import os
import re
import subprocess
import sys

DEFAULT_DB = "build/flow/eco2/6_final.odb"
OUTPUT_DIR = "build/eco_map"
SPARE_FLOP = "sg13g2_sdfrbpq_1"
FLOP_KEPT_PINS = {"CLK", "RESET_B", "SCE", "SCD", "Q"}
ALT_IRQ_FLOP = "u_core.u_regs.alt_irq$_DFF_PN0_"
READ_WORD_FLOP = "u_core.u_spi.read_word[{}]$_DFFE_PN0P_"
ADDRESS_ID = 0x00
ADDRESS_IRQ_STATUS = 0x03
ADDRESS_PROFILE_DATA = 0x1D
ID_REVISION = 0x02
EXHAUSTIVE_LEAVES = 16


class Fail(Exception):
    pass


# ---------------------------------------------------------------- ternary values

class Ternary:
    """Bit-parallel three-valued signal: a pattern is 1, 0 or unknown."""

    __slots__ = ("one", "zero", "mask")

    def __init__(self, one, zero, mask):
        self.one = one
        self.zero = zero
        self.mask = mask

    def __invert__(self):
        return Ternary(self.zero, self.one, self.mask)

    def __and__(self, other):
        return Ternary(self.one & other.one, self.zero | other.zero, self.mask)

    def __or__(self, other):
        return Ternary(self.one | other.one, self.zero & other.zero, self.mask)

    def __xor__(self, other):
        return Ternary((self.one & other.zero) | (self.zero & other.one),
                       (self.one & other.one) | (self.zero & other.zero), self.mask)

    def constant(self, value):
        return Ternary(self.mask if value else 0, 0 if value else self.mask, self.mask)


def all_of(values):
    result = values[0]
    for value in values[1:]:
        result = result & value
    return result


def any_of(values):
    result = values[0]
    for value in values[1:]:
        result = result | value
    return result


# ---------------------------------------------------------------- Liberty and netlist

def liberty_expression(function):
    text = function.strip()
    if text in ("0", "1"):
        return f"zero.constant({text})"
    # Python binds & tighter than ^, Liberty the other way round
    if "^" in text and re.search(r"[*+&|]", text):
        raise Fail(f"Liberty function '{function}' mixes XOR with other operators")
    text = re.sub(r"([A-Za-z_]\w*)\s*'", r"~\1", text)
    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
    if re.search(r"[^\w\s~&|^()]", text):
        raise Fail(f"unsupported Liberty function '{function}'")
    return text


def read_liberty(path):
    cells = {}
    cell = pin = None
    for line in open(path):
        match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            cell = {"inputs": [], "outputs": {}, "sequential": False}
            cells[match.group(1)] = cell
        elif cell is not None:
            match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
            elif re.match(r"\s*(ff|latch|statetable)\s*\(", line):
                cell["sequential"] = True
            match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
            if match and pin:
                if match.group(1) == "input":
                    cell["inputs"].append(pin)
                elif match.group(1) == "output":
                    cell["outputs"].setdefault(pin, None)
            match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
            if match and pin in cell["outputs"]:
                cell["outputs"][pin] = match.group(1)
    for cell in cells.values():
        cell["compiled"] = {pin: compile(liberty_expression(function), pin, "eval")
                            for pin, function in cell["outputs"].items()
                            if function is not None and not cell["sequential"]}
    return cells


def plain_name(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\[", "[").replace("\\]", "]")


class Netlist:
    def __init__(self, instances, cells):
        self.instances = instances
        self.cells = cells
        self.index()

    @classmethod
    def read(cls, path, cells):
        text = open(path).read()
        instances = {}
        for match in re.finditer(r"^\s*(\w+)\s+(\\\S+\s|\w\S*)\s*\((.*?)\);", text, re.M | re.S):
            master = match.group(1)
            if master in ("module", "input", "output", "wire", "inout"):
                continue
            connections = {}
            for pin in re.finditer(r"\.(\w+)\(\s*(\\\S+\s|[^\s)]+)?\s*\)", match.group(3)):
                if pin.group(2):
                    connections[pin.group(1)] = plain_name(pin.group(2))
            instances[plain_name(match.group(2))] = (master, connections)
        return cls(instances, cells)

    def copy(self):
        return Netlist({name: (master, dict(connections))
                        for name, (master, connections) in self.instances.items()}, self.cells)

    def index(self):
        self.driver = {}
        self.loads = {}
        for name, (master, connections) in self.instances.items():
            cell = self.cells.get(master)
            for pin, net in connections.items():
                if cell and pin in cell["outputs"]:
                    if net in self.driver:
                        raise Fail(f"net {net} has two drivers, {self.driver[net][0]} and {name}")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def is_gate(self, net):
        if net not in self.driver:
            return False
        name, pin = self.driver[net]
        cell = self.cells.get(self.instances[name][0])
        return cell is not None and pin in cell["compiled"]

    def cone(self, nets):
        """Gates in evaluation order and the leaf nets of the cones of nets."""
        order, leaves, seen = [], [], set()
        for root in nets:
            stack = [(root, False)]
            while stack:
                net, expanded = stack.pop()
                if expanded:
                    order.append(net)
                    continue
                if net in seen:
                    continue
                seen.add(net)
                if not self.is_gate(net):
                    leaves.append(net)
                    continue
                stack.append((net, True))
                name, _ = self.driver[net]
                master, connections = self.instances[name]
                for pin in self.cells[master]["inputs"]:
                    if pin not in connections:
                        raise Fail(f"{name}/{pin} is unconnected")
                    stack.append((connections[pin], False))
        return order, leaves

    def evaluate(self, order, values):
        for net in order:
            name, pin = self.driver[net]
            master, connections = self.instances[name]
            cell = self.cells[master]
            scope = {input_pin: values[connections[input_pin]] for input_pin in cell["inputs"]}
            scope["zero"] = values["__zero__"]
            values[net] = eval(cell["compiled"][pin], {}, scope)
        return values

    def forward_endpoints(self, nets):
        """Sequential and port inputs reached from nets through gates."""
        endpoints, seen, stack = set(), set(), list(nets)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in self.loads.get(net, []):
                master, connections = self.instances[name]
                cell = self.cells.get(master)
                if cell is None or cell["sequential"] or not cell["compiled"]:
                    endpoints.add((name, pin))
                    continue
                stack.extend(connections[out] for out in cell["compiled"])
        return endpoints


# ---------------------------------------------------------------- map

def split_pin(text, line_number):
    if "/" not in text:
        raise Fail(f"map line {line_number}: '{text}' is not INSTANCE/PIN")
    instance, pin = text.rsplit("/", 1)
    return plain_name(instance), pin


def apply_map(path, netlist):
    mapped = netlist.copy()
    declared, taps, claimed, new_nets, moved = {}, {}, set(), set(), []
    for line_number, raw in enumerate(open(path), 1):
        fields = raw.split("#", 1)[0].split()
        if not fields:
            continue
        directive, arguments = fields[0], fields[1:]
        expected = {"tap": 2, "claim": 1, "net": 1, "connect": 2, "move": 2}
        if directive not in expected:
            raise Fail(f"map line {line_number}: unknown directive '{directive}'")
        if len(arguments) != expected[directive]:
            raise Fail(f"map line {line_number}: {directive} takes {expected[directive]} fields")

        if directive == "tap":
            name, (instance, pin) = arguments[0], split_pin(arguments[1], line_number)
            if instance not in netlist.instances:
                raise Fail(f"map line {line_number}: no instance {instance}")
            found = netlist.instances[instance][1].get(pin)
            if found != plain_name(name):
                raise Fail(f"map line {line_number}: {instance}/{pin} is on {found}, not {name}")
            declared[plain_name(name)] = "tap"
            taps[plain_name(name)] = (instance, pin)

        elif directive == "claim":
            instance = plain_name(arguments[0])
            if not instance.startswith("spare_") or instance not in netlist.instances:
                raise Fail(f"map line {line_number}: {instance} is not a spare cell")
            claimed.add(instance)

        elif directive == "net":
            name = arguments[0]
            if not name.startswith("eco_") or name in netlist.driver or name in netlist.loads:
                raise Fail(f"map line {line_number}: new net {name} needs a free eco_ name")
            declared[name] = "net"
            new_nets.add(name)

        else:
            (instance, pin), name = split_pin(arguments[0], line_number), plain_name(arguments[1])
            if name not in declared:
                raise Fail(f"map line {line_number}: {name} is not declared above")
            if instance not in netlist.instances:
                raise Fail(f"map line {line_number}: no instance {instance}")
            master, connections = mapped.instances[instance]
            if directive == "connect":
                if instance not in claimed:
                    raise Fail(f"map line {line_number}: {instance} is not claimed")
                if master == SPARE_FLOP and pin in FLOP_KEPT_PINS:
                    raise Fail(f"map line {line_number}: a claimed flop keeps its {pin}")
            elif instance.startswith("spare_"):
                raise Fail(f"map line {line_number}: move is for release 2.0 cells, {instance} is a spare")
            else:
                moved.append((instance, pin, connections.get(pin), name))
            cell = netlist.cells.get(master)
            if cell is None or (pin not in cell["inputs"] and pin not in cell["outputs"]):
                raise Fail(f"map line {line_number}: {master} has no pin {pin}")
            connections[pin] = name

    mapped.index()
    for name in new_nets:
        if name not in mapped.driver or not mapped.loads.get(name):
            raise Fail(f"new net {name} needs one driver and a load")
    return mapped, taps, claimed, new_nets, moved


# ---------------------------------------------------------------- proof by cofactoring

def prove(netlist, root, reference, label, helpers=()):
    """Check root of netlist against reference over every leaf value.

    Cases are split on the busiest leaves that can still matter, until
    three-valued simulation decides a case or its live leaves are few enough
    to enumerate in one go. A leaf is live while an unknown value reaches the
    root or a helper through gates whose outputs are unknown too.
    """
    cones = []
    leaves = []
    for cone_netlist, cone_root in [(netlist, root)] + list(helpers):
        order, cone_leaves = cone_netlist.cone([cone_root])
        cones.append((cone_netlist, order, cone_root))
        leaves += [leaf for leaf in cone_leaves if leaf not in leaves]
    leaves += [leaf for leaf in reference.leaves if leaf not in leaves]
    fanout = {leaf: 0 for leaf in leaves}
    for cone_netlist, order, _ in cones:
        for net in order:
            name, _ = cone_netlist.driver[net]
            for pin_net in cone_netlist.instances[name][1].values():
                if pin_net in fanout:
                    fanout[pin_net] += 1
    rank = {leaf: position for position, leaf in
            enumerate(sorted(leaves, key=lambda leaf: (-fanout[leaf], leaf)))}

    def run(assigned, free):
        width = 1 << len(free)
        mask = (1 << width) - 1
        values = {"__zero__": Ternary(0, mask, mask)}
        for leaf in leaves:
            if leaf in assigned:
                values[leaf] = values["__zero__"].constant(assigned[leaf])
            elif leaf in free:
                ones = pattern_mask(free.index(leaf), width)
                values[leaf] = Ternary(ones, mask ^ ones, mask)
            else:
                values[leaf] = Ternary(mask, mask, mask)
        evaluated = [cone_netlist.evaluate(order, dict(values)) for cone_netlist, order, _ in cones]
        expected = reference.function(values, [result[cone_root] for result, (_, _, cone_root)
                                               in zip(evaluated[1:], cones[1:])])
        return evaluated, evaluated[0][root] ^ expected

    def live_leaves(evaluated):
        live = {leaf for leaf in reference.leaves if is_unknown(evaluated[0][leaf])}
        for result, (cone_netlist, _, cone_root) in zip(evaluated, cones):
            stack, seen = [cone_root], set()
            while stack:
                net = stack.pop()
                if net in seen or not is_unknown(result[net]):
                    continue
                seen.add(net)
                if not cone_netlist.is_gate(net):
                    live.add(net)
                    continue
                name, _ = cone_netlist.driver[net]
                master, connections = cone_netlist.instances[name]
                stack.extend(connections[pin] for pin in cone_netlist.cells[master]["inputs"])
        return sorted(live, key=rank.get)

    cases = 0
    stack = [{}]
    while stack:
        assigned = stack.pop()
        cases += 1
        evaluated, difference = run(assigned, [])
        if not difference.one:
            continue
        if not difference.zero:
            raise Fail(f"{label}: differs for {describe(assigned, leaves)}")
        live = live_leaves(evaluated)
        if len(live) <= EXHAUSTIVE_LEAVES:
            fixed = {**{leaf: 0 for leaf in leaves if leaf not in assigned}, **assigned}
            for leaf in live:
                del fixed[leaf]
            _, difference = run(fixed, live)
            if difference.one:
                pattern = (difference.one & -difference.one).bit_length() - 1
                example = {**fixed, **{leaf: (pattern >> bit) & 1 for bit, leaf in enumerate(live)}}
                raise Fail(f"{label}: differs for {describe(example, leaves)}")
            continue
        stack.append({**assigned, live[0]: 0})
        stack.append({**assigned, live[0]: 1})
    return len(leaves), cases


def is_unknown(value):
    return bool(value.one & value.zero)


def pattern_mask(bit, width):
    """Bit bit of the pattern number, for every pattern of width."""
    half = 1 << bit
    block = ((1 << half) - 1) << half
    period = half << 1
    if period >= width:
        return block & ((1 << width) - 1)
    return block * (((1 << width) - 1) // ((1 << period) - 1))


def describe(assigned, leaves):
    ones = [leaf for leaf in leaves if assigned.get(leaf) == 1]
    zeros = [leaf for leaf in leaves if assigned.get(leaf) == 0]
    free = len(leaves) - len(ones) - len(zeros)
    return f"1: {' '.join(ones) or '-'}; 0: {' '.join(zeros) or '-'}; {free} leaves free"


class Reference:
    def __init__(self, leaves, function):
        self.leaves = leaves
        self.function = function


# ---------------------------------------------------------------- release 2.1 equations

def core(name):
    return f"u_core.{name}"


ADDRESS = [core(f"request_address[{bit}]") for bit in range(7)]
REQUEST = core("request")
REQUEST_READ = core("request_read")
READOUT_REQ = core("readout_req")
READOUT_ACK = core("readout_ack")
IRQ_STATUS = [core(f"u_regs.irq_status[{bit}]") for bit in range(7)]
IRQ_ENABLE = [core(f"u_regs.irq_enable[{bit}]") for bit in range(7)]


def address_is(values, address):
    return all_of([values[net] if (address >> bit) & 1 else ~values[net]
                   for bit, net in enumerate(ADDRESS)])


def irq_status_write(values):
    return values[REQUEST] & ~values[REQUEST_READ] & address_is(values, ADDRESS_IRQ_STATUS)


def irq_pending(values):
    return any_of([values[status] & values[enable] for status, enable in zip(IRQ_STATUS, IRQ_ENABLE)])


def id_select(values):
    return address_is(values, ADDRESS_ID) & ~values[READOUT_REQ]


def response(values):
    profile_read = values[REQUEST] & values[REQUEST_READ] & address_is(values, ADDRESS_PROFILE_DATA)
    return (values[REQUEST] & ~profile_read) | (values[READOUT_REQ] & values[READOUT_ACK])


def next_count(values, count, bit):
    write = irq_status_write(values)
    c0, c1, c2 = (values[net] for net in count)
    terms = [
        ~c0 & (c1 | c2),
        (c1 & c0) | (c2 & ~c1 & ~c0),
        c2 & (c1 | c0),
    ]
    return write | terms[bit]


def alt_irq_next(values, count):
    hold = irq_status_write(values) | any_of([values[net] for net in count])
    return ~hold & irq_pending(values)


TAP_MEANINGS = {
    "_10269_": ("!(IRQ_STATUS write)", ADDRESS + [REQUEST, REQUEST_READ],
                lambda values: ~irq_status_write(values)),
    "_02467_": ("|(irq_status & irq_enable)", IRQ_STATUS + IRQ_ENABLE, irq_pending),
    "_25958_": ("!(address == ID || readout_req)", ADDRESS + [READOUT_REQ],
                lambda values: ~(address_is(values, ADDRESS_ID) | values[READOUT_REQ])),
    "_08015_": ("!readout_req", [READOUT_REQ], lambda values: ~values[READOUT_REQ]),
}


# ---------------------------------------------------------------- checks

def write_netlist(database, netlist_path):
    os.makedirs(os.path.dirname(netlist_path), exist_ok=True)
    script = os.path.join(os.path.dirname(netlist_path), "write_netlist.tcl")
    with open(script, "w") as channel:
        channel.write("source flow/settings/common.tcl\n"
                      f"read_db {database}\n"
                      f"write_verilog {netlist_path}\n")
    subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "4", "-exit", script],
                   check=True, stdout=subprocess.DEVNULL)


def check(arguments):
    cells = read_liberty(arguments.liberty)
    netlist = Netlist.read(arguments.netlist, cells)
    mapped, taps, claimed, new_nets, moved = apply_map(arguments.map, netlist)
    results = []

    # Tapped nets in release 2.0
    count = [None, None, None]
    for net, (instance, pin) in taps.items():
        master = netlist.instances[instance][0]
        if master == SPARE_FLOP and pin == "Q":
            if instance not in claimed:
                raise Fail(f"tap {net} is the Q of {instance}, which is not claimed")
            d_net = mapped.instances[instance][1]["D"]
            match = re.match(r"eco_hold_next_(\d)", d_net)
            if not match:
                raise Fail(f"claimed flop {instance} has D on {d_net}, not an eco_hold_next net")
            count[int(match.group(1))] = net
            results.append((f"tap {net}", f"irq_hold_count[{match.group(1)}]", 1, 1))
            continue
        if net not in TAP_MEANINGS:
            raise Fail(f"tap {net} has no expected function in this check")
        meaning, leaves, function = TAP_MEANINGS[net]
        leaf_count, cases = prove(netlist, net, Reference(leaves, lambda values, _: function(values)),
                                  f"tap {net}")
        results.append((f"tap {net}", meaning, leaf_count, cases))
    if None in count:
        raise Fail("the map does not claim a flop for each bit of irq_hold_count")

    # Register inputs that release 2.1 changes
    counter_leaves = ADDRESS + [REQUEST, REQUEST_READ] + count
    targets = {}
    for bit in range(3):
        flop = next(name for name in claimed
                    if mapped.instances[name][0] == SPARE_FLOP
                    and mapped.instances[name][1]["Q"] == count[bit])
        targets[(flop, "D")] = (
            f"irq_hold_count[{bit}] next",
            Reference(counter_leaves, lambda values, _, bit=bit: next_count(values, count, bit)), [])
    targets[(ALT_IRQ_FLOP, "D")] = (
        "alt_irq next",
        Reference(counter_leaves + IRQ_STATUS + IRQ_ENABLE, lambda values, _: alt_irq_next(values, count)), [])

    # The read word's other cases keep release 2.0's netlist, which is the
    # reference here, so only the ID read is written out.
    read_leaves = ADDRESS + [REQUEST, REQUEST_READ, READOUT_REQ, READOUT_ACK]
    for bit in range(2):
        flop = READ_WORD_FLOP.format(bit)

        def read_next(values, old, bit=bit):
            change = response(values) & id_select(values)
            return (old[0] | change) if (ID_REVISION >> bit) & 1 else (old[0] & ~change)
        targets[(flop, "D")] = (f"read_word[{bit}] next", Reference(read_leaves, read_next),
                                [(netlist, netlist.instances[flop][1]["D"])])

    for (instance, pin), (label, reference, helpers) in targets.items():
        new_net = mapped.instances[instance][1][pin]
        leaf_count, cases = prove(mapped, new_net, reference, f"{instance}/{pin}", helpers)
        results.append((f"{instance}/{pin}", label, leaf_count, cases))

    # Everything else that the new nets and the moved pins reach keeps its
    # release 2.0 function
    changed = list(new_nets)
    for instance, _, _, _ in moved:
        master, connections = mapped.instances[instance]
        changed += [net for pin, net in connections.items() if pin in cells[master]["outputs"]]
    reached = mapped.forward_endpoints(changed)
    for instance, pin in sorted(reached):
        if (instance, pin) in targets or instance not in netlist.instances:
            continue
        old_net = netlist.instances[instance][1].get(pin)
        new_net = mapped.instances[instance][1].get(pin)
        leaf_count, cases = prove(mapped, new_net, Reference([], lambda _, helper_values: helper_values[0]),
                                  f"{instance}/{pin}", [(netlist, old_net)])
        results.append((f"{instance}/{pin}", "unchanged", leaf_count, cases))
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--map", default="eco/map.txt")
    parser.add_argument("--database", default=os.environ.get("ECO_MAP_DB", DEFAULT_DB))
    parser.add_argument("--netlist", default=os.path.join(OUTPUT_DIR, "release20.v"))
    parser.add_argument("--liberty", default=os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
        "platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib"))
    arguments = parser.parse_args()

    try:
        if not os.path.exists(arguments.database):
            raise Fail(f"{arguments.database} is missing")
        source = arguments.netlist + ".source"
        written_from = open(source).read().strip() if os.path.exists(source) else ""
        if (written_from != os.path.abspath(arguments.database)
                or os.path.getmtime(arguments.netlist) < os.path.getmtime(arguments.database)):
            write_netlist(arguments.database, arguments.netlist)
            with open(source, "w") as channel:
                channel.write(os.path.abspath(arguments.database) + "\n")
        results = check(arguments)
    except Fail as error:
        print(f"eco_map_logic: FAIL ({error})")
        return 1

    lines = [f"{'net or register input':44s} {'function':32s} {'leaves':>6s} {'cases':>6s}"]
    lines += [f"{name:44s} {label:32s} {leaves:6d} {cases:6d}" for name, label, leaves, cases in results]
    lines.append(f"eco_map_logic: PASS ({len(results)} nets and register inputs, map {arguments.map})")
    print("\n".join(lines))
    with open(os.path.join(OUTPUT_DIR, "logic.txt"), "w") as channel:
        channel.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())

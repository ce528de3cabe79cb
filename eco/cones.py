import argparse
import collections
import gzip
import itertools
import os
import random
import re
import subprocess
import sys

STATE = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
CELL_SUFFIX = "_ASAP7_75t_"
LIBERTY_FILES = ["AO", "INVBUF", "OA", "SIMPLE"]
INVERTER = "INVx1_ASAP7_75t_L"
VECTORS = 1 << 16
MASK = (1 << VECTORS) - 1

# A match on nets that are nearly constant over the random vectors proves
# little (a wide decode reads 0 almost everywhere), so such nets are copied.
MIN_ONES = 16

PROOF_SECONDS = 60

MODULE = re.compile(r"^module\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);(.*?)^endmodule", re.S | re.M)
ATTRIBUTE = re.compile(r"\(\*.*?\*\)")

Module = collections.namedtuple("Module", "name ports widths cells assigns")


# LIBERTY

def read_functions(directory):
    """Output pins and their functions for every combinational cell."""
    functions = {}
    for group in LIBERTY_FILES:
        names = [n for n in os.listdir(directory) if n.startswith(f"asap7sc7p5t_{group}_LVT_SS")]
        if len(names) != 1:
            raise SystemExit(f"cones: no single {group} LVT SS library in {directory}")
        path = os.path.join(directory, names[0])
        text = (gzip.open if path.endswith(".gz") else open)(path, "rt").read()
        for cell in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)(?=\bcell\s*\(|\Z)", text, re.S):
            outputs = {}
            for pin, body in re.findall(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{([^{}]*)", cell.group(2)):
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", body)
                if function and re.search(r"direction\s*:\s*output", body):
                    outputs[pin] = function.group(1)
            if outputs:
                functions[cell.group(1)] = outputs
    return functions


def python_expression(function):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)


def apply_function(function, v):
    """A Liberty function on the values (ints or terms) of its input pins in v."""
    return eval(python_expression(function), {}, {"v": v})


# NETLIST

def bit_names(expression, widths):
    """The single-bit net names of a connection, most significant first."""
    expression = expression.strip()
    if expression.startswith("{"):
        names = []
        for part in split_concat(expression[1:-1]):
            names += bit_names(part, widths)
        return names
    constant = re.fullmatch(r"(\d+)'([bh])([0-9a-fA-FxXzZ]+)", expression)
    if constant:
        width, base, digits = int(constant.group(1)), constant.group(2), constant.group(3)
        value = 0 if re.search("[xXzZ]", digits) else int(digits, 16 if base == "h" else 2)
        return [f"const:{(value >> i) & 1}" for i in reversed(range(width))]
    name, index = normal_name(expression)
    if index is not None:
        if ":" in index:
            high, low = (int(v) for v in index.split(":"))
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)]
        return [f"{name}[{index}]"]
    if name in widths:
        high, low = widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{i}]" for i in range(high, low + step, step)]
    return [name]


def normal_name(expression):
    expression = expression.strip()
    if expression.startswith("\\"):
        match = re.fullmatch(r"\\(\S+)\s*(\[([0-9:]+)\])?", expression)
        return match.group(1), match.group(3)
    match = re.fullmatch(r"([A-Za-z_][A-Za-z0-9_$]*)\s*(\[([0-9:]+)\])?", expression)
    if not match:
        raise ValueError(f"cannot read net {expression!r}")
    return match.group(1), match.group(3)


def split_concat(text):
    parts, depth, start = [], 0, 0
    for position, character in enumerate(text):
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        elif character == "," and depth == 0:
            parts.append(text[start:position])
            start = position + 1
    parts.append(text[start:])
    return parts


def module_texts(text):
    """Each module's text without attributes, which name the source files."""
    return {m.group(1).lstrip("\\"): ATTRIBUTE.sub("", m.group(0)) for m in MODULE.finditer(text)}


def read_module(text):
    match = MODULE.search(text)
    name, body = match.group(1).lstrip("\\"), match.group(3)
    ports, widths = {}, {}
    for kind, width, names in re.findall(r"^\s*(input|output|inout|wire)\s+(\[[0-9:]+\]\s+)?([^;]+);", body, re.M):
        for item in names.split(","):
            net, _ = normal_name(item)
            if width:
                high, low = (int(v) for v in width.strip()[1:-1].split(":"))
                widths[net] = (high, low)
            if kind != "wire":
                ports[net] = kind
    cells = {}
    for cell_type, instance, pins in re.findall(
            r"^\s*([A-Za-z_][A-Za-z0-9_$]*|\\\S+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\((.*?)\);", body, re.S | re.M):
        if cell_type in ("input", "output", "inout", "wire", "assign"):
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(((?:[^()]|\{[^}]*\})*)\)", pins):
            if net.strip():
                connections[pin] = bit_names(net, widths)
        cells[instance.lstrip("\\").strip()] = (cell_type.lstrip("\\"), connections)
    assigns = []
    for left, right in re.findall(r"^\s*assign\s+(.+?)\s*=\s*(.+?);", body, re.M):
        left_bits, right_bits = bit_names(left, widths), bit_names(right, widths)
        if len(left_bits) != len(right_bits):
            raise ValueError(f"{name}: assign widths differ: {left} = {right}")
        assigns += list(zip(left_bits, right_bits))
    return Module(name, ports, widths, cells, assigns)


def register_name(instance):
    return instance.split("$")[0]


# SIMULATION

class Netlist:
    def __init__(self, module, functions):
        self.module = module
        self.functions = functions
        self.driver = {}
        self.alias = dict(module.assigns)
        self.leaf = {}
        for instance, (cell_type, pins) in module.cells.items():
            combinational = cell_type in functions and not STATE.match(cell_type)
            for pin, bits in pins.items():
                if combinational and pin in functions[cell_type]:
                    self.driver[bits[0]] = (instance, pin)
                elif CELL_SUFFIX in cell_type and cell_type not in functions and pin in ("Q", "QN", "GCLK"):
                    self.leaf[bits[0]] = f"state:{register_name(instance)}.{pin}"
        self.values = {}

    def leaf_value(self, net):
        if net.startswith("const:"):
            return MASK if net.endswith("1") else 0
        identity = self.leaf.get(net, f"net:{net}")
        return random.Random(identity).getrandbits(VECTORS)

    def evaluate(self, net, cache, leaf, gate):
        """Fills cache over the cone of net: leaf gives each undriven net, gate each cell output."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in cache:
                stack.pop()
            elif current in self.alias:
                target = self.alias[current]
                if target in cache:
                    cache[current] = cache[target]
                    stack.pop()
                else:
                    stack.append(target)
            elif current not in self.driver:
                cache[current] = leaf(current)
                stack.pop()
            else:
                instance, out_pin = self.driver[current]
                cell_type, pins = self.module.cells[instance]
                inputs = {pin: bits[0] for pin, bits in pins.items() if pin not in self.functions[cell_type]}
                missing = [bit for bit in inputs.values() if bit not in cache]
                if missing:
                    stack += missing
                    continue
                v = {pin: cache[bit] for pin, bit in inputs.items()}
                cache[current] = gate(current, self.functions[cell_type][out_pin], v)
                stack.pop()
        return cache[net]

    def value(self, net):
        return self.evaluate(net, self.values, self.leaf_value,
                             lambda current, function, v: apply_function(function, v) & MASK)

    def sinks(self):
        """Inputs of state cells and submodules, and output ports, with their nets."""
        sinks = {}
        for instance, (cell_type, pins) in self.module.cells.items():
            if cell_type in self.functions and not STATE.match(cell_type):
                continue
            library = CELL_SUFFIX in cell_type
            for pin, bits in pins.items():
                if library and pin in ("Q", "QN", "GCLK"):
                    continue
                for index, bit in enumerate(bits):
                    key = f"{register_name(instance)}.{pin}" + (f"[{index}]" if len(bits) > 1 else "")
                    sinks[key] = (instance, pin, bit)
        for port, kind in self.module.ports.items():
            if kind == "output":
                for bit in bit_names(port, self.module.widths):
                    sinks[f"port:{bit}"] = (None, None, bit)
        return sinks


def all_bits(module):
    bits = set()
    for _, pins in module.cells.values():
        for net_bits in pins.values():
            bits.update(net_bits)
    for left, right in module.assigns:
        bits.update((left, right))
    return bits


# PROOF

class Term:
    """An SMT-LIB Boolean term, built by the same operators as a simulation value."""

    def __init__(self, text):
        self.text = text

    def __and__(self, other):
        return Term(f"(and {self.text} {other.text})")

    def __or__(self, other):
        return Term(f"(or {self.text} {other.text})")

    def __xor__(self, other):
        return Term(f"(xor {self.text} {other.text})")

    def __invert__(self):
        return Term(f"(not {self.text})")


def cone_definitions(netlist, net, tag, leaves, lines):
    """Defines every net of the cone of net as tag|name, and returns its symbol."""
    def leaf(current):
        if current.startswith("const:"):
            return Term("true" if current.endswith("1") else "false")
        identity = netlist.leaf.get(current, f"net:{current}")
        leaves.add(identity)
        return Term(f"|{identity}|")

    def gate(current, function, v):
        symbol = f"|{tag}:{current}|"
        lines.append(f"(define-fun {symbol} () Bool {apply_function(function, v).text})")
        return Term(symbol)

    return netlist.evaluate(net, {}, leaf, gate).text


# A wide decode and its complement read almost constant on random vectors, so
# two different nets can agree on every vector. A match is taken only when z3
# proves it on both cones, and one that is not proved in time is not taken.
def proved_equal(patched, patched_net, release, release_net, inverted=False):
    leaves, lines = set(), []
    left = cone_definitions(patched, patched_net, "patched", leaves, lines)
    right = cone_definitions(release, release_net, "release", leaves, lines)
    relation = f"(= {left} (not {right}))" if inverted else f"(= {left} {right})"
    text = "".join(f"(declare-const |{leaf}| Bool)\n" for leaf in sorted(leaves))
    text += "\n".join(lines) + f"\n(assert (not {relation}))\n(check-sat)\n"
    try:
        result = subprocess.run(["z3", "-in", f"-T:{PROOF_SECONDS}"], input=text, capture_output=True,
                                text=True, timeout=PROOF_SECONDS + 30)
    except subprocess.TimeoutExpired:
        return False
    return result.stdout.strip() == "unsat"


# PATCH

def module_path(name):
    """Flat instance prefix of a module that yosys named type$top.u_a.u_b."""
    if "$" not in name:
        return ""
    return name.split("$", 1)[1].split(".", 1)[1].replace(".", "/") + "/"


def patch_module(release, patched, functions, prefix, start):
    old, new = Netlist(release, functions), Netlist(patched, functions)
    old_by_value = {}
    for net in sorted(all_bits(release)):
        old_by_value.setdefault(old.value(net), []).append(net)
    old_sinks, new_sinks = old.sinks(), new.sinks()
    if set(old_sinks) != set(new_sinks):
        added = sorted(set(new_sinks) - set(old_sinks))[:10]
        removed = sorted(set(old_sinks) - set(new_sinks))[:10]
        raise SystemExit(f"cones: {release.name}: registers or ports differ (added {added}, removed {removed})")
    changed = [key for key in sorted(new_sinks) if new.value(new_sinks[key][2]) != old.value(old_sinks[key][2])]

    cells, nets, names = [], {}, {}
    counter = itertools.count(start)

    def cell_name():
        return f"{prefix}_{next(counter)}"

    def match(bit):
        if bit.startswith("const:"):
            return bit
        return match_value(bit, new.value(bit), False)

    def match_value(bit, value, inverted):
        ones = bin(value).count("1")
        if ones < MIN_ONES or VECTORS - ones < MIN_ONES:
            return None
        candidates = sorted(old_by_value.get(value ^ MASK if inverted else value, []),
                            key=lambda net: (net != bit, net.startswith("_") and net not in old.driver, net))
        for candidate in candidates:
            if proved_equal(new, bit, old, candidate, inverted):
                return candidate
            print(f"cones:   {bit} agrees with release net {candidate} on every vector but is not proved equal")
        return None

    def match_inverse(bit):
        return match_value(bit, new.value(bit), True)

    def net_ref(bit):
        found = match(bit)
        if found is not None:
            return "old", found
        inverse = match_inverse(bit)
        if inverse is not None:
            if bit not in nets:
                nets[bit] = f"{prefix}_net_{start + len(nets)}"
                cells.append((cell_name(), INVERTER,
                              [("A", ("old", inverse)), ("Y", ("new", nets[bit]))], f"inverse of {bit}"))
            return "new", nets[bit]
        if bit in new.alias:
            return net_ref(new.alias[bit])
        if bit not in new.driver:
            raise SystemExit(f"cones: {patched.name}: net {bit} has no driver and no release match")
        instance, _ = new.driver[bit]
        if instance not in names:
            names[instance] = cell_name()
            cell_type, pins = patched.cells[instance]
            connections = []
            for pin, bits in sorted(pins.items()):
                if pin in functions[cell_type]:
                    nets.setdefault(bits[0], f"{prefix}_net_{start + len(nets)}")
                    connections.append((pin, ("new", nets[bits[0]])))
                else:
                    connections.append((pin, net_ref(bits[0])))
            cells.append((names[instance], cell_type, connections, instance))
        return "new", nets[bit]

    moves = []
    for key in changed:
        instance, pin, bit = new_sinks[key]
        old_instance, old_pin, _ = old_sinks[key]
        moves.append((old_instance, old_pin, net_ref(bit), key))
    return changed, cells, moves


def layout_name(instance):
    """An instance name as the database keeps it, with brackets escaped."""
    return instance.replace("[", "\\[").replace("]", "\\]")


def anchors(module, net):
    """Pins that find a release net in the layout: its driver first, then its loads.

    Nets keep their names only where nothing was inserted, and port nets take
    the parent's name, so the layout stage finds each net through a cell pin.
    A load pin gives the net as buffered toward that load.
    """
    drivers, loads = [], []
    for instance, (cell_type, pins) in sorted(module.cells.items()):
        if CELL_SUFFIX not in cell_type:
            continue
        for pin, bits in sorted(pins.items()):
            if net in bits:
                output = pin in ("Y", "Q", "QN", "CON", "SN", "GCLK")
                (drivers if output else loads).append(f"{layout_name(instance)}/{pin}")
    return drivers + loads


def tcl_ref(reference, path, module):
    kind, name = reference
    if name.startswith("const:"):
        return f"const {name[6:]}"
    if kind == "new":
        return f"new {{{path}{name}}}"
    pins = " ".join(f"{{{path}{pin}}}" for pin in anchors(module, name))
    if not pins:
        raise SystemExit(f"cones: release net {name} has no cell pin to find it by")
    return f"old {{{pins}}}"


def main():
    parser = argparse.ArgumentParser(
        description="Plan of the cells whose function changed between two syntheses, as Tcl for the layout stage")
    parser.add_argument("release")
    parser.add_argument("patched")
    parser.add_argument("plan")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--prefix", default="eco")
    args = parser.parse_args()

    functions = read_functions(args.liberty)
    old_blocks = module_texts(open(args.release).read())
    new_blocks = module_texts(open(args.patched).read())
    if set(old_blocks) != set(new_blocks):
        raise SystemExit(f"cones: module lists differ: {sorted(set(old_blocks) ^ set(new_blocks))[:10]}")
    differing = sorted(name for name in new_blocks if new_blocks[name] != old_blocks[name])
    print(f"cones: {len(differing)} of {len(new_blocks)} modules differ in text: {' '.join(differing)}")

    lines = [f"# ECO plan from eco/cones.py: {args.release} to {args.patched}"]
    cell_count = change_count = 0
    for name in differing:
        path = module_path(name)
        release = read_module(old_blocks[name])
        changed, cells, moves = patch_module(release, read_module(new_blocks[name]),
                                             functions, args.prefix, cell_count)
        print(f"cones: {name}: {len(changed)} register inputs or ports change in function, {len(cells)} new cells")
        for new_name, cell_type, connections, source in cells:
            pins = " ".join(f"{pin} {{{tcl_ref(ref, path, release)}}}" for pin, ref in connections)
            lines.append(f"tical_eco_cell {{{path}{new_name}}} {cell_type} {{{pins}}}")
            print(f"cones:   new cell {path}{new_name} {cell_type} (patched {source}): {pins}")
        for instance, pin, reference, key in moves:
            if instance is None:
                raise SystemExit(f"cones: {name}: output port {key} changes; only register inputs are handled")
            lines.append(f"tical_eco_move {{{path}{layout_name(instance)}}} {pin} {{{tcl_ref(reference, path, release)}}}")
            print(f"cones:   {path}{instance}/{pin} moves to {tcl_ref(reference, path, release)}")
        cell_count += len(cells)
        change_count += len(changed)
    with open(args.plan, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"cones: {change_count} register inputs change, {cell_count} new cells, plan in {args.plan}")


if __name__ == "__main__":
    sys.exit(main())

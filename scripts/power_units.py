"""Power, area and register activity of tical by unit, on the sign-off workload.

Runs in OpenROAD's Python (openroad -python -exit scripts/power_units.py ARGS).
It reads:
  --odb       the final database: cells, masters, areas and connectivity;
  --signoff   the output folder of one sign-off run of the same database:
              power/instances.tsv (each instance's internal, switching and
              leakage power on the workload, at the sign-off power corner),
              activity/activity.tcl (the workload's activity of each pin) and
              report.json (the power figures, the period of each clock and the
              placed cell count);
  --rules     the unit and group of each hierarchy (scripts/power_units.rules);
  --macro-lib the Liberty model of each SRAM macro (what it charges);
  --limits    the level's limits, whose [power] macro_mw sign-off adds to
              each macro.
It writes --out/power_units.txt (the report) and --out/instances.tsv (each
instance with its unit, group and class). Cells are found by query: the
clock network is traced from the clock ports, registers and macros are known
by their masters, and units come from the hierarchy in the cell names.

The checks: every instance of the database has a power row and the reverse;
every placed cell falls into one row; the rows' power sums to the sign-off
power figure within 1%, and the class sums to its clock, sequential,
combinational and macro figures within 1%; the rows' cells sum to the
placed cell count within 1%. Any line of the inputs that does not parse, or a
failed check, makes it exit with status 1.
"""

import argparse
import collections
import json
import math
import os
import re
import sys
import tomllib

import odb

TOLERANCE = 0.01

# The specification's planned cells per unit (specification, Units). The
# plan gives capture, spectrum buffer and packets together.
PLANNED_CELLS = [
    (("capture", "spectrum buffer", "packets"), 4000),
    (("FFT",), 31000),
    (("accumulator",), 12000),
    (("regression",), 6000),
]

REGISTER_MASTER = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
CLOCK_GATE_MASTER = re.compile(r"^ICG")
# Single-input cells that pass a clock on: buffers, inverters, delay cells.
CLOCK_PASS_MASTER = re.compile(r"^(BUF|INV|CKINV|HB)")
PHYSICAL_TYPES = {"CORE_SPACER", "CORE_WELLTAP", "ENDCAP"}
CLOCK_PORTS = ("clk", "fab_clk")

ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


class Failure(Exception):
    pass


def plain(name):
    """A name without escapes, as the power table writes it."""
    return name.replace("\\", "")


def activity_key(instance, pin):
    """The workload's key of a pin: the hierarchy divider written as a dot."""
    return plain(instance).replace("/", ".") + "." + pin


def read_rules(path):
    rules = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3 or not all(fields):
                raise Failure(f"{path}:{number}: not 'regex<TAB>unit<TAB>group': {line.rstrip()}")
            rules.append((re.compile(fields[0]), fields[1], fields[2]))
    if not rules:
        raise Failure(f"{path}: no rules")
    return rules


def read_power(path):
    header = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    power = {}
    with open(path) as handle:
        first = handle.readline().rstrip("\n")
        if first != header:
            raise Failure(f"{path}: header is '{first}', expected '{header}'")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise Failure(f"{path}:{number}: {len(fields)} fields, expected 6")
            try:
                internal, switching, leakage, total = (float(x) for x in fields[2:])
            except ValueError:
                raise Failure(f"{path}:{number}: a power field is not a number")
            if fields[0] in power:
                raise Failure(f"{path}:{number}: {fields[0]} is listed twice")
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                raise Failure(f"{path}:{number}: total is not the sum of its parts")
            power[fields[0]] = (fields[1], internal, switching, leakage)
    return power


def read_activity(path):
    """Pin activity of the workload: density (transitions a second) and duty."""
    activity = {}
    trailer = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if trailer:
                trailer.append(line)
                continue
            match = ACTIVITY_LINE.match(line)
            if match:
                activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
            elif line.startswith("foreach {objects setter}"):
                trailer.append(line)
            else:
                raise Failure(f"{path}:{number}: unparsed line: {line[:120]}")
    text = "\n".join(trailer)
    if not trailer or "sta::set_power_pin_activity" not in text or len(trailer) > 10:
        raise Failure(f"{path}: the closing block that applies the activity is not the one expected")
    return activity


def read_macro_lib(path):
    """What a macro's Liberty model charges: energy a transition by pin and condition."""
    text = open(path).read()
    cell = re.search(r"cell\((\w+)\)", text)
    leakage = re.search(r"^\s*cell_leakage_power\s*:\s*([0-9.eE+-]+)", text, re.M)
    units = re.search(r'leakage_power_unit\s*:\s*"1(\w+)"', text)
    if not cell or not leakage or not units or units.group(1) != "uW":
        raise Failure(f"{path}: no cell, leakage or leakage unit of 1uW")
    pins = []
    starts = [m for m in re.finditer(r"\n    (pin|bus)\((\w+)\)", text)]
    for index, start in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        block = text[start.end():end]
        for group in re.finditer(r"internal_power\(\)\{(.*?)\n        \}", block, re.S):
            body = group.group(1)
            when = re.search(r'when : "([^"]*)"', body)
            energies = {}
            for edge, values in re.findall(r"(rise|fall)_power\([^)]*\)\s*\{.*?values \(\"([^\"]*)\"\)", body, re.S):
                numbers = [float(x) for x in values.split(",")]
                if max(numbers) != min(numbers):
                    raise Failure(f"{path}: {start.group(2)} energy depends on slew; the report reads one value")
                energies[edge] = numbers[0]
            if set(energies) != {"rise", "fall"}:
                raise Failure(f"{path}: {start.group(2)}: internal_power without rise and fall energy")
            pins.append((start.group(2), when.group(1) if when else "always", energies["rise"], energies["fall"]))
    if not pins:
        raise Failure(f"{path}: no internal_power")
    return cell.group(1), float(leakage.group(1)) * 1e-6, pins


class Design:
    def __init__(self, path):
        self.db = odb.dbDatabase.create()
        odb.read_db(self.db, path)
        self.block = self.db.getChip().getBlock()
        micron = self.block.getDbUnitsPerMicron()
        self.cells = {}
        for inst in self.block.getInsts():
            master = inst.getMaster()
            self.cells[plain(inst.getName())] = {
                "inst": inst,
                "master": master.getName(),
                "type": str(master.getType()),
                "area": master.getWidth() * master.getHeight() / micron / micron,
            }

    @staticmethod
    def outputs(inst):
        return [it for it in inst.getITerms() if it.isOutputSignal() and it.getNet() is not None]

    @staticmethod
    def inputs(inst):
        return [it for it in inst.getITerms() if it.isInputSignal() and it.getNet() is not None]

    def trace_clocks(self):
        """Walk each clock port's network through buffers, inverters and gates.

        Returns the clock-network cells with their clock and gate domain, the
        clock sinks (register and macro pins) with theirs, and any other sink.
        """
        network, sinks, other = {}, {}, []
        queue = collections.deque()
        for port in CLOCK_PORTS:
            bterm = self.block.findBTerm(port)
            if bterm is None or bterm.getNet() is None:
                raise Failure(f"no clock port {port} with a net")
            queue.append((bterm.getNet(), port, f"{port}: ungated"))
        seen = set()
        while queue:
            net, clock, domain = queue.popleft()
            if net.getId() in seen:
                continue
            seen.add(net.getId())
            for iterm in net.getITerms():
                if iterm.isOutputSignal():
                    continue
                inst = iterm.getInst()
                name = plain(inst.getName())
                master = inst.getMaster().getName()
                pin = iterm.getMTerm().getName()
                if CLOCK_GATE_MASTER.match(master) and pin == "CLK":
                    network[name] = (clock, domain)
                    gated = f"{clock}: {name}"
                    for out in self.outputs(inst):
                        queue.append((out.getNet(), clock, gated))
                elif CLOCK_PASS_MASTER.match(master) and len(self.inputs(inst)) == 1:
                    network[name] = (clock, domain)
                    for out in self.outputs(inst):
                        queue.append((out.getNet(), clock, domain))
                elif REGISTER_MASTER.match(master) and pin == "CLK":
                    sinks[(name, pin)] = (clock, domain)
                elif str(inst.getMaster().getType()) == "BLOCK":
                    sinks[(name, pin)] = (clock, domain)
                else:
                    other.append((name, pin, clock))
        return network, sinks, other

    def neighbour_hierarchy(self, name, hierarchy):
        """The hierarchy of a flat cell: that of the cells it drives, else of its driver."""
        for direction in ("down", "up"):
            votes = collections.Counter()
            frontier, visited = [self.cells[name]["inst"]], {name}
            for _ in range(8):
                following = []
                for inst in frontier:
                    terms = self.outputs(inst) if direction == "down" else self.inputs(inst)
                    for term in terms:
                        for other in term.getNet().getITerms():
                            if (other.isOutputSignal() if direction == "down" else other.isInputSignal()):
                                continue
                            other_name = plain(other.getInst().getName())
                            if other_name in visited:
                                continue
                            visited.add(other_name)
                            if hierarchy.get(other_name):
                                votes[hierarchy[other_name]] += 1
                            else:
                                following.append(other.getInst())
                if votes:
                    return votes.most_common(1)[0][0]
                frontier = following
                if not frontier:
                    break
        return "-"


def domain_of(domain):
    """A clock-gate domain, with the index of a generate loop written as [*]."""
    return re.sub(r"\[\d+\]", "[*]", domain)


def own_hierarchy(name):
    if "/" in name and name.startswith("u_"):
        return name.rsplit("/", 1)[0]
    return None


def mw(watts):
    return watts * 1e3


def percent(part, whole):
    return 100.0 * part / whole if whole else 0.0


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--odb", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--rules", required=True)
    parser.add_argument("--macro-lib", nargs="+", required=True)
    parser.add_argument("--limits", required=True, help="the level's limits, for [power] macro_mw")
    parser.add_argument("--instances", help="a power table other than the sign-off folder's (self-test)")
    parser.add_argument("--out", required=True)
    parser.add_argument("--label", default="", help="the run and level named in the report")
    arguments = parser.parse_args([a for a in sys.argv[1:] if a != "--"])

    lines, failures = [], []

    def say(text=""):
        lines.append(text)

    def check(ok, text):
        say(("PASS  " if ok else "FAIL  ") + text)
        if not ok:
            failures.append(text)

    rules = read_rules(arguments.rules)
    power = read_power(arguments.instances or os.path.join(arguments.signoff, "power", "instances.tsv"))
    activity = read_activity(os.path.join(arguments.signoff, "activity", "activity.tcl"))
    with open(os.path.join(arguments.signoff, "report.json")) as handle:
        figures = json.load(handle)["figures"]
    for key in ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
                "macro_power_mw", "placed_cells", "period_clk_ns", "period_fab_clk_ns", "workload_ns"):
        if key not in figures:
            raise Failure(f"report.json has no figure {key}")
    macro_libs = {}
    for path in arguments.macro_lib:
        name, leakage, pins = read_macro_lib(path)
        macro_libs[name] = (leakage, pins, path)

    design = Design(arguments.odb)
    cells = design.cells
    network, sinks, other_sinks = design.trace_clocks()

    # Class of each instance.
    kind = {}
    for name, cell in cells.items():
        if cell["type"] in PHYSICAL_TYPES:
            kind[name] = "physical"
        elif cell["type"] == "BLOCK":
            kind[name] = "macro"
        elif name in network:
            kind[name] = "clock"
        elif REGISTER_MASTER.match(cell["master"]):
            kind[name] = "register"
        else:
            kind[name] = "combinational"

    # Unit and group of each register and combinational cell.
    hierarchy = {n: own_hierarchy(n) for n in cells if kind[n] in ("register", "combinational")}
    flat = sorted(n for n, h in hierarchy.items() if h is None)
    for name in flat:
        hierarchy[name] = design.neighbour_hierarchy(name, hierarchy)
    row_of = {}
    for name, path in hierarchy.items():
        for pattern, unit, group in rules:
            if pattern.search(path):
                row_of[name] = (unit, group)
                break
        else:
            row_of[name] = ("unassigned", path)
    for name, (clock, domain) in network.items():
        # A gate belongs to the domain that it opens.
        if CLOCK_GATE_MASTER.match(cells[name]["master"]):
            domain = f"{clock}: {name}"
        row_of[name] = ("clock network", domain_of(domain))
    for name in cells:
        if kind[name] == "macro":
            row_of[name] = ("SRAM macros", name)

    # Power of each instance, from the sign-off table.
    missing = sorted(n for n in cells if n not in power)
    extra = sorted(n for n in power if n not in cells)
    say(f"power and area by unit of {arguments.label or arguments.odb}")
    say(f"database {arguments.odb}")
    say(f"sign-off folder {arguments.signoff}")
    say(f"workload {figures['workload_ns']:.0f} ns, clk at {figures['period_clk_ns']} ns, "
        f"fab_clk at {figures['period_fab_clk_ns']} ns")
    say()
    say("CHECKS")
    check(not missing, f"every database instance has a power row ({len(missing)} missing"
          + (f", e.g. {missing[0]}" if missing else "") + ")")
    check(not extra, f"every power row is a database instance ({len(extra)} extra"
          + (f", e.g. {extra[0]}" if extra else "") + ")")
    unassigned = sorted(n for n, r in row_of.items() if r[0] == "unassigned")
    check(not unassigned, f"every cell matches a unit rule ({len(unassigned)} do not"
          + (f", e.g. {unassigned[0]} under {row_of[unassigned[0]][1]}" if unassigned else "") + ")")
    check(not other_sinks, f"the clocks reach only gates, buffers, inverters, registers and macros "
          f"({len(other_sinks)} other pins" + (f", e.g. {other_sinks[0][0]}/{other_sinks[0][1]}" if other_sinks else "") + ")")

    def part(name):
        entry = power.get(name)
        return entry[1:] if entry else (0.0, 0.0, 0.0)

    # Each macro's adder is the level's [power] macro_mw for its master, which
    # sign-off adds to the macro's own power.
    with open(arguments.limits, "rb") as handle:
        adder_table = tomllib.load(handle).get("power", {}).get("macro_mw", {})
    adder = {}
    for name in cells:
        if kind[name] == "macro":
            master = cells[name]["master"]
            if master not in adder_table:
                raise Failure(f"{arguments.limits}: no [power] macro_mw for {master}")
            adder[name] = float(adder_table[master]) * 1e-3
    macro_count = len(adder)
    adder_each = mw(sum(adder.values()) / macro_count) if macro_count else 0.0

    rows = collections.OrderedDict()

    def add(row, name):
        entry = rows.setdefault(row, {"cells": 0, "area": 0.0, "internal": 0.0, "switching": 0.0,
                                      "leakage": 0.0, "registers": 0, "adder": 0.0})
        internal, switching, leakage = part(name)
        entry["internal"] += internal
        entry["switching"] += switching
        entry["leakage"] += leakage
        entry["area"] += cells[name]["area"]
        if kind[name] == "macro":
            entry["adder"] += adder[name]
        else:
            entry["cells"] += 1
        if kind[name] == "register":
            entry["registers"] += 1

    for name in sorted(cells):
        if kind[name] == "physical":
            continue
        add(row_of[name], name)

    total = sum(r["internal"] + r["switching"] + r["leakage"] + r["adder"] for r in rows.values())
    placed = sum(r["cells"] for r in rows.values())
    classes = {"clock": 0.0, "register": 0.0, "combinational": 0.0, "macro": 0.0}
    for name in cells:
        if kind[name] in classes:
            classes[kind[name]] += sum(part(name))
    classes["macro"] += sum(adder.values())

    def close(mine, theirs):
        return abs(mine - theirs) <= TOLERANCE * abs(theirs)

    check(close(mw(total), figures["power_mw"]),
          f"the rows sum to {mw(total):.3f} mW; sign-off's power figure is {figures['power_mw']:.3f} mW")
    check(close(placed, figures["placed_cells"]),
          f"the rows hold {placed} cells; sign-off's placed cell count is {figures['placed_cells']}")
    for mine, theirs in (("clock", "clock_power_mw"), ("register", "sequential_power_mw"),
                         ("combinational", "combinational_power_mw"), ("macro", "macro_power_mw")):
        check(close(mw(classes[mine]), figures[theirs]),
              f"{mine} cells sum to {mw(classes[mine]):.3f} mW; sign-off's {theirs} is {figures[theirs]:.3f} mW")

    grand = mw(total)
    say()
    say("POWER AND AREA BY UNIT (mW at the sign-off power corner; the SRAM rows include the level's "
        f"{adder_each:.2f} mW a macro)")
    say(f"{'unit':<16} {'group':<52} {'mW':>8} {'share':>7} {'cells':>7} {'area um2':>9} {'flops':>6}")
    units = collections.OrderedDict()
    for (unit, group), row in rows.items():
        units.setdefault(unit, []).append((group, row))
    order = ["capture", "FFT", "spectrum buffer", "accumulator", "regression", "packets", "top",
             "SRAM macros", "clock network"]
    unit_totals = {}
    for unit in order + sorted(u for u in units if u not in order):
        if unit not in units:
            continue
        unit_power = unit_cells = unit_area = unit_flops = 0
        for group, row in sorted(units[unit], key=lambda g: g[0]):
            value = mw(row["internal"] + row["switching"] + row["leakage"] + row["adder"])
            unit_power += value
            unit_cells += row["cells"]
            unit_area += row["area"]
            unit_flops += row["registers"]
            say(f"{unit:<16} {group[:52]:<52} {value:8.3f} {percent(value, grand):6.2f}% "
                f"{row['cells']:7d} {row['area']:9.1f} {row['registers']:6d}")
        unit_totals[unit] = (unit_power, unit_cells, unit_area, unit_flops)
        say(f"{unit:<16} {'(unit total)':<52} {unit_power:8.3f} {percent(unit_power, grand):6.2f}% "
            f"{unit_cells:7d} {unit_area:9.1f} {unit_flops:6d}")
        say()
    say(f"{'all':<16} {'':<52} {grand:8.3f} {100.0:6.2f}% {placed:7d}")

    say()
    say("CELLS BESIDE THE SPECIFICATION'S PLANNED SIZES (specification, Units)")
    say(f"{'units':<44} {'cells':>7} {'planned':>8} {'ratio':>6} {'area um2':>9}")
    for names, planned in PLANNED_CELLS:
        count = sum(unit_totals.get(u, (0, 0, 0, 0))[1] for u in names)
        area = sum(unit_totals.get(u, (0, 0, 0, 0))[2] for u in names)
        say(f"{', '.join(names):<44} {count:7d} {planned:8d} {count / planned:6.2f} {area:9.1f}")
    rest = [u for u in unit_totals if not any(u in n for n, _ in PLANNED_CELLS) and u != "SRAM macros"]
    for unit in rest:
        say(f"{unit:<44} {unit_totals[unit][1]:7d} {'-':>8} {'-':>6} {unit_totals[unit][2]:9.1f}")

    say()
    say("POWER BY CLASS (mW)")
    by_class = collections.Counter()
    for name in cells:
        internal, switching, leakage = part(name)
        if kind[name] == "clock":
            by_class["clock network (gates, buffers, inverters, and the clock nets' switching)"] += internal + switching + leakage
        elif kind[name] == "macro":
            by_class["SRAM macros, Liberty model"] += internal + switching + leakage
        elif kind[name] == "register":
            by_class["register internal"] += internal
            by_class["switching (register and combinational outputs)"] += switching
            by_class["leakage (registers and combinational cells)"] += leakage
        elif kind[name] == "combinational":
            by_class["combinational internal"] += internal
            by_class["switching (register and combinational outputs)"] += switching
            by_class["leakage (registers and combinational cells)"] += leakage
    by_class["SRAM macros, level's adder"] = sum(adder.values())
    for label, value in sorted(by_class.items(), key=lambda item: -item[1]):
        say(f"{label:<76} {mw(value):8.3f} {percent(mw(value), grand):6.2f}%")
    logic = grand - mw(classes["macro"])
    say(f"{'logic and clock (all but the SRAM macros)':<76} {logic:8.3f} {percent(logic, grand):6.2f}%")

    # Clock network by clock and by gate domain. A domain is a clock gate and
    # the tree below it; gates made by one generate loop are summed as one
    # domain, their index written as [*].
    clock_period = {"clk": figures["period_clk_ns"], "fab_clk": figures["period_fab_clk_ns"]}

    def gate_of(domain):
        return domain.split(": ", 1)[1] if not domain.endswith(": ungated") else None

    domains = collections.OrderedDict()

    def domain_entry(domain, clock):
        return domains.setdefault(domain_of(domain), {"clock": clock, "power": 0.0, "cells": 0, "gates": set(),
                                                      "flops": 0, "macros": 0, "flop_power": 0.0,
                                                      "pulses": 0.0})

    for name, (clock, domain) in network.items():
        # A gate is counted in the domain that it opens.
        if CLOCK_GATE_MASTER.match(cells[name]["master"]):
            entry = domain_entry(f"{clock}: {name}", clock)
            entry["gates"].add(name)
        else:
            entry = domain_entry(domain, clock)
        entry["power"] += sum(part(name))
        entry["cells"] += 1
    sink_count = collections.Counter()
    for (name, pin), (clock, domain) in sinks.items():
        entry = domain_entry(domain, clock)
        sink_count[domain_of(domain)] += 1
        if kind[name] == "macro":
            entry["macros"] += 1
        else:
            entry["flops"] += 1
            entry["flop_power"] += part(name)[0]
    missing_gate_activity = []
    for domain, entry in domains.items():
        frequency = 1e9 / clock_period[entry["clock"]]
        keys = [activity_key(g, "GCLK") for g in sorted(entry["gates"])] or [entry["clock"]]
        densities = [activity[k][0] for k in keys if k in activity]
        missing_gate_activity += [k for k in keys if k not in activity]
        entry["pulses"] = sum(densities) / max(len(densities), 1) / 2 / frequency

    say()
    say("CLOCK NETWORK BY CLOCK AND GATE DOMAIN (a domain: a gate and the tree below it, gates of "
        "one generate loop summed; pulses: the gates' mean output pulses a cycle of their clock; "
        "flop mW: internal power of the domain's registers, not in the clock network's figure)")
    say(f"{'domain':<52} {'gates':>5} {'mW':>7} {'cells':>6} {'flops':>6} {'macro pins':>10} "
        f"{'pulses':>7} {'flop mW':>8}")
    per_clock = collections.Counter()
    for domain, entry in sorted(domains.items(), key=lambda item: -item[1]["power"]):
        per_clock[entry["clock"]] += entry["power"]
        say(f"{domain[:52]:<52} {len(entry['gates']):5d} {mw(entry['power']):7.3f} {entry['cells']:6d} "
            f"{entry['flops']:6d} {entry['macros']:10d} {entry['pulses']:7.3f} {mw(entry['flop_power']):8.3f}")
    for clock, value in per_clock.items():
        say(f"{'clock ' + clock + ' (all its domains)':<58} {mw(value):7.3f}")
    check(not missing_gate_activity, f"every clock gate's output has workload activity "
          f"({len(missing_gate_activity)} without)")

    # SRAM macros: what the model charges, and the workload's duty.
    say()
    say("SRAM MACROS: WHAT THE LIBERTY MODEL CHARGES (energy in pJ, read from each model's "
        "internal_power groups; every table holds one value for all slews)")
    for master, (leakage, pins, path) in sorted(macro_libs.items()):
        charges = "; ".join(f"{pin}{'' if when == 'always' else ' when ' + when} {rise:g} a rise, {fall:g} a fall"
                            for pin, when, rise, fall in pins)
        say(f"{master} ({os.path.basename(path)}): leakage {mw(leakage):.4f} mW; {charges}")
    say("Read from these tables: each clock pin costs its rise and fall energy every cycle that it "
        "pulses, whether the enables are high or low. A read or a write has no energy of its own: "
        "it costs only the toggles of the enable, address and data pins, at the pin energy above "
        "(the same with write enable high or low). With the enables low a macro still costs its "
        "full clock energy and its leakage.")
    say()
    say(f"{'macro':<26} {'master':<19} {'mW':>6} {'adder':>5} {'pin':>5} {'pulses':>6} {'pin mW':>6} "
        f"{'clock domain':<34} {'enable duty':<24}")
    missing_macro_activity = []
    macro_rows = []
    for name in sorted(n for n in cells if kind[n] == "macro"):
        master = cells[name]["master"]
        if master not in macro_libs:
            check(False, f"a Liberty model is given for {master}")
            continue
        _, pins, _ = macro_libs[master]
        energy_of = {pin: rise + fall for pin, when, rise, fall in pins if when == "always"}
        clock_pins = [p for p, when, _, _ in pins if (name, p) in sinks]
        enables = [p for p in ("ce_in", "we_in", "ren_in", "wen_in") if p in energy_of]
        duties = []
        for enable in enables:
            enable_key = activity_key(name, enable)
            if enable_key not in activity:
                missing_macro_activity.append(enable_key)
            duties.append((enable, activity.get(enable_key, (0.0, float("nan")))[1]))
        for clock_pin in clock_pins:
            clock, domain = sinks[(name, clock_pin)]
            frequency = 1e9 / clock_period[clock]
            key = activity_key(name, clock_pin)
            if key not in activity:
                missing_macro_activity.append(key)
            pulses = activity.get(key, (float("nan"), 0))[0] / 2 / frequency
            pin_mw = mw(pulses * frequency * energy_of[clock_pin] * 1e-12)
            macro_rows.append((name, clock_pin, pulses, pin_mw, dict(duties)))
            say(f"{name:<26} {master:<19} {mw(sum(part(name))):6.3f} {mw(adder[name]):5.2f} {clock_pin:>5} "
                f"{pulses:6.3f} {pin_mw:6.3f} {domain_of(domain)[:34]:<34} "
                + " ".join(f"{e} {d:.3f}" for e, d in duties))
    clock_pin_total = sum(r[3] for r in macro_rows)
    macro_liberty = sum(sum(part(n)) for n in cells if kind[n] == "macro")
    say(f"the macros' clock pins cost {clock_pin_total:.3f} mW of the macros' {mw(macro_liberty):.3f} mW "
        f"Liberty power ({percent(clock_pin_total, grand):.1f}% of the total)")
    check(not missing_macro_activity, f"every macro clock and enable pin has workload activity "
          f"({len(missing_macro_activity)} without)")

    # Registers: clock pulses and data changes by unit. A register whose name
    # carries Yosys's enable flop type ($_DFFE_, $_SDFFE_, $_SDFFCE_) holds
    # its value through a feedback multiplexer when its enable is low: those
    # are the registers that a clock gate on their enable could stop.
    enable_flop = re.compile(r"\$_S?DFFC?E_")
    pulse_energy = collections.defaultdict(list)
    register_rows = collections.OrderedDict()
    tree_per_sink = {d: e["power"] / sink_count[d] for d, e in domains.items() if sink_count[d]}
    missing_register_activity = 0
    for name in sorted(n for n in cells if kind[n] == "register"):
        key = (name, "CLK")
        if key not in sinks:
            check(False, f"register {name} is reached by a clock")
            continue
        clock, domain = sinks[key]
        frequency = 1e9 / clock_period[clock]
        clock_activity = activity.get(activity_key(name, "CLK"))
        output_pins = [it.getMTerm().getName() for it in Design.outputs(cells[name]["inst"])]
        output_activity = [activity.get(activity_key(name, pin)) for pin in output_pins]
        if clock_activity is None or not output_activity or None in output_activity:
            missing_register_activity += 1
            continue
        pulses = clock_activity[0] / 2 / frequency
        changes = min(output_activity[0][0] / frequency, pulses)
        internal = part(name)[0]
        if pulses > 0 and changes == 0:
            pulse_energy[cells[name]["master"]].append(internal / (pulses * frequency))
        row = register_rows.setdefault(row_of[name], {"flops": 0, "enable": 0, "pulses": 0.0, "changes": 0.0,
                                                      "never": 0, "internal": 0.0, "idle": [], "tree": 0.0})
        row["flops"] += 1
        row["enable"] += 1 if enable_flop.search(name) else 0
        row["pulses"] += pulses
        row["changes"] += changes
        row["never"] += 1 if pulses > 0 and changes == 0 else 0
        row["internal"] += internal
        row["idle"].append((cells[name]["master"], (pulses - changes) * frequency, bool(enable_flop.search(name))))
        row["tree"] += tree_per_sink.get(domain_of(domain), 0.0)
    check(missing_register_activity == 0, f"every register's clock and output pins have workload "
          f"activity ({missing_register_activity} without)")
    energy = {master: sorted(values)[len(values) // 2] for master, values in pulse_energy.items()}
    check(all(cells[n]["master"] in energy for n in cells if kind[n] == "register"),
          "every register master has a measured pulse energy")
    say()
    say("REGISTERS BY UNIT (pulses: mean clock pulses a cycle of its clock, the share of registers "
        "clocked in an average cycle; unchanged: the share of pulses after which the register "
        "holds its value; never: clocked registers whose value never changed in the workload; "
        "enable: registers with an enable, held by a multiplexer; idle mW: register internal "
        "power of the pulses that change nothing; tree mW: the clock network's power shared out "
        "over its sinks)")
    say(f"{'unit':<16} {'group':<34} {'flops':>6} {'enable':>6} {'pulses':>6} {'unchg':>6} {'never':>6} "
        f"{'int mW':>7} {'idle mW':>7} {'enable idle':>11} {'tree mW':>7}")
    total_row = collections.Counter()
    for (unit, group), row in sorted(register_rows.items()):
        idle = sum(rate * energy.get(master, 0.0) for master, rate, _ in row["idle"])
        enable_idle = sum(rate * energy.get(master, 0.0) for master, rate, enabled in row["idle"] if enabled)
        unchanged = 1 - row["changes"] / row["pulses"] if row["pulses"] else 0.0
        say(f"{unit:<16} {group[:34]:<34} {row['flops']:6d} {row['enable']:6d} {row['pulses'] / row['flops']:6.3f} "
            f"{unchanged:6.3f} {row['never']:6d} {mw(row['internal']):7.3f} {mw(idle):7.3f} "
            f"{mw(enable_idle):11.3f} {mw(row['tree']):7.3f}")
        for key in ("flops", "enable", "pulses", "changes", "never", "internal", "tree"):
            total_row[key] += row[key]
        total_row["idle"] += idle
        total_row["enable_idle"] += enable_idle
    say(f"{'all':<16} {'':<34} {total_row['flops']:6d} {total_row['enable']:6d} "
        f"{total_row['pulses'] / max(total_row['flops'], 1):6.3f} "
        f"{1 - total_row['changes'] / total_row['pulses'] if total_row['pulses'] else 0:6.3f} "
        f"{total_row['never']:6d} {mw(total_row['internal']):7.3f} {mw(total_row['idle']):7.3f} "
        f"{mw(total_row['enable_idle']):11.3f} {mw(total_row['tree']):7.3f}")
    for master, value in sorted(energy.items()):
        say(f"pulse energy of a holding {master}: {value * 1e15:.3f} fJ "
            f"(median of {len(pulse_energy[master])} registers that never changed)")

    say()
    say(f"RESULT {'FAIL' if failures else 'PASS'}: {len(failures)} failed check(s)")
    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "power_units.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(arguments.out, "instances.tsv"), "w") as handle:
        handle.write("instance\tmaster\tclass\tunit\tgroup\tarea_um2\ttotal_w\n")
        for name in sorted(cells):
            unit, group = row_of.get(name, ("physical", "-"))
            handle.write(f"{name}\t{cells[name]['master']}\t{kind[name]}\t{unit}\t{group}\t"
                         f"{cells[name]['area']:.4f}\t{sum(part(name)):.6e}\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        status = main()
    except Failure as error:
        print(f"power_units: FAIL: {error}")
        status = 1
    except Exception:
        import traceback
        traceback.print_exc()
        print("power_units: FAIL: the script stopped on an error")
        status = 1
    sys.stdout.flush()
    os._exit(status)

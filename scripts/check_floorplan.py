#!/usr/bin/env python3
import argparse
import glob
import math
import os
import re
import sys

START_UTILIZATION = 0.56
UTILIZATION_TOLERANCE = 0.01
ASPECT = 1.5
ASPECT_TOLERANCE = 0.02
MIN_CHANNEL = 14.0
MIN_HALO = 2.0
STACK_GAP = 0.096  # two M4 tracks between stacked macros
M4_PITCH = 0.048
M4_OFFSET = 0.012
MANUFACTURING_GRID = 0.001
FLUSH = M4_PITCH

MACROS = {
    "capture0": ("fakeram7_64x256", r"u_capture[./]u_bank0[./]u_ram$"),
    "capture1": ("fakeram7_64x256", r"u_capture[./]u_bank1[./]u_ram$"),
    "delay0": ("fakeregfile_64x64", r"u_fft[./]u_delay0[./]u_ram$"),
    "delay1": ("fakeregfile_64x64", r"u_fft[./]u_delay1[./]u_ram$"),
    "spectrum0": ("fakeram7_128x64", r"u_specbuf[./]u_bank0[./]u_ram$"),
    "spectrum1": ("fakeram7_128x64", r"u_specbuf[./]u_bank1[./]u_ram$"),
    "acc0": ("fakeregfile_128x64", r"u_xspec[./]u_acc0[./]u_ram$"),
    "acc1": ("fakeregfile_128x64", r"u_xspec[./]u_acc1[./]u_ram$"),
}

PIN_SIDES = [
    ("west", r"^(clk|adc_valid|adc_data\[\d+\])$"),
    ("east", r"^coef_(valid|gain\[\d+\]|skew\[\d+\]|bw\[\d+\])$"),
    ("north", r"^(fab_clk|fab_rst_n|cfg_\w+(\[\d+\])?|sts_\w+(\[\d+\])?)$"),
    ("south", r"^(rst_n|scan_en|scan_in\[\d+\]|scan_out\[\d+\])$"),
]

# West and east pins are on the horizontal pin layer, north and south ones on
# the vertical one.
SIDE_LAYER = {"west": "IO_PLACER_H", "east": "IO_PLACER_H", "north": "IO_PLACER_V", "south": "IO_PLACER_V"}
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_LAYERS = ["M8", "M9"]
PIN_FACING_WEST = {"N", "FS"}


class Design:
    def __init__(self):
        self.dbu = 1000
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.blockages = []


def read_def(path):
    design = Design()
    text = open(path).read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if match:
        design.dbu = int(match.group(1))
    scale = 1.0 / design.dbu
    match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if match:
        design.die = tuple(int(v) * scale for v in match.groups())

    for row in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, orient, count, lines, step_x, step_y = row.groups()
        design.rows.append((int(x) * scale, int(y) * scale, int(count), int(step_x) * scale))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for entry in (section.group(1).split(";") if section else []):
        match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
        if not match:
            continue
        name = match.group(1).replace("\\", "")
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        design.components[name] = {
            "master": match.group(2),
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) * scale if place else None,
            "y": int(place.group(3)) * scale if place else None,
            "raw": (int(place.group(2)), int(place.group(3))) if place else None,
            "orient": place.group(4) if place else None,
        }

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for entry in (section.group(1).split(";") if section else []):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        if not match:
            continue
        name = match.group(1).replace("\\", "")
        use = re.search(r"\+\s+USE\s+(\w+)", entry)
        pin = design.pins.setdefault(name, {"use": use.group(1) if use else "SIGNAL", "layers": [], "boxes": []})
        for port in entry.split("+ PORT"):
            shape = re.search(r"\+\s+LAYER\s+(\w+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+N\b", port)
            pin["layers"] += re.findall(r"\+\s+LAYER\s+(\w+)", port)
            if shape and place:
                x, y = int(place.group(2)), int(place.group(3))
                x0, y0, x1, y1 = (int(v) for v in shape.groups()[1:])
                pin["boxes"].append(tuple(v * scale for v in (x + x0, y + y0, x + x1, y + y1)))

    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    for entry in (section.group(1).split(";") if section else []):
        if "PLACEMENT" not in entry:
            continue
        partial = re.search(r"\+\s+PARTIAL\s+([\d.]+)", entry)
        soft = "+ SOFT" in entry
        for rect in re.finditer(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
            box = tuple(int(v) * scale for v in rect.groups())
            design.blockages.append({"box": box, "hard": not partial and not soft})
    return design


def read_lef_sizes(directory):
    sizes = {}
    for path in glob.glob(os.path.join(directory, "*.lef")):
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_config(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*[?:]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def covers(outer, inner):
    return outer[0] <= inner[0] + 1e-6 and outer[1] <= inner[1] + 1e-6 and outer[2] >= inner[2] - 1e-6 and outer[3] >= inner[3] - 1e-6


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, ok, label, detail=""):
        print(f"{'pass' if ok else 'FAIL'}  {label}{'  (' + detail + ')' if detail else ''}")
        if not ok:
            self.failures += 1


def core_box(design, macro_boxes):
    boxes = [(x, y, x + count * step, y + 0.27) for x, y, count, step in design.rows] + macro_boxes
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def area_of(components, sizes):
    total = 0.0
    missing = set()
    for component in components.values():
        size = sizes.get(component["master"])
        if size is None:
            missing.add(component["master"])
            continue
        total += size[0] * size[1]
    return total, missing


def find_macros(design, report):
    found = {}
    for role, (master, pattern) in MACROS.items():
        names = [name for name in design.components if re.search(pattern, name)]
        report.check(len(names) == 1, f"macro {role} present", ", ".join(names) or "none")
        if names:
            component = design.components[names[0]]
            report.check(component["master"] == master, f"macro {role} is {master}", component["master"])
            found[role] = (names[0], component)
    return found


def macro_box(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def check_macros(design, sizes, macros, core, report):
    boxes = {}
    for role, (name, component) in macros.items():
        placed = component["status"] in ("PLACED", "FIXED")
        report.check(placed, f"macro {role} placed", component["status"])
        if not placed:
            continue
        box = macro_box(component, sizes)
        boxes[role] = box
        report.check(covers(core, box), f"macro {role} inside the core", "%.3f %.3f %.3f %.3f" % box)
        grid = round(MANUFACTURING_GRID * design.dbu)
        on_grid = all(value % grid == 0 for value in component["raw"])
        report.check(on_grid, f"macro {role} on the manufacturing grid")
        report.check(component["orient"] in PIN_FACING_WEST, f"macro {role} has its pins on the west edge", component["orient"])
        # Pin centres are at 0.012 + k * 0.048 in the macro's own frame.
        height = sizes[component["master"]][1]
        first = M4_OFFSET if component["orient"] == "N" else height - M4_OFFSET
        phase = (box[1] + first - M4_OFFSET) / M4_PITCH
        report.check(abs(phase - round(phase)) < 1e-3, f"macro {role} pins on M4 tracks")
    roles = list(boxes)
    for index, role in enumerate(roles):
        for other in roles[index + 1:]:
            report.check(not overlaps(boxes[role], boxes[other]), f"macros {role} and {other} apart")
    return boxes


def check_arrangement(boxes, core, report):
    if len(boxes) != len(MACROS):
        report.check(False, "macro arrangement", "not every macro is placed")
        return
    c0, c1 = boxes["capture0"], boxes["capture1"]
    report.check(abs(c0[1] - core[1]) < 1e-6, "capture bank 0 flush with the south edge")
    report.check(core[3] - c1[3] < FLUSH, "capture bank 1 flush with the north edge", "%.3f um short" % (core[3] - c1[3]))
    report.check(abs(c0[0] - c1[0]) < 1e-6, "capture banks in one column")
    channel = c1[1] - c0[3]
    report.check(channel >= MIN_CHANNEL, "channel between the capture banks holds rows", "%.2f um" % channel)
    capture_east = max(c0[2], c1[2])
    delay_west = min(boxes["delay0"][0], boxes["delay1"][0])
    delay_east = max(boxes["delay0"][2], boxes["delay1"][2])
    spectrum_west = min(boxes["spectrum0"][0], boxes["spectrum1"][0])
    spectrum_east = max(boxes["spectrum0"][2], boxes["spectrum1"][2])
    acc_west = min(boxes["acc0"][0], boxes["acc1"][0])
    report.check(capture_east < delay_west, "FFT delay RAMs east of the capture column")
    report.check(boxes["delay0"][0] < boxes["delay1"][0], "delay RAM 0 (BF1) west of delay RAM 1 (BF2)")
    report.check(delay_west < spectrum_west and delay_east < spectrum_east, "spectrum banks east of the FFT delay RAMs")
    s0, s1 = boxes["spectrum0"], boxes["spectrum1"]
    stacked = abs(s0[0] - s1[0]) < 1e-6 and abs(s1[1] - s0[3] - STACK_GAP) < 1e-6
    report.check(stacked, "spectrum banks stacked in one column, two M4 tracks apart")
    a0, a1 = boxes["acc0"], boxes["acc1"]
    stacked = abs(a0[0] - a1[0]) < 1e-6 and abs(a1[1] - a0[3] - STACK_GAP) < 1e-6
    report.check(stacked, "accumulator RAMs stacked in one column, two M4 tracks apart")
    report.check(spectrum_east < acc_west, "accumulator RAMs east of the spectrum column")
    report.check(max(boxes["acc0"][2], boxes["acc1"][2]) < core[2] - MIN_CHANNEL, "east strip beyond the accumulator RAMs")


def gaps(boxes, core):
    found = []
    values = list(boxes.items())
    for role, box in values:
        others = [b for r, b in values if r != role]
        west = max([b[2] for b in others if b[2] <= box[0] + 1e-6 and b[1] < box[3] and box[1] < b[3]] + [core[0]])
        east = min([b[0] for b in others if b[0] >= box[2] - 1e-6 and b[1] < box[3] and box[1] < b[3]] + [core[2]])
        south = max([b[3] for b in others if b[3] <= box[1] + 1e-6 and b[0] < box[2] and box[0] < b[2]] + [core[1]])
        north = min([b[1] for b in others if b[1] >= box[3] - 1e-6 and b[0] < box[2] and box[0] < b[2]] + [core[3]])
        found += [
            (role, "west", (west, box[1], box[0], box[3]), box[0] - west),
            (role, "east", (box[2], box[1], east, box[3]), east - box[2]),
            (role, "south", (box[0], south, box[2], box[1]), box[1] - south),
            (role, "north", (box[0], box[3], box[2], north), north - box[3]),
        ]
    return found


def check_channels(design, boxes, core, report):
    hard = [b["box"] for b in design.blockages if b["hard"]]
    for role, side, region, width in gaps(boxes, core):
        if width <= 1e-6 or width >= MIN_CHANNEL:
            continue
        # A sliver under one row holds no row and needs no blockage.
        if width < 0.27:
            continue
        blocked = any(covers(b, region) for b in hard)
        report.check(blocked, f"channel {side} of {role} under 14 um is blocked", "%.2f um" % width)


def check_halos(design, boxes, core, report):
    strips = [b["box"] for b in design.blockages]
    for role, box in boxes.items():
        room = (box[0] - MIN_HALO, box[1], box[0], box[3])
        clear = covers(core, room) and not any(overlaps(room, other) for r, other in boxes.items() if r != role)
        report.check(clear, f"room for hold buffers west of {role}")
        kept = any(covers(strip, room) and strip[0] < box[0] for strip in strips)
        report.check(kept, f"keep-out halo west of {role}")


def check_pins(design, settings, report):
    die = design.die
    misplaced = {side: [] for side, _ in PIN_SIDES}
    counted = {side: 0 for side, _ in PIN_SIDES}
    strays = []
    for name, pin in sorted(design.pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            bad = [layer for layer in pin["layers"] if layer not in SUPPLY_LAYERS]
            layers = " ".join(sorted(set(pin["layers"])))
            report.check(pin["layers"] and not bad, f"supply pin {name} only on {'/'.join(SUPPLY_LAYERS)}", layers)
            continue
        side = next((s for s, pattern in PIN_SIDES if re.match(pattern, name)), None)
        if side is None:
            strays.append(name)
            continue
        counted[side] += 1
        layer = settings.get(SIDE_LAYER[side])
        edges = set()
        for box in pin["boxes"]:
            if abs(box[0] - die[0]) < 1e-6:
                edges.add("west")
            if abs(box[2] - die[2]) < 1e-6:
                edges.add("east")
            if abs(box[1] - die[1]) < 1e-6:
                edges.add("south")
            if abs(box[3] - die[3]) < 1e-6:
                edges.add("north")
        good = edges == {side} and pin["layers"] and all(l == layer and l in SIGNAL_LAYERS for l in pin["layers"])
        if not good:
            misplaced[side].append(f"{name} {'/'.join(sorted(edges)) or 'off the edge'} {' '.join(pin['layers'])}")
    report.check(not strays, "every pin belongs to an interface", " ".join(strays[:5]))
    for side, _ in PIN_SIDES:
        layer = settings.get(SIDE_LAYER[side])
        wrong = misplaced[side]
        detail = f"{counted[side]} pins" + (f", {len(wrong)} wrong: {'; '.join(wrong[:4])}" if wrong else "")
        report.check(counted[side] > 0 and not wrong, f"{side} pins on the {side} edge on {layer}", detail)


def check_layers(settings, report):
    top = settings.get("MAX_ROUTING_LAYER")
    bottom = settings.get("MIN_ROUTING_LAYER", "M2")
    report.check(top == "M7", "signals routed no higher than M7", f"MAX_ROUTING_LAYER {top}")
    report.check(bottom in SIGNAL_LAYERS, "signals routed no lower than M1", f"MIN_ROUTING_LAYER {bottom}")
    for key in ("IO_PLACER_H", "IO_PLACER_V"):
        report.check(settings.get(key) in SIGNAL_LAYERS, f"{key} is a signal layer", settings.get(key, "unset"))


def check_scan(design, report):
    plain = [n for n, c in design.components.items() if re.match(r"(DFF|DHL|DLL|ASYNC_DFF)", c["master"])]
    scan = [n for n, c in design.components.items() if c["master"].startswith("SDFH")]
    report.check(not plain and scan, "every flop is a scan flop", f"{len(scan)} SDFH, {len(plain)} others" + (f", e.g. {plain[0]}" if plain else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--synth", required=True, help="DEF written from the synthesized database")
    parser.add_argument("--placed", required=True, help="DEF written from the placed database")
    parser.add_argument("--config", required=True, help="flow settings")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef"))
    args = parser.parse_args()

    settings = read_config(args.config)
    sizes = read_lef_sizes(args.lef_dir)
    synth = read_def(args.synth)
    placed = read_def(args.placed)
    report = Report()

    macros = find_macros(placed, report)
    boxes = {role: macro_box(c, sizes) for role, (n, c) in macros.items() if c["status"] in ("PLACED", "FIXED")}
    core = core_box(placed, list(boxes.values()))
    width, height = core[2] - core[0], core[3] - core[1]
    print(f"core {width:.3f} x {height:.3f} um, die {placed.die[2] - placed.die[0]:.3f} x {placed.die[3] - placed.die[1]:.3f} um")

    start_area, missing = area_of(synth.components, sizes)
    report.check(not missing, "every synthesized cell has a size", " ".join(sorted(missing)))
    start = start_area / (width * height)
    ok = abs(start - START_UTILIZATION) <= UTILIZATION_TOLERANCE
    report.check(ok, f"starting utilization {START_UTILIZATION:.0%} within {UTILIZATION_TOLERANCE:.0%}", f"{start:.2%}")
    # Fill and decap cells, which a finished layout holds, count neither here
    # nor in the SLVT check.
    placed_name = os.path.basename(args.placed)
    standard = {n: c for n, c in placed.components.items() if not c["master"].startswith(("FILLER", "DECAP"))}
    placed_area, _ = area_of(standard, sizes)
    print(f"{placed_name}: utilization {placed_area / (width * height):.2%} without fill and decap cells")
    logic = [c["master"] for c in standard.values() if not c["master"].startswith(("TAPCELL", "fake"))]
    slvt = sum(1 for master in logic if master.endswith("_SL"))
    print(f"{placed_name}: {len(logic)} standard cells without taps, macros, fill and decap, "
          f"SLVT {slvt} ({slvt / max(1, len(logic)):.1%})")
    aspect = width / height
    report.check(abs(aspect - ASPECT) <= ASPECT_TOLERANCE, "outline 3:2 wide", f"{aspect:.3f}")

    boxes = check_macros(placed, sizes, macros, core, report)
    check_arrangement(boxes, core, report)
    check_channels(placed, boxes, core, report)
    check_halos(placed, boxes, core, report)
    check_pins(placed, settings, report)
    check_layers(settings, report)
    check_scan(placed, report)

    print(f"{report.failures} failed" if report.failures else "floorplan check passed")
    sys.exit(1 if report.failures else 0)


main()

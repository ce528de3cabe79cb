#!/usr/bin/env python3
import argparse
import re

SHARED = ("clk", "fab_clk", "rst_n", "fab_rst_n")

parser = argparse.ArgumentParser()
parser.add_argument("ports", help="Yosys portlist of module tical")
parser.add_argument("netlist", help="top-level Verilog to write")
parser.add_argument("--top", default="tical_quad")
parser.add_argument("--count", type=int, default=4)
args = parser.parse_args()

ports = []
with open(args.ports) as listing:
    for line in listing:
        match = re.match(r"(input|output|inout) \[(\d+):(\d+)\] (\S+)$", line.strip())
        if match:
            direction, msb, lsb, name = match.groups()
            scalar = msb == "0" and lsb == "0"
            ports.append((direction, "" if scalar else f"[{msb}:{lsb}] ", name))
if not ports:
    raise SystemExit(f"no port in {args.ports}")

# TOP PORTS
declarations = []
for direction, width, name in ports:
    if name in SHARED:
        declarations.append(f"  {direction} {width}{name}")
    else:
        for index in range(args.count):
            declarations.append(f"  {direction} {width}{name}_{index}")

lines = [f"module {args.top} ("]
lines.append(",\n".join(declarations))
lines.append(");")

# BLOCK INSTANCES
for index in range(args.count):
    connections = []
    for direction, width, name in ports:
        net = name if name in SHARED else f"{name}_{index}"
        connections.append(f"    .{name}({net})")
    lines.append("")
    lines.append(f"  tical tical_{index} (")
    lines.append(",\n".join(connections))
    lines.append("  );")

lines.append("endmodule")
with open(args.netlist, "w") as netlist:
    netlist.write("\n".join(lines) + "\n")

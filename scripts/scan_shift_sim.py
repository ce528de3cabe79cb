#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LIB_DIR = FLOW_HOME / "platforms/asap7/lib/NLDM"
FAMILIES = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]
FLAVORS = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
IDENTIFIER = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")

ICG_MODEL = """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;
  reg enable_latch;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch <= ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
"""


def fail(message):
    print(f"SCAN SHIFT FAIL: {message}")
    sys.exit(1)


def read_map(path):
    chains = {}
    flops = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "chain":
            index, domain, length, inversions = int(fields[1]), fields[2], int(fields[3]), int(fields[4])
            chains[index] = {"domain": domain, "length": length, "inversions": inversions}
        elif fields[0] == "flop":
            flops.setdefault(int(fields[1]), []).append((int(fields[2]), fields[3]))
    if sorted(chains) != list(range(16)):
        fail(f"the chain map {path} does not hold chains 0 to 15")
    for index, chain in chains.items():
        order = sorted(flops.get(index, []))
        if [position for position, _ in order] != list(range(chain["length"])):
            fail(f"chain {index} of the map lists {len(order)} flops for a length of {chain['length']}")
        chain["flops"] = [name for _, name in order]
    return chains


def verilog_name(odb_name):
    # odb escapes brackets that belong to a name, and write_verilog turns such
    # names into escaped identifiers.
    name = odb_name.replace("\\", "")
    return name if IDENTIFIER.match(name) else f"\\{name} "


def read_netlist(path):
    text = Path(path).read_text()
    modules = re.findall(r"^\s*module\s+(\S+?)\s*\(", text, re.M)
    if len(modules) != 1:
        fail(f"{path} holds {len(modules)} modules; a flat netlist is needed")
    instances = {}
    for master, name in re.findall(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", text, re.M):
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        instances[name.lstrip("\\")] = master
    header = text[text.index(modules[0]):]
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([^;]+);", header, re.M):
        for port in names.split(","):
            ports[port.strip()] = (direction, width.strip())
    return modules[0], instances, ports


def cell_models(masters, out):
    flavors = sorted({master.rsplit("_", 1)[1] for master in masters if "_ASAP7_75t_" in master})
    files = []
    for flavor in flavors:
        if flavor not in FLAVORS:
            fail(f"no Liberty for cells of flavor {flavor}")
        model = out / f"cells_{flavor}.v"
        if not model.exists():
            libs = []
            for family in FAMILIES:
                found = sorted(LIB_DIR.glob(f"asap7sc7p5t_{family}_{FLAVORS[flavor]}_SS_nldm_*.lib*"))
                libs.append(str(found[0]))
            script = "; ".join([f"read_liberty -ignore_miss_func {lib}" for lib in libs] + [f"write_verilog -noattr {model}"])
            result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
            if result.returncode != 0:
                fail(f"yosys could not turn the {FLAVORS[flavor]} Liberty into models:\n{result.stderr[-2000:]}")
        files.append(model)
    return files


def instance_span(text, name):
    start = text.find(f" {name} (") if name.startswith("\\") else -1
    if start < 0:
        match = re.search(rf"\s{re.escape(name)}\s*\(", text)
        start = match.start() if match else -1
    if start < 0:
        fail(f"instance {name} is not in the netlist")
    return start, text.index(");", start)


def si_net(text, name):
    start, end = instance_span(text, name)
    return re.search(r"\.SI\(([^)]*)\)", text[start:end]).group(1)


def set_si(text, name, net):
    start, end = instance_span(text, name)
    body = re.sub(r"\.SI\([^)]*\)", lambda _: f".SI({net})", text[start:end])
    return text[:start] + body + text[end:]


def mutate(netlist, chains, kind, out):
    # Bad netlists for the check's own test: two neighbouring flops of chain 3
    # trade places, or chain 3 is cut at its tenth flop.
    flops = [verilog_name(name) for name in chains[3]["flops"]]
    text = Path(netlist).read_text()
    if kind == "swap":
        first, second, third = flops[9], flops[10], flops[11]
        into_first, into_second, into_third = si_net(text, first), si_net(text, second), si_net(text, third)
        text = set_si(text, second, into_first)
        text = set_si(text, first, into_third)
        text = set_si(text, third, into_second)
    else:
        text = set_si(text, flops[9], "1'b0")
    path = out / f"netlist_{kind}.v"
    path.write_text(text)
    print(f"SCAN chain 3 {'has flops 9 and 10 swapped' if kind == 'swap' else 'is cut at flop 9'} in {path}")
    return str(path)


def table(name, values):
    # Icarus takes no array parameters, so per-chain values are case functions.
    cases = "".join(f"    {index}: return {value};\n" for index, value in enumerate(values))
    return f"function automatic int {name}(input int chain);\n  case (chain)\n{cases}    default: return 0;\n  endcase\nendfunction"


def write_netlist(odb, out):
    netlist = out / "netlist.v"
    script = out / "write_netlist.tcl"
    script.write_text(f"read_db {Path(odb).resolve()}\nwrite_verilog {netlist}\n")
    result = subprocess.run(["openroad", "-no_init", "-exit", str(script)], capture_output=True, text=True)
    if result.returncode != 0 or not netlist.exists():
        fail(f"openroad could not write a netlist from {odb}:\n{result.stdout[-2000:]}")
    return str(netlist)


def main():
    parser = argparse.ArgumentParser(description="Flush every scan chain of a stitched gate netlist.")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist", help="gate netlist written from the stitched database")
    source.add_argument("--odb", help="stitched database, from which the netlist is written")
    parser.add_argument("--map", required=True, help="chain map written by flow/scan_stitch.tcl")
    parser.add_argument("--out", default=str(ROOT / "build/checks/scan"), help="work folder")
    parser.add_argument("--simulator", choices=["verilator", "icarus"], default="verilator")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--mutate", choices=["swap", "cut"], help="break chain 3 first, for the check's own test")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    chains = read_map(args.map)
    if args.odb:
        args.netlist = write_netlist(args.odb, out)
    if args.mutate:
        args.netlist = mutate(args.netlist, chains, args.mutate, out)
    top, instances, ports = read_netlist(args.netlist)

    # FLOPS OF THE MAP
    probes = []
    for index in range(16):
        for name in chains[index]["flops"]:
            plain = name.replace("\\", "")
            if plain not in instances:
                fail(f"flop {name} of chain {index} is not in the netlist")
            if not instances[plain].startswith("SDF"):
                fail(f"flop {name} of chain {index} is a {instances[plain]}, not a scan flop")
            probes.append(verilog_name(name))

    # CELL AND MACRO MODELS
    masters = set(instances.values())
    sources = cell_models(masters, out)
    defined = set()
    for source in sources:
        defined |= set(re.findall(r"^module\s+(\w+)", source.read_text(), re.M))
    macro_models = {path.stem: path for path in (ROOT / "sim").glob("*.sv")}
    extra = []
    for master in sorted(masters - defined):
        if master.startswith("ICG"):
            extra.append(ICG_MODEL.format(name=master))
        elif PHYSICAL.match(master):
            extra.append(f"module {master} ();\nendmodule\n")
        elif master in macro_models:
            sources.append(macro_models[master])
        else:
            fail(f"no simulation model for {master}")
    (out / "extra_cells.v").write_text("".join(extra))
    sources.append(out / "extra_cells.v")

    # INSTANCE AND PROBES
    connections = {"clk": "clk", "fab_clk": "fab_clk", "scan_en": "1'b1", "rst_n": "1'b1",
                   "fab_rst_n": "1'b1", "scan_in": "scan_in", "scan_out": "scan_out"}
    for port in ("clk", "fab_clk", "scan_en", "scan_in", "scan_out"):
        if port not in ports:
            fail(f"the netlist's top {top} has no port {port}")
    lines = [f"// Written by scripts/scan_shift_sim.py from {args.map}.",
             "localparam int CHAINS = 16;",
             f"localparam int LONGEST = {max(chains[i]['length'] for i in range(16))};",
             table("chain_length", [chains[i]["length"] for i in range(16)]),
             table("chain_inversions", [chains[i]["inversions"] for i in range(16)]),
             table("chain_offset", [sum(chains[j]["length"] for j in range(i)) for i in range(16)]),
             f"localparam int FLOPS = {len(probes)};",
             "wire [FLOPS-1:0] probe;",
             f"{top} dut ("]
    pins = []
    for port, (direction, width) in ports.items():
        if port in connections:
            pins.append(f"  .{port}({connections[port]})")
        elif direction == "input":
            pins.append(f"  .{port}('0)")
        else:
            pins.append(f"  .{port}()")
    lines.append(",\n".join(pins))
    lines.append(");")
    lines += [f"assign probe[{index}] = dut.{name}.QN;" for index, name in enumerate(probes)]
    (out / "scan_dut.svh").write_text("\n".join(lines) + "\n")

    # BUILD AND RUN
    bench = ROOT / "tb/scan/scan_shift_tb.sv"
    log = out / "run.log"
    if args.simulator == "verilator":
        obj = out / "obj"
        shutil.rmtree(obj, ignore_errors=True)
        command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "--top-module", "scan_shift_tb", "-O1", "-j", str(args.jobs), "--Mdir", str(obj),
                   f"-I{out}", "-CFLAGS", "-O1", str(bench), args.netlist] + [str(s) for s in sources]
        binary = [str(obj / "Vscan_shift_tb")]
    else:
        command = ["iverilog", "-g2012", "-s", "scan_shift_tb", f"-I{out}", "-o", str(out / "scan.vvp"),
                   str(bench), args.netlist] + [str(s) for s in sources]
        binary = ["vvp", "-n", str(out / "scan.vvp")]
    build = subprocess.run(command, capture_output=True, text=True)
    (out / "build.log").write_text(build.stdout + build.stderr)
    if build.returncode != 0:
        print(build.stderr[-3000:])
        fail(f"{args.simulator} could not build the netlist (log in {out / 'build.log'})")
    run = subprocess.run(binary, capture_output=True, text=True)
    log.write_text(run.stdout + run.stderr)

    # VERDICT
    names = [name for index in range(16) for name in chains[index]["flops"]]
    offsets = [sum(chains[i]["length"] for i in range(index)) for index in range(16)]
    passed = False
    for line in run.stdout.splitlines():
        if not line.startswith("SCAN"):
            continue
        match = re.match(r"SCAN flop chain (\d+) position (\d+)", line)
        if match:
            chain, position = int(match.group(1)), int(match.group(2))
            line += f" ({names[offsets[chain] + position]})"
        if line == "SCAN RESULT PASS":
            passed = True
        print(line)
    lengths = ", ".join(f"{i}:{chains[i]['length']}" for i in range(16))
    if run.returncode != 0 or not passed:
        fail(f"see {log}")
    print(f"SCAN SHIFT PASS: 16 chains ({lengths}) shift with the mapped length, order and inversion")


if __name__ == "__main__":
    main()

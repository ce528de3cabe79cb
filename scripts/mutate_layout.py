import argparse
import sys

import odb


def find_flop(block, prefix):
    for inst in block.getInsts():
        name = inst.getName()
        if name == prefix or name.startswith(prefix + "$"):
            return inst
    sys.exit(f"mutate_layout: no instance named {prefix}")


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None:
            return iterm.getNet()
    sys.exit(f"mutate_layout: {inst.getName()} drives no net")


def add_cell(db, block, master_name, name, input_net, output=None):
    master = db.findMaster(master_name)
    if master is None:
        sys.exit(f"mutate_layout: no master {master_name}")
    inst = odb.dbInst_create(block, master, name)
    inst.findITerm("A").connect(input_net)
    if output is not None:
        inst.findITerm("Y").connect(output)
    return inst


def unclock(flop):
    clock = flop.findITerm("CLK")
    clock.disconnect()
    print(f"{flop.getName()}/CLK disconnected")


# The loads hang behind a repair buffer and a clock inverter, so that the count
# only reaches them when the report walks through both. Scan loads are flops
# with only their SI pin on the net, as stitching connects them.
def fanout(db, block, flop, loads, scan_loads):
    first = odb.dbNet_create(block, "selftest_hold_out")
    second = odb.dbNet_create(block, "selftest_split_out")
    add_cell(db, block, "BUFx2_ASAP7_75t_L", "hold_selftest", output_net(flop), first)
    add_cell(db, block, "CKINVDCx5p33_ASAP7_75t_L", "split_selftest", first, second)
    for index in range(loads):
        add_cell(db, block, "NAND2xp33_ASAP7_75t_L", f"load_selftest_{index}", second)
    scan_master = db.findMaster("SDFHx1_ASAP7_75t_L")
    for index in range(scan_loads):
        scan_flop = odb.dbInst_create(block, scan_master, f"scan_load_selftest_{index}")
        scan_flop.findITerm("SI").connect(second)
    print(f"{flop.getName()} drives {loads} more loads and {scan_loads} more scan inputs "
          "through hold_selftest and split_selftest")


def main():
    parser = argparse.ArgumentParser(description="Write a deliberately broken copy of a layout database.")
    parser.add_argument("kind", choices=["unclock", "fanout"])
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--flop", required=True, help="instance name without the cell suffix")
    parser.add_argument("--loads", type=int, default=49)
    parser.add_argument("--scan-loads", type=int, default=0)
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.source)
    block = db.getChip().getBlock()
    flop = find_flop(block, args.flop)
    if args.kind == "unclock":
        unclock(flop)
    else:
        fanout(db, block, flop, args.loads, args.scan_loads)
    odb.write_db(db, args.target)


main()

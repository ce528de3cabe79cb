import argparse
import re
import sys

SUPPLIES = {"VDD": "primary_power", "VSS": "primary_ground"}


def plain_pin(name):
    return re.compile(r'^(\s*)pin\("%s"\) \{\s*direction : input;\s*capacitance : [0-9.]+;\s*\}\n' % name, re.M)


# write_timing_model gives VDD and VSS as plain input pins.
def rewrite(text):
    voltage = re.search(r"^\s*nom_voltage\s*:\s*([0-9.]+);", text, re.M)
    if not voltage:
        raise SystemExit("liberty_power_pins: no nom_voltage in the model")
    for name, kind in SUPPLIES.items():
        text, count = plain_pin(name).subn(
            lambda m: f'{m.group(1)}pg_pin("{name}") {{\n{m.group(1)}  voltage_name : {name};\n'
                      f'{m.group(1)}  pg_type : {kind};\n{m.group(1)}}}\n', text)
        if count != 1:
            raise SystemExit(f"liberty_power_pins: {count} plain input pins {name} in the model, not one")
    maps = f"  voltage_map (VDD, {voltage.group(1)});\n  voltage_map (VSS, 0.0);\n"
    return text[:voltage.end() + 1] + maps + text[voltage.end() + 1:]


def problems(text):
    found = []
    for name, kind in SUPPLIES.items():
        group = re.search(r'pg_pin\("%s"\) \{([^}]*)\}' % name, text)
        if not group or not re.search(r"pg_type : %s;" % kind, group.group(1)):
            found.append(f"{name} is not a pg_pin of type {kind}")
        if re.search(r'\bpin\("%s"\)' % name, text):
            found.append(f"{name} is also a plain pin")
        if not re.search(r"voltage_map \(%s," % name, text):
            found.append(f"{name} has no voltage_map")
    return found


def main():
    parser = argparse.ArgumentParser(description="VDD and VSS of a timing model as pg_pins, or --check that they are")
    parser.add_argument("model")
    parser.add_argument("--check", action="store_true")
    args = parser.parse_args()
    text = open(args.model).read()
    if args.check:
        found = problems(text)
        for line in found:
            print(f"WRONG {args.model}: {line}")
        print(f"SUPPLY PINS {'FAIL' if found else 'PASS'}: {args.model}")
        return 1 if found else 0
    with open(args.model, "w") as handle:
        handle.write(rewrite(text))
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ============================================================================
# bind_units.py : point glue instances at unit netlists
# ============================================================================
# The glue is synthesized with every unit as a black box. Each unit instance
# is retyped to its unit netlist here, after its parameters are checked
# against the unit list, because a unit netlist is built for one parameter
# set and carries no parameters of its own.

import argparse
import json
import re
import sys


def parameter_value(text):
    """Integer or string value of a unit-list parameter (plain or Verilog literal)."""
    text = text.strip().strip('"')
    literal = re.fullmatch(r"(?:\d+)?'([bdho])([0-9a-fA-F_]+)", text)
    if literal:
        base = {"b": 2, "d": 10, "h": 16, "o": 8}[literal.group(1)]
        return int(literal.group(2).replace("_", ""), base)
    if re.fullmatch(r"-?\d+", text):
        return int(text)
    return text


def netlist_value(value):
    """Integer or string value of a parameter in a Yosys JSON netlist."""
    if isinstance(value, int):
        return value
    if re.fullmatch(r"[01]+", value):
        return int(value, 2)
    return value.rstrip(" ")


def is_stub(cell_type, module):
    return cell_type == module or re.fullmatch(r"\$paramod(\$[0-9a-f]+)?\\" + re.escape(module) + r"(\\.*)?", cell_type)


def main():
    parser = argparse.ArgumentParser(description="Bind unit instances of a glue netlist to unit netlists.")
    parser.add_argument("glue", help="glue netlist (Yosys JSON)")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--unit", action="append", nargs=4, default=[],
                        metavar=("NAME", "MODULE", "INSTANCES", "PARAMS"),
                        help="unit, its module, its instances (space separated) and NAME=VALUE parameters")
    args = parser.parse_args()

    with open(args.glue) as handle:
        netlist = json.load(handle)
    if args.top not in netlist["modules"]:
        sys.exit(f"bind_units: top module {args.top} missing from {args.glue}")
    cells = netlist["modules"][args.top]["cells"]

    errors = []
    modules = set()
    reported = set()
    for name, module, instances, params in args.unit:
        modules.add(module)
        expected = {}
        for assignment in params.split():
            key, _, value = assignment.partition("=")
            expected[key] = parameter_value(value)
        if not instances.split():
            errors.append(f"unit {name} has no instance")
        for instance in instances.split():
            cell = cells.get(instance)
            if cell is None:
                errors.append(f"unit {name}: instance {instance} not found in {args.top}")
                continue
            if not is_stub(cell["type"], module):
                errors.append(f"unit {name}: instance {instance} is a {cell['type']}, not a {module}")
                continue
            found = {key: netlist_value(value) for key, value in cell.get("parameters", {}).items()}
            if found != expected:
                errors.append(f"unit {name}: instance {instance} has parameters {found}, unit list has {expected}")
                reported.add(instance)
                continue
            cell["type"] = f"unit_{name}"
            cell["parameters"] = {}

    for instance, cell in sorted(cells.items()):
        if instance not in reported and any(is_stub(cell["type"], module) for module in modules):
            errors.append(f"instance {instance} of {cell['type']} belongs to no unit")

    if errors:
        for error in errors:
            print(f"bind_units: FAIL: {error}", file=sys.stderr)
        sys.exit(1)

    with open(args.output, "w") as handle:
        json.dump(netlist, handle)


if __name__ == "__main__":
    main()

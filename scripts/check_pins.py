#!/usr/bin/env python3
# ============================================================================
# check_pins.py : LPF check against the pin plan and database
# ============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import pinplan  # noqa: E402

STATEMENT = {
    "LOCATE": re.compile(r'LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([A-Z]+[0-9]+)"'),
    "IOBUF": re.compile(r'IOBUF\s+PORT\s+"([^"]+)"((?:\s+[A-Z_]+=[A-Z0-9_.]+)+)'),
    "FREQUENCY": re.compile(r'FREQUENCY\s+(PORT|NET)\s+"([^"]+)"\s+([0-9]+(?:\.[0-9]+)?)\s+(MHZ|KHZ|HZ)'),
    "SYSCONFIG": re.compile(r'SYSCONFIG(?:\s+[A-Z_]+=[A-Z0-9_.]+)+'),
    "BLOCK": re.compile(r'BLOCK\s+(?:ASYNCPATHS|RESETPATHS)'),
}

UNIT_SCALE = {"MHZ": 1.0, "KHZ": 1.0e-3, "HZ": 1.0e-6}


# ----------------------------------------------------------------------------
# LPF reader
# ----------------------------------------------------------------------------

def read_lpf(path):
    """Statements of an LPF as (line, verb, match); unknown syntax is an error."""
    try:
        text = path.read_text()
    except OSError as error:
        raise ValueError(f"cannot read {path}: {error.strerror}")

    statements = []
    pending = ""
    start = 0
    for number, line in enumerate(text.splitlines(), 1):
        line = re.split(r"#|//", line, maxsplit=1)[0].strip()
        if not line:
            continue
        if not pending:
            start = number
        pending = f"{pending} {line}".strip()
        while ";" in pending:
            command, pending = pending.split(";", 1)
            command = command.strip()
            pending = pending.strip()
            verb = command.split()[0] if command else ""
            pattern = STATEMENT.get(verb)
            match = pattern.fullmatch(command) if pattern else None
            if match is None:
                raise ValueError(f"{path}:{start}: cannot parse '{command}'")
            statements.append((start, verb, match))
            start = number
    if pending:
        raise ValueError(f"{path}:{start}: statement without ';'")
    return statements


def netlist_ports(path):
    """Top-level port bits of a Yosys JSON netlist, named as nextpnr names them."""
    with open(path) as handle:
        modules = json.load(handle)["modules"]
    tops = [name for name, module in modules.items()
            if module.get("attributes", {}).get("top") in (1, "1", "00000000000000000000000000000001")]
    if len(tops) != 1:
        raise ValueError(f"{path}: expected one top module, found {len(tops)}")
    ports = set()
    for name, port in modules[tops[0]]["ports"].items():
        width = len(port["bits"])
        if width == 1 and not port.get("upto") and port.get("offset", 0) == 0 and "[" not in name:
            ports.add(name)
        else:
            offset = port.get("offset", 0)
            ports.update(f"{name}[{offset + bit}]" for bit in range(width))
    return ports


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def check(statements, package, netlist, problems):
    plan = pinplan.planned_ports()
    sites = {}
    iotypes = {}
    frequencies = {}

    for line, verb, match in statements:
        if verb == "LOCATE":
            sites.setdefault(match.group(1), []).append((line, match.group(2)))
        elif verb == "IOBUF":
            attrs = dict(item.split("=", 1) for item in match.group(2).split())
            if "IO_TYPE" not in attrs:
                problems.append(f"line {line}: IOBUF for {match.group(1)} has no IO_TYPE")
            iotypes.setdefault(match.group(1), []).append((line, attrs.get("IO_TYPE")))
        elif verb == "FREQUENCY":
            mhz = float(match.group(3)) * UNIT_SCALE[match.group(4)]
            frequencies.setdefault(match.group(2), []).append((line, mhz))

    # port list
    for name in sorted(set(sites) | set(iotypes)):
        if name not in plan:
            problems.append(f"{name}: not a top-level port of the plan")
    if netlist is not None:
        for name in sorted(netlist - set(plan)):
            problems.append(f"{name}: netlist port missing from the plan")
        for name in sorted(set(plan) - netlist):
            problems.append(f"{name}: planned port missing from the netlist")

    # one pin and one standard per port
    used = {}
    for name, (interface, direction, role) in plan.items():
        located = sites.get(name, [])
        if len(located) != 1:
            problems.append(f"{name}: {len(located)} LOCATE statements, expected exactly one")
            continue
        typed = iotypes.get(name, [])
        if len(typed) != 1:
            problems.append(f"{name}: {len(typed)} IOBUF statements, expected exactly one")
        line, ball = located[0]
        pin = package.pins.get(ball)
        if pin is None:
            problems.append(f"line {line}: {name} on {ball}, which is not a {pinplan.PACKAGE} I/O pin")
            continue
        iotype = typed[0][1] if len(typed) == 1 else None
        check_port(name, interface, direction, role, line, ball, pin, iotype, package, problems)

        claimed = [ball]
        if iotype == "LVDS" and package.complement(ball):
            claimed.append(package.complement(ball))
        for site in claimed:
            if site in used:
                problems.append(f"line {line}: {name} uses {site}, already taken by {used[site]}")
            else:
                used[site] = name

    # one VCCIO per bank
    standards = {}
    for name, ball in ((n, s[0][1]) for n, s in sites.items() if len(s) == 1 and n in iotypes):
        if ball in package.pins and iotypes[name][0][1]:
            standards.setdefault(package.pins[ball]["bank"], set()).add(iotypes[name][0][1])
    for bank, found in sorted(standards.items()):
        vccio = pinplan.BANK_VCCIO.get(bank)
        allowed = set(pinplan.VCCIO_STANDARDS.get(vccio, ()))
        if not found <= allowed:
            problems.append(f"bank {bank}: standards {', '.join(sorted(found))} do not share a "
                         f"VCCIO of {vccio or 'none'} V (allowed: {', '.join(sorted(allowed)) or 'none'})")

    # input clock constraints
    for name, mhz in pinplan.planned_frequencies().items():
        given = frequencies.get(name, [])
        if len(given) != 1:
            problems.append(f"{name}: {len(given)} FREQUENCY statements, expected exactly one")
        elif abs(given[0][1] - mhz) > 1e-6:
            problems.append(f"line {given[0][0]}: {name} constrained to {given[0][1]:g} MHz, plan is {mhz} MHz")
    for name in sorted(set(frequencies) - set(pinplan.planned_frequencies())):
        problems.append(f"{name}: FREQUENCY on a port or net that is not a planned input clock")


def check_port(name, interface, direction, role, line, ball, pin, iotype, package, problems):
    where = f"line {line}: {name} on {ball}"
    if pin["bank"] != interface["bank"]:
        problems.append(f"{where} is in bank {pin['bank']}, plan is bank {interface['bank']}")
    if iotype is not None and iotype != interface["iotype"]:
        problems.append(f"{where} has IO_TYPE={iotype}, plan is {interface['iotype']}")

    if interface["iotype"] == "LVDS":
        complement = package.complement(ball)
        if complement is None:
            problems.append(f"{where} ({pin['pio_name']}) is not the true pin of a differential pair")
        if pin["side"] not in ("left", "right"):
            problems.append(f"{where} is on the {pin['side']} side, LVDS needs a left or right bank")
        if direction == "out" and pin["pio"] != "A":
            problems.append(f"{where} ({pin['pio_name']}) is not on an A/B pair, no true LVDS driver")

    if role == "rx_clock" and not pin["function"].startswith(f"PCLKT{interface['bank']}_"):
        problems.append(f"{where} is not a PCLKT pin of bank {interface['bank']} "
                     f"(function '{pin['function'] or 'none'}')")
    if role == "fixed" and pin["function"] != interface["function"]:
        problems.append(f"{where} is not the {interface['function']} pin")


def main():
    parser = argparse.ArgumentParser(description="Check an LPF against the khardung-ice pin plan.")
    parser.add_argument("lpf", type=Path)
    parser.add_argument("--db", help="Trellis database root (default: $TRELLIS_DB or %s)" % pinplan.DEFAULT_DB)
    parser.add_argument("--netlist", type=Path, help="Yosys JSON netlist whose top ports must match the plan")
    args = parser.parse_args()

    try:
        package = pinplan.Package(pinplan.database_path(args.db))
        statements = read_lpf(args.lpf)
        netlist = netlist_ports(args.netlist) if args.netlist else None
    except (OSError, KeyError, ValueError) as error:
        print(f"check_pins: FAIL: {error}", file=sys.stderr)
        return 2

    problems = []
    check(statements, package, netlist, problems)
    if problems:
        for problem in problems:
            print(f"check_pins: FAIL: {problem}", file=sys.stderr)
        print(f"check_pins: {args.lpf}: {len(problems)} violation(s)", file=sys.stderr)
        return 1

    print(f"check_pins: {args.lpf}: {len(pinplan.planned_ports())} ports pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ============================================================================
# ooc_harness.py : registered timing harness around one unit
# ============================================================================
"""Write a harness that drives every input of a unit from a register and
folds its outputs into registers, so that out-of-context place and route
times the port paths of the unit against registered neighbours.

Each domain is given as CLOCK=MHZ[:PATTERN,...]. A port goes to the first
domain whose pattern matches its name; a domain without patterns takes the
rest. Clock ports themselves are the domains' clocks.
"""

import argparse
import fnmatch
import re
import sys
from pathlib import Path


class HarnessError(Exception):
    pass


def read_ports(stub, module):
    text = Path(stub).read_text()
    match = re.search(r"\bmodule\s+(\S+)\s*\(", text)
    if not match or match.group(1) != module:
        raise HarnessError(f"{stub}: module {module} not found")
    ports = []
    for direction, width, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):0\]\s+)?(\w+)\s*;",
                                              text, re.M):
        if direction == "inout":
            raise HarnessError(f"{stub}: inout port {name} cannot be harnessed")
        ports.append((direction, int(width) + 1 if width else 1, name))
    if not ports:
        raise HarnessError(f"{stub}: no ports parsed")
    return ports


def parse_domains(specs):
    domains = []
    for spec in specs:
        match = re.fullmatch(r"(\w+)=([0-9.]+)(?::(.*))?", spec)
        if not match:
            raise HarnessError(f"bad domain '{spec}', expected CLOCK=MHZ[:PATTERN,...]")
        patterns = match.group(3).split(",") if match.group(3) else []
        domains.append({"clock": match.group(1), "mhz": float(match.group(2)), "patterns": patterns,
                        "inputs": [], "outputs": []})
    if sum(1 for domain in domains if not domain["patterns"]) != 1:
        raise HarnessError("exactly one domain must take the remaining ports")
    return domains


def assign(ports, domains):
    clocks = {domain["clock"] for domain in domains}
    names = {name for _, _, name in ports}
    for clock in clocks:
        if clock not in names:
            raise HarnessError(f"clock {clock} is not a port of the unit")
    default = next(domain for domain in domains if not domain["patterns"])
    for direction, width, name in ports:
        if name in clocks:
            if direction != "input":
                raise HarnessError(f"clock {name} is not an input")
            continue
        target = default
        for domain in domains:
            if any(fnmatch.fnmatchcase(name, pattern) for pattern in domain["patterns"]):
                target = domain
                break
        target["inputs" if direction == "input" else "outputs"].append((width, name))


def write_harness(module, domains, output):
    lines = [f"module ooc_harness ("]
    ports = []
    for domain in domains:
        clock = domain["clock"]
        ports += [f"    input  wire {clock}", f"    input  wire {clock}_scan_in",
                  f"    output wire {clock}_scan_out"]
    lines.append(",\n".join(ports))
    lines.append(");")
    lines.append("")

    connections = []
    for domain in domains:
        clock = domain["clock"]
        total = sum(width for width, _ in domain["inputs"])
        if total:
            lines.append(f"    reg [{total}:0] {clock}_scan;")
            lines.append(f"    always @(posedge {clock}) {clock}_scan <= "
                         f"{{{clock}_scan[{total - 1}:0], {clock}_scan_in}};")
            offset = 0
            for width, name in domain["inputs"]:
                connections.append((name, f"{clock}_scan[{offset + width - 1}:{offset}]"))
                offset += width
        else:
            lines.append(f"    wire [0:0] {clock}_scan = {clock}_scan_in;")

        total = sum(width for width, _ in domain["outputs"])
        if total:
            lines.append(f"    wire [{total - 1}:0] {clock}_outputs;")
            offset = 0
            for width, name in domain["outputs"]:
                connections.append((name, f"{clock}_outputs[{offset + width - 1}:{offset}]"))
                offset += width
            lines.append(f"    ooc_fold #(.WIDTH({total + 1})) u_{clock}_fold (.clk({clock}), "
                         f".in({{{clock}_outputs, {clock}_scan[{sum(w for w, _ in domain['inputs'])}]}}), "
                         f".out({clock}_scan_out));")
        else:
            lines.append(f"    reg {clock}_last;")
            lines.append(f"    always @(posedge {clock}) {clock}_last <= "
                         f"{clock}_scan[{sum(w for w, _ in domain['inputs'])}];")
            lines.append(f"    assign {clock}_scan_out = {clock}_last;")
        lines.append("")
        connections.append((clock, clock))

    lines.append(f"    {module} u_unit (")
    lines.append(",\n".join(f"        .{name}({signal})" for name, signal in connections))
    lines.append("    );")
    lines.append("")
    lines.append("endmodule")
    Path(output).write_text("// Generated by flow/ooc_harness.py\n" + "\n".join(lines) + "\n")


def write_clocks(domains, output):
    rows = ["# Generated by flow/ooc_harness.py"]
    for domain in domains:
        rows.append(f"{domain['clock']} {domain['clock']} {domain['mhz']:g} script fmax")
    Path(output).write_text("\n".join(rows) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--stub", required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--harness", required=True)
    parser.add_argument("--clocks", required=True)
    parser.add_argument("domains", nargs="+")
    args = parser.parse_args()
    try:
        domains = parse_domains(args.domains)
        assign(read_ports(args.stub, args.module), domains)
        write_harness(args.module, domains, args.harness)
        write_clocks(domains, args.clocks)
    except (HarnessError, OSError) as error:
        print(f"ooc_harness: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

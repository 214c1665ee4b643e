#!/usr/bin/env python3
# ============================================================================
# hold_slack.py : worst hold slack per clock from nextpnr delays
# ============================================================================
"""Compute the hold slack of every registered input from the SDF that
nextpnr writes after routing, with the rules of its own timing analyser, and
check the arrivals against the analyser's detailed JSON report.

nextpnr-ecp5 0.11 computes hold slack but prints it only for violations and
writes none to its report. Its SDF holds the delays that the analyser uses:
every clock-to-output and combinational arc, the hold time of every
registered input and the routed delay of every net arc. The analyser takes a
single routed delay per arc, which the SDF writes as the maximum of its
triple, so that maximum is used for data and clock arcs alike."""

import argparse
import heapq
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

# Arrivals may differ from the analyser's by the rounding of the SDF (1 ps).
TOLERANCE_PS = 2.0

TOKEN = re.compile(r'\(|\)|"[^"]*"|[^\s()]+')
ESCAPE = re.compile(r"\\(.)")


class HoldError(Exception):
    pass


# ----------------------------------------------------------------------------
# SDF
# ----------------------------------------------------------------------------

def split_pin(text):
    """Cell and port of an SDF pin, split at the last unescaped divider."""
    index = len(text) - 1
    while index >= 0:
        if text[index] == "/" and (index == 0 or text[index - 1] != "\\"):
            return ESCAPE.sub(r"\1", text[:index]), ESCAPE.sub(r"\1", text[index + 1:])
        index -= 1
    raise HoldError(f"SDF pin without a cell: {text}")


def parse_tree(text):
    stack = [[]]
    for token in TOKEN.findall(text):
        if token == "(":
            stack.append([])
        elif token == ")":
            if len(stack) < 2:
                raise HoldError("SDF has an unbalanced ')'")
            node = stack.pop()
            stack[-1].append(node)
        else:
            stack[-1].append(token)
    if len(stack) != 1 or len(stack[0]) != 1 or not isinstance(stack[0][0], list):
        raise HoldError("SDF does not hold one DELAYFILE")
    return stack[0][0]


def triple(node):
    """(min, max) in ps of a rise or fall triple such as (827:902:978)."""
    if not isinstance(node, list) or len(node) != 1:
        raise HoldError(f"SDF delay is not a triple: {node}")
    values = node[0].split(":")
    if len(values) != 3:
        raise HoldError(f"SDF delay is not a triple: {node}")
    try:
        low, _, high = (float(value) for value in values)
    except ValueError:
        raise HoldError(f"SDF delay is not a triple: {node}")
    return low, high


def rise_fall(nodes):
    """Least minimum and greatest maximum over the rise and fall triples."""
    pairs = [triple(node) for node in nodes]
    if not pairs:
        raise HoldError("SDF arc without a delay")
    return min(pair[0] for pair in pairs), max(pair[1] for pair in pairs)


def read_sdf(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise HoldError(f"cannot read SDF {path}: {error.strerror}")
    tree = parse_tree(text)
    if tree[0] != "DELAYFILE":
        raise HoldError(f"{path}: not an SDF DELAYFILE")
    timescale = [node for node in tree[1:] if isinstance(node, list) and node[0] == "TIMESCALE"]
    if timescale != [["TIMESCALE", "1ps"]]:
        raise HoldError(f"{path}: expected TIMESCALE 1ps, found {timescale}")

    sdf = {"arcs": [], "wires": {}, "checks": [], "cells": 0}
    for cell in tree[1:]:
        if not isinstance(cell, list) or cell[0] != "CELL":
            continue
        sdf["cells"] += 1
        instance = None
        for field in cell[1:]:
            if field[0] == "INSTANCE":
                instance = ESCAPE.sub(r"\1", field[1]) if len(field) > 1 else ""
        if instance is None:
            raise HoldError(f"{path}: CELL without INSTANCE")
        for field in cell[1:]:
            if field[0] == "DELAY":
                for block in field[1:]:
                    if block[0] != "ABSOLUTE":
                        raise HoldError(f"{path}: unsupported delay block {block[0]}")
                    for arc in block[1:]:
                        if arc[0] == "INTERCONNECT":
                            source, sink = split_pin(arc[1]), split_pin(arc[2])
                            if sink in sdf["wires"]:
                                raise HoldError(f"{path}: two drivers for {sink[0]}.{sink[1]}")
                            sdf["wires"][sink] = (source, rise_fall(arc[3:])[1])
                        elif arc[0] == "IOPATH":
                            low, _ = rise_fall(arc[3:])
                            sdf["arcs"].append((instance, ESCAPE.sub(r"\1", arc[1]), ESCAPE.sub(r"\1", arc[2]), low))
                        else:
                            raise HoldError(f"{path}: unsupported delay statement {arc[0]} in {instance}")
            elif field[0] == "TIMINGCHECK":
                for check in field[1:]:
                    if check[0] != "SETUPHOLD":
                        raise HoldError(f"{path}: unsupported timing check {check[0]} in {instance}")
                    data, clock = check[1], check[2]
                    if not (isinstance(data, list) and isinstance(clock, list) and len(clock) == 2
                            and clock[0] in ("posedge", "negedge")):
                        raise HoldError(f"{path}: cannot parse SETUPHOLD of {instance}")
                    _, hold = triple(check[4])
                    sdf["checks"].append((instance, ESCAPE.sub(r"\1", data[1]), ESCAPE.sub(r"\1", clock[1]),
                                          clock[0], hold))
    if not sdf["checks"]:
        raise HoldError(f"{path}: no SETUPHOLD check, so no registered input")
    return sdf


# ----------------------------------------------------------------------------
# Analysis
# ----------------------------------------------------------------------------

def analyse(sdf):
    """Least arrival of every launch domain at every registered input, and the
    hold requirement of that input, as nextpnr's analyser forms them: the
    launch clock's routed delay to the register, clock-to-output and cell
    delays at their minimum and routed delays, against the capture clock's
    routed delay plus the hold time. Domains are named by clock driver and
    edge."""
    wires = sdf["wires"]

    # capture side of every check
    endpoints = {}
    clock_edge = {}
    for cell, data, clock, edge, hold in sdf["checks"]:
        wire = wires.get((cell, clock))
        if wire is None:
            raise HoldError(f"clock pin {cell}.{clock} has no routed net")
        driver, latency = wire
        domain = (driver, edge)
        key = (cell, data)
        if key in endpoints and endpoints[key][0] != domain:
            raise HoldError(f"{cell}.{data} is checked against two clocks")
        endpoints[key] = (domain, latency + hold, (cell, clock))
        if clock_edge.setdefault((cell, clock), edge) != edge:
            raise HoldError(f"{cell}.{clock} clocks inputs on both edges")

    # graph of net and cell arcs
    fanout = defaultdict(list)
    for sink, (source, delay) in wires.items():
        fanout[source].append((sink, delay))
    # A read port clock without registered inputs of its own (the CLKB of a
    # DP16KD in pseudo dual-port mode) is known by its net, which clocks
    # checked inputs elsewhere, and takes the edge of those.
    clock_nets = defaultdict(set)
    for (cell, clock), edge in clock_edge.items():
        clock_nets[wires[(cell, clock)][0]].add(edge)

    starts = defaultdict(list)
    for cell, source, target, low in sdf["arcs"]:
        wire = wires.get((cell, source))
        edge = clock_edge.get((cell, source))
        if edge is None and wire is not None and len(clock_nets.get(wire[0], ())) == 1:
            edge = next(iter(clock_nets[wire[0]]))
        if edge is not None:
            driver, latency = wire
            starts[(driver, edge)].append(((cell, target), latency + low, (cell, source)))
        else:
            fanout[(cell, source)].append(((cell, target), low))

    # least arrival per launch domain
    arrivals = defaultdict(dict)
    for domain, points in starts.items():
        best = {}
        origin = {}
        queue = []
        for pin, arrival, clock_pin in points:
            if arrival < best.get(pin, float("inf")):
                best[pin] = arrival
                origin[pin] = clock_pin[0]
                heapq.heappush(queue, (arrival, pin))
        while queue:
            arrival, pin = heapq.heappop(queue)
            if arrival > best[pin]:
                continue
            for target, delay in fanout.get(pin, ()):
                if target in clock_edge:
                    continue
                if arrival + delay < best.get(target, float("inf")):
                    best[target] = arrival + delay
                    origin[target] = origin[pin]
                    heapq.heappush(queue, (arrival + delay, target))
        for key in endpoints:
            if key in best:
                arrivals[key][domain] = (best[key], origin[key])
    return endpoints, arrivals


def name_domains(endpoints, report):
    """Clock names of the domains, from the capture events of the analyser's
    detailed report."""
    names = {}
    for net in report["detailed_net_timings"]:
        for sink in net["endpoints"]:
            key = (sink["cell"], sink["port"])
            if key not in endpoints or not sink["event"].startswith(("posedge ", "negedge ")):
                continue
            edge, clock = sink["event"].split(" ", 1)
            domain = endpoints[key][0]
            if domain[1] != edge:
                raise HoldError(f"{key[0]}.{key[1]}: SDF edge {domain[1]}, report edge {edge}")
            if names.setdefault(domain, clock) != clock:
                raise HoldError(f"clock driver {domain[0][0]}.{domain[0][1]} named {names[domain]} and {clock}")
    return names


def compare(endpoints, arrivals, names, report):
    """Arrivals that differ from the analyser's, over the endpoints of nets
    whose sinks all have one launch domain."""
    by_name = {f"{domain[1]} {name}": domain for domain, name in names.items()}
    checked = 0
    differences = []
    for net in report["detailed_net_timings"]:
        launch = by_name.get(net["event"])
        counts = defaultdict(int)
        for sink in net["endpoints"]:
            counts[(sink["cell"], sink["port"], sink["event"])] += 1
        for sink in net["endpoints"]:
            key = (sink["cell"], sink["port"])
            if key not in endpoints or launch is None or counts[(*key, sink["event"])] != 1:
                continue
            checked += 1
            ours = arrivals.get(key, {}).get(launch)
            theirs = sink["delay"][0] * 1000.0
            if ours is None or abs(ours[0] - theirs) > TOLERANCE_PS:
                differences.append((key, theirs, None if ours is None else ours[0]))
    return checked, differences


def hold_slacks(sdf_path, report):
    """Worst hold slack per capture clock, as rows (clock, slack ns, endpoint,
    launching cell, endpoints checked), with the comparison of arrivals."""
    if "detailed_net_timings" not in report:
        raise HoldError("the report has no detailed_net_timings (run nextpnr with --detailed-timing-report)")
    sdf = read_sdf(sdf_path)
    endpoints, arrivals = analyse(sdf)
    names = name_domains(endpoints, report)

    worst = {}
    counts = defaultdict(int)
    unchecked = 0
    for key, (domain, required, _) in endpoints.items():
        for launch, (arrival, origin) in arrivals.get(key, {}).items():
            if launch != domain:
                # nextpnr checks hold only inside one clock edge or between
                # clocks that it finds related
                if launch[0] == domain[0]:
                    unchecked += 1
                continue
            if domain not in names:
                raise HoldError(f"no clock name for the driver of {key[0]}.{key[1]}")
            slack = (arrival - required) / 1000.0
            counts[domain] += 1
            if domain not in worst or slack < worst[domain][0]:
                worst[domain] = (slack, f"{key[0]}.{key[1]}", origin)

    checked, differences = compare(endpoints, arrivals, names, report)
    rows = [(names[domain], f"{domain[1]}", slack, endpoint, origin, counts[domain])
            for domain, (slack, endpoint, origin) in sorted(worst.items(), key=lambda item: names[item[0]])]
    return {"rows": rows, "checked": checked, "differences": differences, "opposite_edge": unchecked,
            "cells": sdf["cells"]}


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("sdf")
    parser.add_argument("report", help="nextpnr JSON report written with --detailed-timing-report")
    args = parser.parse_args()
    try:
        report = json.loads(Path(args.report).read_text())
        result = hold_slacks(args.sdf, report)
    except (OSError, ValueError, HoldError) as error:
        print(f"hold_slack: FAIL: {error}", file=sys.stderr)
        return 2
    print(f"{'Clock':<36}  {'Edge':<7}  {'Hold ns':>8}  {'Inputs':>7}  Endpoint")
    for clock, edge, slack, endpoint, origin, count in result["rows"]:
        print(f"{clock:<36}  {edge:<7}  {slack:8.3f}  {count:7d}  {endpoint} (from {origin})")
    print(f"arrivals compared with the analyser: {result['checked']}, differing: {len(result['differences'])}")
    for key, theirs, ours in result["differences"][:10]:
        print(f"  {key[0]}.{key[1]}: analyser {theirs:.0f} ps, SDF {ours} ps")
    return 1 if result["differences"] or any(row[2] <= 0 for row in result["rows"]) else 0


if __name__ == "__main__":
    sys.exit(main())

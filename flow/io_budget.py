#!/usr/bin/env python3
# ============================================================================
# io_budget.py : routed figures of the external interfaces and crossings
# ============================================================================
# nextpnr-ecp5 0.11 writes no delay for the I/O buffers or for the
# clock-to-output of the I/O registers, and gives the primary and edge clock
# networks zero delay. The cell figures are therefore taken from the Trellis
# timing database at the run's speed grade and printed apart from the routed
# ones.

import argparse
import json
import os
import re
import sys
from collections import defaultdict
from pathlib import Path


class BudgetError(Exception):
    pass


# ----------------------------------------------------------------------------
# Log and report
# ----------------------------------------------------------------------------
CROSS_DELAY = re.compile(r"Info: Max delay (posedge|negedge) (\S+)\s+-> (posedge|negedge) (\S+)\s*:\s+(-?[0-9.]+) ns$")
OUTPUT_DELAY = re.compile(r"Info: Max delay (posedge|negedge) (\S+)\s+-> <async>\s*:\s+(-?[0-9.]+) ns$")


def clock_net(name):
    name = re.sub(r"^\$glbnet\$", "", name)
    return re.sub(r"\$TRELLIS_IO_IN$", "", name)


def read_log(path):
    try:
        lines = Path(path).read_text(errors="replace").splitlines()
    except OSError as error:
        raise BudgetError(f"cannot read log {path}: {error.strerror}")
    if not any(line.startswith("Info: Program finished normally.") for line in lines):
        raise BudgetError(f"{path}: nextpnr did not finish (no 'Program finished normally')")
    routed = [index for index, line in enumerate(lines) if line.startswith("Info: Routing complete.")]
    if not routed:
        raise BudgetError(f"{path}: no routing section")
    delays = {}
    for line in lines[routed[-1]:]:
        if not line.startswith("Info: Max delay"):
            continue
        if line.split("->")[0].strip().endswith("<async>"):
            continue
        match = OUTPUT_DELAY.match(line)
        if match:
            delays[(clock_net(match.group(2)), "<async>")] = float(match.group(3))
            continue
        match = CROSS_DELAY.match(line)
        if not match:
            raise BudgetError(f"{path}: cannot parse delay line '{line}'")
        delays[(clock_net(match.group(2)), clock_net(match.group(4)))] = float(match.group(5))
    return delays


def read_report(path):
    try:
        report = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        raise BudgetError(f"cannot read report {path}: {error}")
    if "fmax" not in report:
        raise BudgetError(f"{path}: no 'fmax' section")
    return report


def read_clock_table(path):
    names = {}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise BudgetError(f"cannot read clock table {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        fields = line.split("#", 1)[0].split()
        if not fields:
            continue
        if len(fields) != 5:
            raise BudgetError(f"{path}:{number}: cannot parse clock table line '{line.strip()}'")
        names[fields[1]] = (fields[0], 1000.0 / float(fields[2]))
    return names


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def read_netlist(path):
    try:
        design = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        raise BudgetError(f"cannot read routed netlist {path}: {error}")
    modules = [module for module in design.get("modules", {}).values()
               if module.get("settings", {}).get("route")]
    if len(modules) != 1:
        raise BudgetError(f"{path}: no routed top module")
    top = modules[0]
    for section in ("ports", "cells", "netnames"):
        if section not in top:
            raise BudgetError(f"{path}: no '{section}' section")
    speed = top["settings"].get("arch.speed")
    if not speed:
        raise BudgetError(f"{path}: no speed grade in the settings")

    names = defaultdict(list)
    for name, net in top["netnames"].items():
        for bit in net["bits"]:
            names[bit].append(name)

    # every bit of a top-level port is the B pin of exactly one pad
    pads = {}
    for cell_name, cell in top["cells"].items():
        if cell["type"] == "TRELLIS_IO" and "B" in cell["connections"]:
            pads[cell["connections"]["B"][0]] = cell_name
    ports = {}
    for port, info in top["ports"].items():
        for index, bit in enumerate(info["bits"]):
            label = port if len(info["bits"]) == 1 else f"{port}[{index}]"
            if bit not in pads:
                raise BudgetError(f"{path}: port {label} has no pad")
            ports[label] = (port, info["direction"], pads[bit])
    return {"cells": top["cells"], "ports": ports, "names": names, "speed": speed.strip()}


def net_name(netlist, pin, preferred):
    cell = netlist["cells"].get(pin[0])
    if cell is None or pin[1] not in cell["connections"]:
        return f"{pin[0]}.{pin[1]}"
    candidates = netlist["names"].get(cell["connections"][pin[1]][0], [])
    for name in candidates:
        if clock_net(name) in preferred:
            return clock_net(name)
    plain = sorted((name for name in candidates if not name.startswith("$")), key=len)
    return clock_net(plain[0] if plain else min(candidates, key=len, default=f"{pin[0]}.{pin[1]}"))


# ----------------------------------------------------------------------------
# SDF
# ----------------------------------------------------------------------------
SDF_HEADER = re.compile(r'\((?:DELAYFILE|SDFVERSION ".*"\)|DESIGN ".*"\)|VENDOR ".*"\)|PROGRAM ".*"\)'
                        r'|VERSION ".*"\)|DIVIDER /\)|CELL|DELAY|ABSOLUTE|TIMINGCHECK)$')
SDF_TIMESCALE = re.compile(r"\(TIMESCALE (\S+)\)$")
SDF_CELLTYPE = re.compile(r'\(CELLTYPE "([^"]*)"\)$')
SDF_INSTANCE = re.compile(r"\(INSTANCE ?(.*)\)$")
SDF_IOPATH = re.compile(r"\(IOPATH (\S+) (\S+) \((\S+)\) \((\S+)\)\)$")
SDF_WIRE = re.compile(r"\(INTERCONNECT (\S+) (\S+) \((\S+)\) \((\S+)\)\)$")
SDF_CHECK = re.compile(r"\(SETUPHOLD \((posedge|negedge) (\S+)\) \((posedge|negedge) (\S+)\) \((\S+)\) \((\S+)\)\)$")
ESCAPE = re.compile(r"\\(.)")


def unescape(text):
    return ESCAPE.sub(r"\1", text)


def split_pin(text):
    index = len(text) - 1
    while index > 0:
        if text[index] == "/" and text[index - 1] != "\\":
            return unescape(text[:index]), unescape(text[index + 1:])
        index -= 1
    raise BudgetError(f"SDF pin without a cell: {text}")


def span(*triples):
    """Least minimum and greatest maximum of SDF triples, in ns."""
    low, high = [], []
    for text in triples:
        values = text.split(":")
        if len(values) != 3:
            raise BudgetError(f"SDF delay is not a triple: {text}")
        try:
            low.append(float(values[0]))
            high.append(float(values[2]))
        except ValueError:
            raise BudgetError(f"SDF delay is not a triple: {text}")
    return min(low) / 1000.0, max(high) / 1000.0


def read_sdf(path):
    sdf = {"wires": {}, "arcs": defaultdict(list), "checks": {}, "types": {}}
    instance = None
    try:
        handle = open(path)
    except OSError as error:
        raise BudgetError(f"cannot read SDF {path}: {error.strerror}")
    with handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            if not line or line == ")" or SDF_HEADER.match(line):
                continue
            match = SDF_TIMESCALE.match(line)
            if match:
                if match.group(1) != "1ps":
                    raise BudgetError(f"{path}: expected TIMESCALE 1ps, found {match.group(1)}")
                sdf["timescale"] = True
                continue
            match = SDF_CELLTYPE.match(line)
            if match:
                cell_type = match.group(1)
                continue
            match = SDF_INSTANCE.match(line)
            if match:
                instance = unescape(match.group(1).strip())
                sdf["types"][instance] = cell_type
                continue
            match = SDF_WIRE.match(line)
            if match:
                sink = split_pin(match.group(2))
                if sink in sdf["wires"]:
                    raise BudgetError(f"{path}:{number}: two drivers for {sink[0]}.{sink[1]}")
                sdf["wires"][sink] = (split_pin(match.group(1)), *span(match.group(3), match.group(4)))
                continue
            match = SDF_IOPATH.match(line)
            if match:
                # nextpnr repeats clock-buffer arcs in its top cell, which has no instance name
                if instance:
                    sdf["arcs"][instance].append((unescape(match.group(1)), unescape(match.group(2)),
                                                  *span(match.group(3), match.group(4))))
                continue
            match = SDF_CHECK.match(line)
            if match:
                key = (instance, unescape(match.group(2)))
                setup = span(match.group(5))[1]
                hold = span(match.group(6))[1]
                clock = (unescape(match.group(4)), match.group(3))
                if key in sdf["checks"]:
                    old = sdf["checks"][key]
                    if old[0] != clock:
                        raise BudgetError(f"{path}:{number}: {key[0]}.{key[1]} checked against two clocks")
                    setup, hold = max(setup, old[1]), max(hold, old[2])
                sdf["checks"][key] = (clock, setup, hold)
                continue
            raise BudgetError(f"{path}:{number}: cannot parse SDF line '{line}'")
    if "timescale" not in sdf:
        raise BudgetError(f"{path}: no TIMESCALE")
    if not sdf["checks"]:
        raise BudgetError(f"{path}: no SETUPHOLD check")
    return sdf


# ----------------------------------------------------------------------------
# Trellis cell database
# ----------------------------------------------------------------------------

def find_database(given):
    named = given or os.environ.get("TRELLIS_DB")
    candidates = [named] if named else ["/usr/local/share/trellis/database", "/usr/share/trellis/database"]
    for candidate in candidates:
        if (Path(candidate) / "ECP5" / "timing").is_dir():
            return Path(candidate)
    raise BudgetError(f"no Trellis timing database in {' or '.join(candidates)}")


class CellDatabase:
    def __init__(self, root, speed):
        path = root / "ECP5" / "timing" / f"speed_{speed}" / "cells.json"
        try:
            self.cells = json.loads(path.read_text())
        except (OSError, ValueError) as error:
            raise BudgetError(f"cannot read cell timing {path}: {error}")
        self.path = path

    def arc(self, cell, source, target):
        for entry in self.cells.get(cell, []):
            if entry["type"] == "IOPath" and entry["from_pin"] == source and entry["to_pin"] == target:
                values = entry["rising"] + entry["falling"]
                return min(values) / 1000.0, max(values) / 1000.0
        raise BudgetError(f"{self.path}: no {source} -> {target} arc for {cell}")

    def check(self, cell, pin, clock):
        for entry in self.cells.get(cell, []):
            if entry["type"] == "SetupHold" and entry["pin"] == pin and entry["clock"][1] == clock:
                return max(entry["setup"]) / 1000.0, max(entry["hold"]) / 1000.0
        raise BudgetError(f"{self.path}: no {pin} check against {clock} for {cell}")


# ----------------------------------------------------------------------------
# Timing graph
# ----------------------------------------------------------------------------
CLOCK_BUFFERS = {"DCCA", "ECLKSYNCB", "TRELLIS_ECLKBUF", "CLKDIVF", "ECLKBRIDGECS"}
CONSTANT_DRIVERS = {"$PACKER_VCC", "$PACKER_GND"}


class Timing:
    def __init__(self, sdf, netlist, database, preferred):
        self.sdf = sdf
        self.netlist = netlist
        self.database = database
        self.preferred = preferred
        self.clock_pins = {(cell, clock[0]) for (cell, _), (clock, _, _) in sdf["checks"].items()}
        self.fanout = defaultdict(list)
        self.into = defaultdict(list)
        for sink, (source, low, high) in sdf["wires"].items():
            self.fanout[source].append((sink, low, high))
            self.into[sink[0]].append((sink, source))
        self.launches = []
        for cell, arcs in sdf["arcs"].items():
            for source, target, low, high in arcs:
                if (cell, source) in self.clock_pins:
                    self.launches.append(((cell, source), (cell, target), low, high, "SDF"))
                else:
                    self.fanout[(cell, source)].append(((cell, target), low, high))

        # LUT RAM reads its storage combinationally, which nextpnr does not
        # time, so the write clock launches each RAM output with the
        # database's write-clock-to-output delay.
        ram_delay = database.arc("SDPRAME", "WCK", "F0")
        self.ram_cells = set()
        for (cell, clock) in self.clock_pins:
            if clock == "WCK" and any(target == "F" for _, target, _, _ in sdf["arcs"].get(cell, [])):
                self.launches.append(((cell, "WCK"), (cell, "F"), *ram_delay, "database"))
                self.ram_cells.add(cell)

    def domain(self, clock_pin):
        wire = self.sdf["wires"].get(clock_pin)
        if wire is None:
            raise BudgetError(f"clock pin {clock_pin[0]}.{clock_pin[1]} has no routed net")
        return net_name(self.netlist, wire[0], self.preferred)

    def clock_arrival(self, pin):
        """Routed delay from the clock's source to a clock pin, following
        clock buffers, as (min, max, source pin, unmodelled cells)."""
        low = high = 0.0
        unmodelled = []
        while True:
            wire = self.sdf["wires"].get(pin)
            if wire is None:
                return low, high, pin, unmodelled
            source, wire_low, wire_high = wire
            low, high = low + wire_low, high + wire_high
            cell_type = self.sdf["types"].get(source[0], "")
            if cell_type not in CLOCK_BUFFERS:
                return low, high, source, unmodelled
            arcs = [arc for arc in self.sdf["arcs"].get(source[0], []) if arc[1] == source[1]]
            if arcs:
                low, high = low + min(arc[2] for arc in arcs), high + max(arc[3] for arc in arcs)
            else:
                unmodelled.append(cell_type)
            inputs = [sink for sink, driver in self.into[source[0]] if driver[0] not in CONSTANT_DRIVERS]
            if len(inputs) != 1:
                return low, high, source, unmodelled
            pin = inputs[0]

    def propagate(self, starts):
        """Least and greatest arrival of every start group at every pin, in
        topological order of the combinational graph. starts maps a group to
        a list of (pin, min, max, origin)."""
        indegree = defaultdict(int)
        for source, sinks in self.fanout.items():
            for sink, _, _ in sinks:
                indegree[sink] += 1
        order = [pin for pin in self.fanout if indegree[pin] == 0]
        arrivals = defaultdict(dict)
        for group, points in starts.items():
            for pin, low, high, origin in points:
                old = arrivals[pin].get(group)
                if old is None:
                    arrivals[pin][group] = [low, high, origin]
                else:
                    if low < old[0]:
                        old[0] = low
                    if high > old[1]:
                        old[1], old[2] = high, origin
        while order:
            pin = order.pop()
            here = arrivals.get(pin)
            for sink, low, high in self.fanout.get(pin, ()):
                if here:
                    there = arrivals[sink]
                    for group, (arrival_low, arrival_high, origin) in here.items():
                        old = there.get(group)
                        if old is None:
                            there[group] = [arrival_low + low, arrival_high + high, origin]
                        else:
                            if arrival_low + low < old[0]:
                                old[0] = arrival_low + low
                            if arrival_high + high > old[1]:
                                old[1], old[2] = arrival_high + high, origin
                indegree[sink] -= 1
                if indegree[sink] == 0:
                    order.append(sink)
        stuck = [pin for pin, count in indegree.items() if count > 0]
        if stuck:
            raise BudgetError(f"combinational loop through {stuck[0][0]}.{stuck[0][1]}")
        return arrivals

    def clock_domains(self):
        starts = defaultdict(list)
        for clock_pin, pin, low, high, _ in self.launches:
            starts[self.domain(clock_pin)].append((pin, low, high, clock_pin[0]))
        return starts


# ----------------------------------------------------------------------------
# Pads and I/O registers
# ----------------------------------------------------------------------------

def pad_cell(netlist, label):
    if label not in netlist["ports"]:
        raise BudgetError(f"the routed design has no port {label}")
    return netlist["ports"][label][2]


def io_type(netlist, pad):
    attributes = netlist["cells"][pad]["attributes"]
    if "IO_TYPE" not in attributes:
        raise BudgetError(f"pad {pad} has no IO_TYPE")
    return attributes["IO_TYPE"].strip()


def io_logic(netlist, sdf, pad, pin):
    """I/O logic cell driving the pad's IOLDO or IOLTO pin, if any."""
    wire = sdf["wires"].get((pad, pin))
    if wire is None:
        return None, None
    cell = wire[0][0]
    if netlist["cells"].get(cell, {}).get("type") not in ("IOLOGIC", "SIOLOGIC"):
        return None, None
    return cell, wire


def io_mode(netlist, cell, path):
    parameters = netlist["cells"][cell]["parameters"]
    mode = parameters.get("MODE", "").strip()
    if path == "output":
        if mode == "IREG_OREG" and parameters.get("OUTREG.OUTREGMODE", "").strip() == "FF":
            return "OREG", "CLK"
        if mode == "IDDRX1_ODDRX1":
            return "ODDRX1F", "CLK"
        if mode == "ODDRXN" and parameters.get("ODDRXN.MODE", "").strip() == "ODDRX2":
            return "ODDRX2F", "ECLK"
    elif path == "tristate":
        if parameters.get("TSREG.OUTREGMODE", "").strip() == "FF":
            return "TSREG", "CLK"
    elif path == "input":
        if mode == "IREG_OREG" and parameters.get("FF.INREGMODE", "").strip() == "FF":
            return "IREG", "CLK"
        if mode == "IDDRXN" and parameters.get("IDDRXN.MODE", "").strip() == "IDDRX2":
            return "IDDRX2F", "ECLK"
    raise BudgetError(f"{cell}: unsupported I/O register mode {mode} for the {path} path")


def output_at_pad(timing, label, pin="IOLDO"):
    """Clock pin of the I/O register and the delay from that clock pin to the
    pad, as the clock arrival and the register-to-pad (min, max)."""
    netlist, sdf, database = timing.netlist, timing.sdf, timing.database
    pad = pad_cell(netlist, label)
    cell, wire = io_logic(netlist, sdf, pad, pin)
    if cell is None:
        raise BudgetError(f"port {label} has no register in its I/O cell")
    mode, clock = io_mode(netlist, cell, "output" if pin == "IOLDO" else "tristate")
    out = {"IOLDO": "IOLDO", "IOLTO": "IOLTO"}[pin]
    register = database.arc(f"IOLOGIC:MODE={mode}", clock, out)
    buffer = database.arc(f"PIO:IOTYPE={io_type(netlist, pad)}", "PADDO" if pin == "IOLDO" else "PADDT", "PAD")
    arrival = timing.clock_arrival((cell, clock))
    return {"cell": cell, "mode": mode, "clock": arrival, "domain": timing.domain((cell, clock)),
            "register": register, "wire": (wire[1], wire[2]), "buffer": buffer,
            "pad": (arrival[0] + register[0] + wire[1] + buffer[0], arrival[1] + register[1] + wire[2] + buffer[1])}


def input_from_pad(timing, label):
    """Pad to I/O input register, and the register's clock arrival and its
    setup and hold from the database."""
    netlist, sdf, database = timing.netlist, timing.sdf, timing.database
    pad = pad_cell(netlist, label)
    wire = [(sink, low, high) for sink, low, high in timing.fanout.get((pad, "O"), ())]
    cells = [sink[0] for sink, _, _ in wire if netlist["cells"].get(sink[0], {}).get("type") in ("IOLOGIC", "SIOLOGIC")]
    if len(cells) != 1:
        raise BudgetError(f"port {label} has no register in its I/O cell")
    cell = cells[0]
    mode, clock = io_mode(netlist, cell, "input")
    path = [0.0, 0.0]
    for sink, low, high in wire:
        if sink[0] == cell:
            path = [low, high]
    # the input delay element, where used, is routed from INDD to DI
    inner = sdf["wires"].get((cell, "DI"), (None, 0.0, 0.0))
    buffer = database.arc(f"PIO:IOTYPE={io_type(netlist, pad)}", "PAD", "PADDI")
    setup, hold = database.check(f"IOLOGIC:MODE={mode}", "DI", clock)
    arrival = timing.clock_arrival((cell, clock))
    data = (buffer[0] + path[0] + inner[1], buffer[1] + path[1] + inner[2])
    return {"cell": cell, "mode": mode, "buffer": buffer, "data": data, "clock": arrival,
            "domain": timing.domain((cell, clock)), "setup": setup, "hold": hold}


def pad_clock(timing, label):
    """Delay from a clock pad to the pad's input buffer output, as the
    database figure, for clock arrivals whose source is that pad."""
    netlist = timing.netlist
    pad = pad_cell(netlist, label)
    return pad, timing.database.arc(f"PIO:IOTYPE={io_type(netlist, pad)}", "PAD", "PADDI")


def group_ports(netlist, stem):
    labels = [label for label, (port, _, _) in netlist["ports"].items() if port == stem]
    if not labels:
        raise BudgetError(f"the routed design has no port {stem}")
    return sorted(labels, key=lambda label: int(re.sub(r"\D", "", label) or 0))


def figure(pair):
    return f"{pair[0]:.3f} to {pair[1]:.3f}"


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    lines = ["  ".join(f"{str(cell):<{width}}" for cell, width in zip(header, widths)).rstrip()]
    lines.append("  ".join("-" * width for width in widths))
    lines += ["  ".join(f"{str(cell):<{width}}" for cell, width in zip(row, widths)).rstrip() for row in rows]
    return ["  " + line for line in lines]


# ----------------------------------------------------------------------------
# SRAM
# ----------------------------------------------------------------------------
SRAM_OUTPUTS = (("sram_addr", "IOLDO"), ("sram_ce_n", "IOLDO"), ("sram_we_n", "IOLDO"), ("sram_bw_n", "IOLDO"),
                ("sram_adv_ld", "IOLDO"), ("sram_oe_n", "IOLDO"), ("sram_dq", "IOLDO"), ("sram_dq", "IOLTO"))


# Assumed part, board and clock figures of the SRAM budget (min, max) in ns
SRAM_ASSUMED = {
    "t_S":   (1.5, 1.5),    # SRAM setup of address, control and data
    "t_H":   (0.5, 0.5),    # SRAM hold
    "t_KQ":  (1.5, 3.5),    # SRAM clock to data out
    "t_KQX": (1.5, 3.5),    # SRAM data out hold
    "t_BD":  (0.3, 0.8),    # board trace, each way
    "t_BS":  (0.0, 0.2),    # board skew between sram_clk and any other SRAM line
    "t_CK":  (0.0, 0.2),    # skew of the clk_sram primary clock between SRAM I/O registers
    "t_PO":  (0.0, 0.1),    # skew of the forwarding clock against clk_sram, with the PLL's phase error
}
# a margin below the assumed skews t_CK and t_BS together is thin
SRAM_MIN_MARGIN = 0.4
CAPTURE_EDGE = 4


PLL_DEFAULTS = {"DIV": 8, "CPHASE": 0, "FPHASE": 0}


def pll_value(text):
    text = str(text).strip()
    return int(text, 2) if len(text) > 8 and set(text) <= {"0", "1"} else int(text)


def pll_phase(netlist, lead_net, base_net, base_period):
    """Phase of one PLL output against another of the same PLL, in ns, from
    the divider and phase settings in the routed netlist."""
    if lead_net == base_net:
        return 0.0
    for name, cell in netlist["cells"].items():
        if cell["type"] != "EHXPLLL":
            continue
        outputs = {}
        for port in ("CLKOP", "CLKOS", "CLKOS2", "CLKOS3"):
            for bit in cell["connections"].get(port, []):
                for net in netlist["names"].get(bit, []):
                    outputs[clock_net(net)] = port
        if lead_net in outputs and base_net in outputs:
            # a setting left out of the netlist has the primitive's default
            parameters = cell["parameters"]

            def setting(port, field):
                return pll_value(parameters.get(f"{port}_{field}", PLL_DEFAULTS[field]))

            lead, base = outputs[lead_net], outputs[base_net]
            divider = setting(base, "DIV")
            if setting(lead, "DIV") != divider:
                raise BudgetError(f"{name}: {lead} and {base} have different dividers")
            steps = [setting(port, "CPHASE") * 8 + setting(port, "FPHASE") for port in (lead, base)]
            return (steps[0] - steps[1]) / 8.0 * base_period / divider
    raise BudgetError(f"no PLL drives both {lead_net} and {base_net}")


def sram_margins(clock, outputs, enables, inputs, period, phase, separate):
    """Margins of the SRAM budget with every assumed figure at the end of its
    range that hurts, and at the other end."""
    rows = []

    def margin(name, worst, best, need):
        rows.append((name, worst - need, best - need))

    low = {key: pair[0] for key, pair in SRAM_ASSUMED.items()}
    high = {key: pair[1] for key, pair in SRAM_ASSUMED.items()}
    c_min, c_max = clock["pad"][0] + phase, clock["pad"][1] + phase
    a_min = min(item["pad"][0] for item in outputs + enables)
    a_max = max(item["pad"][1] for item in outputs + enables)
    d_min = min(item["data"][0] for item in inputs)
    d_max = max(item["data"][1] for item in inputs)
    arrival_min = min(item["clock"][0] for item in inputs)
    arrival_max = max(item["clock"][1] for item in inputs)
    setup = max(item["setup"] for item in inputs)
    hold = max(item["hold"] for item in inputs)
    capture = CAPTURE_EDGE - 1

    # the forwarding clock skews against clk_sram only when it is another net
    if not separate:
        low["t_PO"] = high["t_PO"] = 0.0

    def skew(ends):
        return ends["t_BS"] + ends["t_CK"] + ends["t_PO"]

    margin("Address, control and write data setup at the SRAM",
           period / 2 + c_min - a_max - skew(high), period / 2 + c_max - a_min - skew(low), high["t_S"])
    margin("Address, control and write data hold at the SRAM",
           period / 2 + a_min - c_max - skew(high), period / 2 + a_max - c_min - skew(low), high["t_H"])
    late = period / 2 + c_max + period + 2 * high["t_BD"] + high["t_KQ"] + d_max
    early = period / 2 + c_min + period + 2 * low["t_BD"] + low["t_KQ"] + d_min
    margin(f"Read data setup at the FPGA, edge {CAPTURE_EDGE}",
           capture * period + arrival_min - late - high["t_CK"] - high["t_PO"],
           capture * period + arrival_max - early - low["t_CK"] - low["t_PO"], setup)
    gone = period / 2 + c_min + 2 * period + 2 * low["t_BD"] + low["t_KQX"] + d_min
    stays = period / 2 + c_max + 2 * period + 2 * high["t_BD"] + high["t_KQX"] + d_max
    margin(f"Read data hold at the FPGA, edge {CAPTURE_EDGE}",
           gone - capture * period - arrival_max - high["t_CK"] - high["t_PO"],
           stays - capture * period - arrival_min - low["t_CK"] - low["t_PO"], hold)
    return rows


def sram_section(timing, clocks):
    netlist = timing.netlist
    clock = output_at_pad(timing, "sram_clk")
    out = ["SRAM (clk_sram launches at its I/O registers; pad delays in ns)"]
    rows = [("sram_clk", 1, clock["mode"], figure(clock["clock"][:2]), figure(clock["register"]),
             figure(clock["wire"]), figure(clock["buffer"]), figure(clock["pad"]), "-")]
    spread = []
    base = None
    outputs, enables = [], []
    for stem, pin in SRAM_OUTPUTS:
        figures = [output_at_pad(timing, label, pin) for label in group_ports(netlist, stem)]
        (enables if pin == "IOLTO" else outputs).extend(figures)
        for item in figures:
            base = base or item["domain"]
            if item["domain"] != base:
                raise BudgetError(f"{item['cell']} is clocked by {item['domain']}, {figures[0]['cell']} by {base}")
        low = min(item["pad"][0] for item in figures)
        high = max(item["pad"][1] for item in figures)
        spread.append((low, high))
        name = stem + (" enable" if pin == "IOLTO" else "")
        rows.append((name, len(figures), "/".join(sorted({item["mode"] for item in figures})),
                     figure((min(item["clock"][0] for item in figures), max(item["clock"][1] for item in figures))),
                     figure((min(item["register"][0] for item in figures), max(item["register"][1] for item in figures))),
                     figure((min(item["wire"][0] for item in figures), max(item["wire"][1] for item in figures))),
                     figure((min(item["buffer"][0] for item in figures), max(item["buffer"][1] for item in figures))),
                     figure((low, high)), f"{low - clock['pad'][1]:+.3f} to {high - clock['pad'][0]:+.3f}"))
    out += table(("Output", "Pins", "Register", "Clock arrival", "Register to out", "Routed to pad",
                  "Buffer", "Clock edge to pad", "Against sram_clk"), rows)

    inputs = [input_from_pad(timing, label) for label in group_ports(netlist, "sram_dq")]
    for item in inputs:
        if item["domain"] != base:
            raise BudgetError(f"{item['cell']} is clocked by {item['domain']}, the SRAM outputs by {base}")
    out += [""] + table(("Input", "Pins", "Register", "Buffer", "Pad to register", "Clock arrival", "Setup", "Hold"), [
        ("sram_dq", len(inputs), "/".join(sorted({item["mode"] for item in inputs})),
         figure((min(item["buffer"][0] for item in inputs), max(item["buffer"][1] for item in inputs))),
         figure((min(item["data"][0] for item in inputs), max(item["data"][1] for item in inputs))),
         figure((min(item["clock"][0] for item in inputs), max(item["clock"][1] for item in inputs))),
         f"{max(item['setup'] for item in inputs):.3f}", f"{max(item['hold'] for item in inputs):.3f}")])
    low = min(pair[0] for pair in spread)
    high = max(pair[1] for pair in spread)
    out.append(f"  output skew against sram_clk: {low - clock['pad'][1]:+.3f} to {high - clock['pad'][0]:+.3f} ns "
               f"(every output, address to data enable)")

    if base not in clocks:
        raise BudgetError(f"the SRAM clock {base} is not in the clock table")
    period = clocks[base][1]
    phase = pll_phase(netlist, clock["domain"], base, period)
    out.append(f"  sram_clk leaves from {clock['domain']}, {phase:+.3f} ns against {base} (PLL phase settings)")
    rows = sram_margins(clock, outputs, enables, inputs, period, phase, clock["domain"] != base)
    out += [""] + table(("Margin, assumed figures at their worst and best", "Worst", "Best"),
                        [(name, f"{worst:.3f}", f"{best:.3f}") for name, worst, best in rows])
    problems = [f"SRAM margin thin: {name} {worst:.3f} ns, below {SRAM_MIN_MARGIN:.2f} ns"
                for name, worst, _ in rows if worst < SRAM_MIN_MARGIN]
    return out, problems


# ----------------------------------------------------------------------------
# QSPI
# ----------------------------------------------------------------------------

def qspi_section(timing, arrivals, logged):
    netlist, sdf = timing.netlist, timing.sdf
    sck_pad, sck_buffer = pad_clock(timing, "qspi_sck")
    out = ["QSPI (SCK through fabric to a primary clock; ns)"]

    # SCK insertion to every register of the SCK domain
    sck_pins = [(cell, clock) for (cell, _), ((clock, _), _, _) in sdf["checks"].items()
                if timing.sdf["wires"].get((cell, clock)) and timing.clock_arrival((cell, clock))[2] == (sck_pad, "O")]
    if not sck_pins:
        raise BudgetError("no register is clocked from the qspi_sck pad")
    sck_pins = sorted(set(sck_pins))
    insertions = [timing.clock_arrival(pin) for pin in sck_pins]
    domain = timing.domain(sck_pins[0])
    unmodelled = sorted({name for item in insertions for name in item[3]})
    routed = (min(item[0] for item in insertions), max(item[1] for item in insertions))
    insertion = (sck_buffer[0] + routed[0], sck_buffer[1] + routed[1])
    out += table(("Term", "Min", "Max", "Source"), [
        ("SCK input buffer", f"{sck_buffer[0]:.3f}", f"{sck_buffer[1]:.3f}", "database"),
        ("SCK pad to registers", f"{routed[0]:.3f}", f"{routed[1]:.3f}",
         f"routed, {len(sck_pins)} clock pins" + (f", no delay for {', '.join(unmodelled)}" if unmodelled else "")),
        ("SCK insertion", f"{insertion[0]:.3f}", f"{insertion[1]:.3f}", "sum")])

    rows = []
    outputs = {}
    for label in group_ports(netlist, "qspi_io"):
        pad = pad_cell(netlist, label)
        kind = io_type(netlist, pad)
        for pin, buffer_pin, name in (("I", "PADDO", "data"), ("T", "PADDT", "enable")):
            here = arrivals.get((pad, pin), {}).get(domain)
            if here is None:
                raise BudgetError(f"{label} {name} is not launched by {domain}")
            buffer = timing.database.arc(f"PIO:IOTYPE={kind}", buffer_pin, "PAD")
            total = (insertion[0] + here[0] + buffer[0], insertion[1] + here[1] + buffer[1])
            outputs[(label, name)] = total
            rows.append((label, name, figure((here[0], here[1])), figure(buffer), figure(total), here[2]))
    out += [""] + table(("Output", "Path", "Register to pad pin", "Buffer", "SCK pad to pad", "Launched by"), rows)

    # nextpnr's longest path from SCK registers to any output pin must be
    # the longest register-to-pad figure above
    printed = logged.get((domain, "<async>"))
    if printed is None:
        raise BudgetError(f"the log gives no longest path from {domain} to the outputs")
    computed = max(arrivals[(pad_cell(netlist, label), pin)][domain][1]
                   for label in group_ports(netlist, "qspi_io") for pin in ("I", "T"))
    if abs(computed - printed) > 0.011:
        raise BudgetError(f"nextpnr gives {printed:.2f} ns from {domain} to the outputs, computed {computed:.3f} ns")
    out.append(f"  longest register to pad pin {computed:.3f} ns, nextpnr {printed:.2f} ns")
    data = [value for (label, name), value in outputs.items() if name == "data"]
    out.append(f"  SCK pad to data pad: {min(pair[0] for pair in data):.3f} to {max(pair[1] for pair in data):.3f} ns")

    rows = []
    for label in ["qspi_cs_n"] + group_ports(netlist, "qspi_io"):
        pad = pad_cell(netlist, label)
        buffer = timing.database.arc(f"PIO:IOTYPE={io_type(netlist, pad)}", "PAD", "PADDI")
        reached = timing.propagate({"pad": [((pad, "O"), buffer[0], buffer[1], pad)]})
        ends = []
        for (cell, data_pin), ((clock, _), setup, hold) in sdf["checks"].items():
            value = reached.get((cell, data_pin), {}).get("pad")
            if value is not None:
                ends.append(((cell, data_pin), value, timing.domain((cell, clock)),
                             timing.clock_arrival((cell, clock)), setup, hold))
        if not ends:
            raise BudgetError(f"no register input is reached from {label}")
        for capture in sorted({item[2] for item in ends}):
            group = [item for item in ends if item[2] == capture]
            latest = max(group, key=lambda item: item[1][1] + item[4])
            rows.append((label, capture, len(group), figure((min(item[1][0] for item in group),
                                                               max(item[1][1] for item in group))),
                         figure((min(item[3][0] for item in group), max(item[3][1] for item in group))),
                         f"{max(item[4] for item in group):.3f}", f"{max(item[5] for item in group):.3f}",
                         f"{latest[0][0]}.{latest[0][1]}"))
    out += [""] + table(("Input", "Captured by", "Inputs", "Pad to register", "Clock from its pad", "Setup", "Hold",
                         "Latest"), rows)
    return out


# ----------------------------------------------------------------------------
# Link lanes
# ----------------------------------------------------------------------------

def lane_section(timing, link):
    netlist = timing.netlist
    out = [f"Link {link} (LVDS; ns)"]
    clock_pad, clock_buffer = pad_clock(timing, f"{link}_rx_clk")
    rows = []
    for label in group_ports(netlist, f"{link}_rx_data"):
        item = input_from_pad(timing, label)
        if item["mode"] != "IDDRX2F":
            raise BudgetError(f"{label}: expected IDDRX2F, found {item['mode']}")
        source = item["clock"][2]
        if source != (clock_pad, "O"):
            raise BudgetError(f"{item['cell']}: edge clock comes from {source[0]}.{source[1]}, not {link}_rx_clk")
        clock = (clock_buffer[0] + item["clock"][0], clock_buffer[1] + item["clock"][1])
        rows.append((label, figure(item["data"]), figure(clock),
                     f"{clock[0] - item['data'][1]:+.3f} to {clock[1] - item['data'][0]:+.3f}",
                     f"{item['setup']:.3f}", f"{item['hold']:.3f}",
                     "none" if not item["clock"][3] else ", ".join(item["clock"][3])))
    out += table(("RX lane", "Pad to IDDRX2F", "Clock pad to ECLK", "Clock after data", "Setup", "Hold",
                  "No delay for"), rows)

    rows = []
    lanes = [(label, output_at_pad(timing, label)) for label in group_ports(netlist, f"{link}_tx_data")]
    forwarded = output_at_pad(timing, f"{link}_tx_clk")
    for label, item in lanes + [(f"{link}_tx_clk", forwarded)]:
        if item["mode"] != "ODDRX2F":
            raise BudgetError(f"{label}: expected ODDRX2F, found {item['mode']}")
        if item["clock"][2] != forwarded["clock"][2]:
            raise BudgetError(f"{label}: edge clock differs from the forwarded clock's")
        rows.append((label, figure(item["clock"][:2]), figure(item["register"]), figure(item["wire"]),
                     figure(item["buffer"]), figure(item["pad"]),
                     f"{item['pad'][0] - forwarded['pad'][1]:+.3f} to {item['pad'][1] - forwarded['pad'][0]:+.3f}"))
    out += [""] + table(("TX lane", "ECLK arrival", "ECLK to out", "Routed to pad", "Buffer", "ECLK to pad",
                         "Against clock"), rows)
    low = min(item["pad"][0] for _, item in lanes)
    high = max(item["pad"][1] for _, item in lanes)
    out.append(f"  data lanes against the forwarded clock: {low - forwarded['pad'][1]:+.3f} to "
               f"{high - forwarded['pad'][0]:+.3f} ns")
    return out


# ----------------------------------------------------------------------------
# Clock crossings
# ----------------------------------------------------------------------------

def rule_bound(kind, measure, name, source_clock, target_clock, periods):
    """Loosest bound that Specification section 6.2 allows a row, or None."""
    target = periods.get(target_clock)
    if target is None:
        return None
    if kind == "async_fifo" and measure == "skew":
        # a pointer can move on successive source cycles
        source = periods.get(source_clock)
        return None if source is None else min(source, target)
    if kind == "async_fifo":
        return 2 * target
    if kind == "bus_handshake":
        return 2 * target if name.endswith("_bus") else target
    if kind in ("sync_bit", "pulse_sync", "reset_sync"):
        return target
    if kind == "held" and target_clock == "core":
        return 2 * target
    return None


def read_crossings(path, clocks):
    rows = []
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise BudgetError(f"cannot read crossing table {path}: {error.strerror}")
    known = {name for name, _ in clocks.values()}
    periods = {name: period for name, period in clocks.values()}
    for number, line in enumerate(lines, 1):
        fields = line.split("#", 1)[0].split()
        if not fields:
            continue
        if len(fields) != 8 or fields[4] not in ("path", "skew") or fields[5] not in ("required", "optional",
                                                                                      "unlisted"):
            raise BudgetError(f"{path}:{number}: cannot parse crossing line '{line.strip()}'")
        name, source_clock, target_clock, kind, measure, need, bound, patterns = fields
        for clock in (source_clock, target_clock):
            if clock != "*" and clock != "pin" and clock not in known:
                raise BudgetError(f"{path}:{number}: unknown clock {clock}")
        try:
            source, target = patterns.split("->")
            rows.append({"name": name, "from": source_clock, "to": target_clock, "kind": kind, "measure": measure,
                         "need": need, "bound": float(bound), "source": re.compile(source),
                         "target": re.compile(target), "paths": []})
        except (ValueError, re.error) as error:
            raise BudgetError(f"{path}:{number}: bad bound or pattern: {error}")
        rule = rule_bound(kind, measure, name, source_clock, target_clock, periods)
        if rule is not None and float(bound) > rule + 0.005:
            raise BudgetError(f"{path}:{number}: crossing {name} allows {float(bound):.2f} ns, above the "
                              f"{rule:.2f} ns that a {kind} {measure} from {source_clock} to {target_clock} may have")
    if not rows:
        raise BudgetError(f"crossing table {path} is empty")
    return rows


def crossing_paths(timing, arrivals, clocks):
    """Every register input reached from a clock other than its own."""
    paths = []
    for (cell, data), ((clock, _), setup, _) in timing.sdf["checks"].items():
        here = arrivals.get((cell, data))
        if not here:
            continue
        capture = timing.domain((cell, clock))
        for launch, (low, high, origin) in here.items():
            if launch != capture:
                paths.append({"from": clocks.get(launch, (launch,))[0], "to": clocks.get(capture, (capture,))[0],
                              "source": origin, "target": f"{cell}.{data}", "min": low, "max": high,
                              "setup": setup})
    return paths


def pin_paths(timing, rows):
    """Paths from input pins named by the table, to registers."""
    paths = []
    for row in rows:
        if row["from"] != "pin":
            continue
        for label, (_, direction, pad) in timing.netlist["ports"].items():
            if direction == "output" or not row["source"].search(label):
                continue
            buffer = timing.database.arc(f"PIO:IOTYPE={io_type(timing.netlist, pad)}", "PAD", "PADDI")
            reached = timing.propagate({"pad": [((pad, "O"), buffer[0], buffer[1], label)]})
            for (cell, data), ((clock, _), setup, _) in timing.sdf["checks"].items():
                value = reached.get((cell, data), {}).get("pad")
                if value is not None:
                    paths.append({"from": "pin", "to": None, "source": label, "target": f"{cell}.{data}",
                                  "min": value[0], "max": value[1], "setup": setup, "clock": (cell, clock)})
    return paths


def crossing_section(timing, arrivals, clocks, rows, logged):
    problems = []
    paths = crossing_paths(timing, arrivals, clocks)
    for path in pin_paths(timing, rows):
        capture = timing.domain(path.pop("clock"))
        path["to"] = clocks.get(capture, (capture,))[0]
        paths.append(path)

    unlisted = defaultdict(list)
    for path in paths:
        for row in rows:
            if (row["from"] in ("*", path["from"]) and row["to"] in ("*", path["to"])
                    and row["source"].search(path["source"]) and row["target"].search(path["target"])):
                row["paths"].append(path)
                break
        else:
            if path["from"] != "pin":
                instance = re.sub(r"(_TRELLIS|\$|\[).*$", "", path["target"].rsplit(".", 1)[0])
                unlisted[(path["from"], path["to"], instance)].append(path)

    out = ["Clock crossings (data path from the launching clock pin, ns)"]
    result_rows = []
    for row in rows:
        found = row["paths"]
        if not found:
            result_rows.append((row["name"], f"{row['from']} -> {row['to']}", row["kind"], 0, "-", "-",
                                f"{row['bound']:.2f}", "none" if row["need"] == "optional" else "not found"))
            if row["need"] != "optional":
                problems.append(f"crossing {row['name']} has no path in the routed design")
            continue
        # a crossing that the specification does not list is checked like
        # the others and reported until the list has it
        if row["need"] == "unlisted":
            problems.append(f"crossing {row['name']} is not in the specification's list")
        longest = max(found, key=lambda path: path["max"])
        skew = max(path["max"] for path in found) - min(path["min"] for path in found)
        value = longest["max"] if row["measure"] == "path" else skew
        status = "pass" if value < row["bound"] else "FAIL"
        if status == "FAIL":
            problems.append(f"crossing {row['name']}: {row['measure']} {value:.3f} ns, bound {row['bound']:.2f} ns")
        pairs = sorted({(path["from"], path["to"]) for path in found})
        clocks_text = (f"{pairs[0][0]} -> {pairs[0][1]}" if len(pairs) == 1
                       else f"{row['from']} -> {row['to']}, {len(pairs)} pairs")
        result_rows.append((row["name"], clocks_text, row["kind"], len(found), f"{longest['max']:.3f}",
                            f"{skew:.3f}", f"{row['bound']:.2f} ({row['measure']})",
                            status + (", not in spec" if row["need"] == "unlisted" else "")))
    out += table(("Crossing", "Clocks", "Kind", "Paths", "Longest", "Skew", "Bound", "Result"), result_rows)

    if unlisted:
        out += ["", "Crossings not in the table"]
        out += table(("From", "To", "Destination", "Paths", "Longest", "Launched by"), [
            (source, target, instance, len(found), f"{max(path['max'] for path in found):.3f}",
             max(found, key=lambda path: path["max"])["source"])
            for (source, target, instance), found in sorted(unlisted.items())])
        problems.append(f"{len(unlisted)} crossing groups are not listed in the crossing table")

    # nextpnr's longest path between two clocks ends at a register input, so
    # it must be the longest computed path of that pair plus its setup time
    computed = defaultdict(float)
    for path in paths:
        if path["from"] != "pin" and path["source"] not in timing.ram_cells:
            key = (path["from"], path["to"])
            computed[key] = max(computed[key], path["max"] + path["setup"])
    names = {net: name for net, (name, _) in clocks.items()}
    compared = 0
    for (source, target), delay in sorted(logged.items()):
        key = (names.get(source, source), names.get(target, target))
        if key[0] == key[1] or target == "<async>":
            continue
        compared += 1
        if abs(computed.get(key, 0.0) - delay) > 0.011:
            problems.append(f"nextpnr gives {delay:.2f} ns from {key[0]} to {key[1]}, computed "
                            f"{computed.get(key, 0.0):.3f} ns")
    out.append(f"  {compared} clock pairs compared with nextpnr's longest path between clocks")
    return out, problems


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Routed figures of the external interfaces and crossings.")
    parser.add_argument("run", type=Path, help="run folder with routed.json, top.sdf, pnr.log and report.json")
    parser.add_argument("--clocks", default="flow/clocks.tbl", help="clock table")
    parser.add_argument("--crossings", default="flow/crossings.tbl", help="crossing table")
    parser.add_argument("--links", default="host media", help="link names whose lanes are reported")
    parser.add_argument("--trellis-db", help="Trellis database folder")
    args = parser.parse_args()

    try:
        logged = read_log(args.run / "pnr.log")
        report = read_report(args.run / "report.json")
        clocks = read_clock_table(args.clocks)
        rows = read_crossings(args.crossings, clocks)
        netlist = read_netlist(args.run / "routed.json")
        sdf = read_sdf(args.run / "top.sdf")
        database = CellDatabase(find_database(args.trellis_db), netlist["speed"])
        preferred = set(clocks) | {clock_net(name) for name in report["fmax"]}
        timing = Timing(sdf, netlist, database, preferred)
        arrivals = timing.propagate(timing.clock_domains())

        out = [f"Run {args.run}: speed grade {netlist['speed']}, cell figures from {database.path}", ""]
        sram, sram_problems = sram_section(timing, clocks)
        out += sram + [""]
        out += qspi_section(timing, arrivals, logged) + [""]
        for link in args.links.split():
            out += lane_section(timing, link) + [""]
        crossings, problems = crossing_section(timing, arrivals, clocks, rows, logged)
        out += crossings
        problems = sram_problems + problems
    except BudgetError as error:
        print(f"io_budget: FAIL: {error}", file=sys.stderr)
        return 2

    print("\n".join(out))
    for problem in problems:
        print(f"io_budget: FAIL: {problem}", file=sys.stderr)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())

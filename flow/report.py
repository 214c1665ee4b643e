#!/usr/bin/env python3
# ============================================================================
# report.py : nextpnr log and report summary
# ============================================================================

import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

from hold_slack import HoldError, hold_slacks

UTILISATION = ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "EHXPLLL", "TRELLIS_IO")
TOLERANCE = 0.002

FMAX_LINE = re.compile(
    r"(?:Info|ERROR|Warning): Max frequency for clock\s+'([^']+)': ([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)")
CROSS_LINE = re.compile(
    r"(?:Info|ERROR|Warning): Max frequency for\s+(\S+) -> (\S+): ([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)")
DELAY_LINE = re.compile(r"Info: Max delay (.+?)\s+->\s+(.+?)\s*:\s+(-?[0-9.]+) ns$")
DERIVED_LINE = re.compile(r"Info:\s+Derived frequency constraint of ([0-9.]+) MHz for net (\S+)")
CONSTRAIN_LINE = re.compile(r"Info: constraining clock net '([^']+)' to ([0-9.]+) MHz")
HOLD_COUNT = re.compile(r"Info: (\d+) Hold/min time violations \(showing \d+ worst paths\):")
HOLD_PATH = re.compile(r"(?:ERROR|Warning): Hold/min time violation for (?:clock|path) '([^']+)'(?: -> '([^']+)')?:")
HOLD_TOTAL = re.compile(r"Info:\s+hold\s+(-?[0-9.]+)\s+(-?[0-9.]+) Source (\S+)$")
UTIL_LINE = re.compile(r"Info:\s+([A-Z0-9_]+):\s+(\d+)/\s*(\d+)\s+(\d+)%")
LUT_LINE = re.compile(r"Info:\s+Total LUT4s:\s+(\d+)/\s*(\d+)\s+\d+%")


class ReportError(Exception):
    pass


def clock_net(name):
    """Net that a reported clock name refers to."""
    name = re.sub(r"^(?:posedge |negedge )", "", name)
    name = re.sub(r"^\$glbnet\$", "", name)
    return re.sub(r"\$TRELLIS_IO_IN$", "", name)


def read_table(path):
    clocks = []
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise ReportError(f"cannot read clock table {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.split()
        if len(fields) != 5 or fields[3] not in ("lpf", "derived", "script") or fields[4] not in ("fmax", "none"):
            raise ReportError(f"{path}:{number}: cannot parse clock table line '{line}'")
        try:
            mhz = float(fields[2])
        except ValueError:
            raise ReportError(f"{path}:{number}: bad frequency '{fields[2]}'")
        clocks.append({"clock": fields[0], "net": fields[1], "mhz": mhz, "source": fields[3], "check": fields[4]})
    if not clocks:
        raise ReportError(f"clock table {path} is empty")
    return clocks


# ----------------------------------------------------------------------------
# Log
# ----------------------------------------------------------------------------

def read_log(path):
    try:
        lines = Path(path).read_text(errors="replace").splitlines()
    except OSError as error:
        raise ReportError(f"cannot read log {path}: {error.strerror}")

    if not any(line.startswith("Info: Program finished normally.") for line in lines):
        raise ReportError(f"{path}: nextpnr did not finish (no 'Program finished normally')")
    routed = [index for index, line in enumerate(lines) if line.startswith("Info: Routing complete.")]
    if not routed:
        raise ReportError(f"{path}: no routing section")
    final = lines[routed[-1]:]

    log = {"luts": None, "utilisation": {}, "fmax": {}, "cross": [], "delays": [], "derived": {}, "constrained": {},
           "hold_count": 0, "hold_paths": [], "hold_totals": [], "warnings": []}

    for line in lines:
        match = LUT_LINE.match(line)
        if match and log["luts"] is None:
            log["luts"] = (int(match.group(1)), int(match.group(2)))
        match = DERIVED_LINE.match(line)
        if match:
            log["derived"][match.group(2)] = float(match.group(1))
        match = CONSTRAIN_LINE.match(line)
        if match:
            log["constrained"][match.group(1)] = float(match.group(2))
        if line.startswith("Warning:"):
            log["warnings"].append(line)
    if log["luts"] is None:
        raise ReportError(f"{path}: no 'Total LUT4s' line")

    start = next((index for index, line in enumerate(lines) if line.startswith("Info: Device utilisation:")), None)
    if start is None:
        raise ReportError(f"{path}: no device utilisation section")
    for line in lines[start + 1:]:
        if not line.strip() or not line.startswith("Info:") or line.strip() == "Info:":
            break
        match = UTIL_LINE.match(line)
        if not match:
            raise ReportError(f"{path}: cannot parse utilisation line '{line}'")
        log["utilisation"][match.group(1)] = (int(match.group(2)), int(match.group(3)))

    for line in final:
        if line.startswith("Info: Max delay"):
            match = DELAY_LINE.match(line)
            if not match:
                raise ReportError(f"{path}: cannot parse delay line '{line}'")
            log["delays"].append((clock_net(match.group(1).strip()), clock_net(match.group(2).strip()),
                                  float(match.group(3))))
            continue
        if "Max frequency for" in line:
            match = FMAX_LINE.match(line)
            if match:
                log["fmax"][match.group(1)] = (float(match.group(2)), float(match.group(4)), match.group(3))
                continue
            match = CROSS_LINE.match(line)
            if match:
                log["cross"].append((match.group(1), match.group(2), float(match.group(3)),
                                     float(match.group(5)), match.group(4)))
                continue
            raise ReportError(f"{path}: cannot parse timing line '{line}'")
        if "Hold/min time violation" in line:
            match = HOLD_COUNT.match(line)
            if match:
                log["hold_count"] += int(match.group(1))
                continue
            match = HOLD_PATH.match(line)
            if match:
                log["hold_paths"].append(match.group(1) if not match.group(2) else f"{match.group(1)} -> {match.group(2)}")
                continue
            raise ReportError(f"{path}: cannot parse hold line '{line}'")
        match = HOLD_TOTAL.match(line)
        if match:
            log["hold_totals"].append((float(match.group(2)), match.group(3)))
    if not log["fmax"]:
        raise ReportError(f"{path}: no clock frequency after routing")
    return log


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def read_report(path):
    try:
        report = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        raise ReportError(f"cannot read report {path}: {error}")
    for section in ("utilization", "fmax"):
        if section not in report:
            raise ReportError(f"{path}: no '{section}' section")
    for cell in UTILISATION:
        if cell not in report["utilization"]:
            raise ReportError(f"{path}: utilization has no {cell}")
    return report


def near(value, target):
    return abs(value - target) <= TOLERANCE * target


def check_clocks(log, report, table, ooc_mhz, problems):
    rows = []
    reported = {clock_net(name): (name, values) for name, values in report["fmax"].items()}
    logged = {clock_net(name) for name in log["fmax"]}
    if set(reported) != logged:
        problems.append(f"clocks differ between log ({sorted(logged)}) and report ({sorted(reported)})")

    if ooc_mhz is not None:
        for net, (name, values) in sorted(reported.items()):
            status = "pass" if values["achieved"] >= values["constraint"] else "FAIL"
            if not near(values["constraint"], ooc_mhz):
                problems.append(f"clock {net} constrained to {values['constraint']:.2f} MHz, unit is {ooc_mhz:g} MHz")
            if status == "FAIL":
                problems.append(f"clock {net} reaches {values['achieved']:.2f} MHz of {values['constraint']:.2f} MHz")
            rows.append((net, net, f"{ooc_mhz:g}", f"{values['constraint']:.2f}", f"{values['achieved']:.2f}", status))
        return rows

    listed = {row["net"] for row in table}
    for net in sorted(set(reported) - listed):
        problems.append(f"clock {net} is in the report but not in the clock table")

    for row in table:
        net = row["net"]
        if row["source"] == "derived":
            derived = log["derived"].get(net)
            if derived is None:
                problems.append(f"clock {row['clock']}: nextpnr derived no constraint for {net}")
            elif not near(derived, row["mhz"]):
                problems.append(f"clock {row['clock']}: {net} derived at {derived:g} MHz, table says {row['mhz']:g}")
        elif row["source"] == "lpf":
            given = log["constrained"].get(net)
            if given is None or not near(given, row["mhz"]):
                problems.append(f"clock {row['clock']}: {net} not constrained to {row['mhz']:g} MHz by the LPF")

        if net not in reported:
            if row["check"] == "fmax":
                problems.append(f"clock {row['clock']} ({net}) missing from the report")
            rows.append((row["clock"], net, f"{row['mhz']:g}", "-", "-", "no paths" if row["check"] == "none" else "MISSING"))
            continue
        values = reported[net][1]
        status = "pass" if values["achieved"] >= values["constraint"] else "FAIL"
        if not near(values["constraint"], row["mhz"]):
            problems.append(f"clock {row['clock']} constrained to {values['constraint']:.2f} MHz, table says {row['mhz']:g}")
        if status == "FAIL":
            problems.append(f"clock {row['clock']} reaches {values['achieved']:.2f} MHz of {values['constraint']:.2f} MHz")
        rows.append((row["clock"], net, f"{row['mhz']:g}", f"{values['constraint']:.2f}", f"{values['achieved']:.2f}", status))
    return rows


def setup_slack(row):
    """Setup slack of a clock row: its period less its critical path."""
    if row[3] == "-":
        return "-"
    return f"{1000.0 / float(row[3]) - 1000.0 / float(row[4]):.3f}"


def hold_figure(hold, net):
    if hold is None:
        return "not run"
    slacks = [slack for clock, _, slack, _, _, _ in hold["rows"] if clock_net(clock) == net]
    return f"{min(slacks):.3f}" if slacks else "none"


def check_hold(hold, log, clock_rows, problems):
    """Fail on a hold violation, on an arrival that differs from nextpnr's
    analyser, on a timed clock without registered inputs, and when the
    computed worst slack disagrees with the violations that nextpnr printed."""
    for clock, edge, slack, endpoint, origin, _ in hold["rows"]:
        if slack <= 0:
            problems.append(f"hold slack of {clock_net(clock)} ({edge}) is {slack:.3f} ns at {endpoint}")
    if hold["differences"]:
        (cell, port), theirs, ours = hold["differences"][0]
        problems.append(f"{len(hold['differences'])} of {hold['checked']} arrivals differ from nextpnr's analyser, "
                        f"first {cell}.{port}: {theirs:.0f} ps against {ours} ps")
    if log["cross"]:
        problems.append("nextpnr relates clocks " + ", ".join(f"{a} -> {b}" for a, b, *_ in log["cross"])
                        + ", and hold between related clocks is not computed")
    timed = {clock_net(clock) for clock, *_ in hold["rows"]}
    for row in clock_rows:
        if row[3] != "-" and row[1] not in timed:
            problems.append(f"clock {row[0]} has no hold-checked input")

    worst = min((row[2] for row in hold["rows"]), default=None)
    printed = min((total for total, _ in log["hold_totals"]), default=None)
    if printed is None and worst is not None and worst <= 0:
        problems.append(f"computed hold slack {worst:.3f} ns, but nextpnr printed no violation")
    if printed is not None and (worst is None or abs(printed - worst) > 0.006):
        problems.append(f"nextpnr printed a worst hold slack of {printed:.2f} ns, computed {worst}")


# ----------------------------------------------------------------------------
# Placement picture
# ----------------------------------------------------------------------------

def reduce_picture(svg):
    """Copy of a nextpnr SVG with only the used bels, for a quick conversion."""
    reduced = svg.with_name(svg.stem + ".small.svg")
    kept = []
    for line in svg.read_text().splitlines():
        if line.startswith("<?xml") or line.startswith("<svg") or line.startswith("</svg"):
            kept.append(line)
        elif line.startswith("<rect") and 'fill="none"' not in line:
            # widen each used bel to most of its tile so the picture stays legible when small
            line = re.sub(r'width="[0-9.]+"', 'width="40"', line)
            line = re.sub(r'height="[0-9.]+"', 'height="40"', line)
            line = line.replace('stroke="#FF3030" fill="#FF8080"', 'stroke="none" fill="#C03030"')
            kept.append(re.sub(r"(\d+\.\d)\d+", r"\1", line))
    if len(kept) < 4:
        raise ReportError(f"{svg}: no placed cells in the picture")
    reduced.write_text("\n".join(kept) + "\n")
    return reduced


def convert_picture(svg, width=640):
    """Small PNG of the placement, or the reduced SVG when no converter is installed."""
    reduced = reduce_picture(svg)
    png = svg.with_suffix(".png")
    if shutil.which("rsvg-convert"):
        command = ["rsvg-convert", "-w", str(width), "-o", str(png), str(reduced)]
    elif shutil.which("inkscape"):
        command = ["inkscape", str(reduced), "--export-type=png", f"--export-width={width}", f"--export-filename={png}"]
    elif shutil.which("magick"):
        command = ["magick", "-density", "10", str(reduced), "-resize", f"{width}x", "-colors", "4", f"PNG8:{png}"]
    elif shutil.which("convert"):
        command = ["convert", "-density", "10", str(reduced), "-resize", f"{width}x", "-colors", "4", f"PNG8:{png}"]
    else:
        return reduced, "reduced SVG, no converter installed"

    result = subprocess.run(command, capture_output=True, text=True, timeout=300)
    if result.returncode != 0 or not png.is_file():
        raise ReportError(f"{command[0]} failed on {reduced}: {result.stderr.strip()[:200]}")
    return png, f"{command[0]} from the reduced SVG"


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    lines = ["  ".join(f"{str(cell):<{width}}" for cell, width in zip(header, widths)).rstrip()]
    lines.append("  ".join("-" * width for width in widths))
    lines += ["  ".join(f"{str(cell):<{width}}" for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines


def main():
    parser = argparse.ArgumentParser(description="Summarize a nextpnr-ecp5 run.")
    parser.add_argument("log")
    parser.add_argument("report")
    mode = parser.add_mutually_exclusive_group(required=True)
    mode.add_argument("--clocks", help="clock table of the full design")
    mode.add_argument("--ooc", type=float, metavar="MHZ", help="out-of-context run at this frequency")
    parser.add_argument("--picture", type=Path, help="placement SVG to convert")
    parser.add_argument("--sdf", help="SDF of the run, for the hold slack (the report needs detailed timing)")
    parser.add_argument("--harness", action="store_true",
                        help="out-of-context harness run: setup only, hold is read in the full design")
    args = parser.parse_args()
    if args.clocks and not args.sdf and not args.harness:
        parser.error("a full-design report needs --sdf for the hold slack")

    problems = []
    try:
        clocks = read_table(args.clocks) if args.clocks else None
        log = read_log(args.log)
        report = read_report(args.report)
    except ReportError as error:
        print(f"report: FAIL: {error}", file=sys.stderr)
        return 2

    used = report["utilization"]
    rows = [("LUT4", log["luts"][0], log["luts"][1])]
    rows += [(cell, used[cell]["used"], used[cell]["available"]) for cell in UTILISATION]
    out = ["Utilisation"] + ["  " + line for line in table(
        ("Cell", "Used", "Available", "%"),
        [(name, count, total, f"{100.0 * count / total:.1f}") for name, count, total in rows])]

    clock_rows = check_clocks(log, report, clocks, args.ooc, problems)
    hold = None
    if args.sdf:
        try:
            hold = hold_slacks(args.sdf, report)
        except HoldError as error:
            print(f"report: FAIL: hold: {error}", file=sys.stderr)
            return 2
        check_hold(hold, log, clock_rows, problems)
    clock_rows = [row + (setup_slack(row),
                         hold_figure(hold, row[1]) if row[3] != "-" else "-") for row in clock_rows]
    out += ["", "Clocks"] + ["  " + line for line in table(
        ("Clock", "Net", "Required MHz", "Constraint MHz", "Achieved MHz", "Result", "Setup ns", "Hold ns"),
        clock_rows)]

    if log["cross"]:
        out += ["", "Cross-domain paths"] + ["  " + line for line in table(
            ("From", "To", "Achieved MHz", "Constraint MHz", "Result"),
            [(source, target, f"{achieved:.2f}", f"{constraint:.2f}", result.lower())
             for source, target, achieved, constraint, result in log["cross"]])]

    crossings = [row for row in log["delays"] if row[0] != row[1]]
    if crossings:
        out += ["", "Clock crossings (longest routed path, ns)"] + ["  " + line for line in table(
            ("From", "To", "Delay"), [(source, target, f"{delay:.2f}") for source, target, delay in crossings])]

    out += ["", "Hold"]
    if args.harness:
        out.append("  hold slack not read: the harness clocks enter on ports without routed clock nets")
    if log["hold_count"]:
        out.append(f"  nextpnr printed {log['hold_count']} hold violations after routing:")
        out += [f"    {path}" for path in log["hold_paths"]]
        problems.append(f"{log['hold_count']} hold violations")
    else:
        out.append("  nextpnr printed no hold violation after routing")
    if hold:
        out += ["", "Hold slack per clock (nextpnr analyser rules, from its SDF)"] + ["  " + line for line in table(
            ("Clock", "Edge", "Inputs", "Hold ns", "Worst endpoint", "Launched by"),
            [(clock_net(clock), edge, count, f"{slack:.3f}", endpoint, origin)
             for clock, edge, slack, endpoint, origin, count in hold["rows"]])]
        out.append(f"  {hold['checked']} arrivals compared with the analyser's report, "
                   f"{len(hold['differences'])} differ")
        if hold["opposite_edge"]:
            out.append(f"  {hold['opposite_edge']} paths between opposite edges of one clock are not "
                       "hold-checked by nextpnr")

    if args.picture:
        try:
            picture, method = convert_picture(args.picture)
            out += ["", f"Placement picture: {picture} ({method})"]
        except (OSError, ReportError, subprocess.TimeoutExpired) as error:
            # The converter can run past its time limit on a loaded machine.
            # The picture checks nothing, so the routed run is kept and the
            # report says that the picture is missing.
            out += ["", f"Placement picture: not made ({error})"]

    print("\n".join(out))
    if problems:
        for problem in problems:
            print(f"report: FAIL: {problem}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

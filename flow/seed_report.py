#!/usr/bin/env python3
# ============================================================================
# seed_report.py : release verdict over the seeds of one variant
# ============================================================================
"""Print every clock's setup slack, the worst hold slack, the maps check and
the bitstream of each seed of a locked run folder, and fail unless every
clock is met on the committed seed and on at least one other seed. The kept
shell units must carry one map hash on every seed."""

import argparse
import re
import sys
from pathlib import Path


def clock_rows(path):
    """Rows of the Clocks table of a report.txt written by flow/report.py."""
    lines = path.read_text().splitlines()
    if "Clocks" not in lines:
        raise ValueError(f"{path}: no Clocks section")
    rows = []
    for line in lines[lines.index("Clocks") + 3:]:
        if not line.strip():
            break
        fields = re.split(r"\s{2,}", line.strip())
        if len(fields) != 8:
            raise ValueError(f"{path}: unparsed clock line '{line.strip()}'")
        rows.append(dict(zip(("clock", "net", "required", "constraint", "achieved", "result", "setup", "hold"),
                             fields)))
    if not rows:
        raise ValueError(f"{path}: empty Clocks section")
    return rows


def table_rows(path, lines, heading, width, optional=False):
    """Rows of the maps.txt table under the heading pattern, each with width
    fields and every field after the name but the last a number."""
    header = next((index for index, line in enumerate(lines) if re.match(heading, line)), None)
    if header is None:
        if optional:
            return None
        raise ValueError(f"{path}: no table '{heading}'")
    rows = []
    for line in lines[header + 1:]:
        if not line.strip():
            break
        fields = line.split()
        if len(fields) != width or not all(field.isdigit() for field in fields[1:width - 1]):
            raise ValueError(f"{path}: unparsed maps line '{line}'")
        rows.append(fields)
    if not rows:
        raise ValueError(f"{path}: table '{heading}' lists no unit")
    return rows


def maps_check(path):
    """Map hashes, moved and absent shell cells of the committed-placement
    check, and the cells outside their region of each unit placed again."""
    lines = path.read_text().splitlines()
    hashes = {fields[0]: fields[2] for fields in table_rows(path, lines, r"Unit\s+Cells\s+SHA-256$", 3)}
    kept = table_rows(path, lines, r"Unit\s+Cells\s+Moved\s+Absent\s+against", 4)
    if not all(fields[3].isdigit() for fields in kept):
        raise ValueError(f"{path}: unparsed absent count in the maps check")
    moved = sum(int(fields[2]) for fields in kept)
    absent = sum(int(fields[3]) for fields in kept)
    again = table_rows(path, lines, r"Unit\s+Cells\s+Outside\s+placed again", 3, optional=True) or []
    if not all(fields[2].isdigit() for fields in again):
        raise ValueError(f"{path}: unparsed outside count in the maps check")
    outside = {fields[0]: int(fields[2]) for fields in again}
    return moved, absent, outside, {fields[0]: hashes.get(fields[0]) for fields in kept}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder", type=Path, help="locked run folder, holding seed<N>/")
    parser.add_argument("seeds", nargs="+")
    parser.add_argument("--variant", required=True)
    parser.add_argument("--committed", required=True, help="committed seed")
    parser.add_argument("--replaced", nargs="+", default=[], metavar="UNIT",
                        help="shell units placed again inside their regions")
    args = parser.parse_args()
    if args.committed not in args.seeds:
        parser.error(f"the committed seed {args.committed} is not among the seeds")

    # Figures of each seed
    met = {}
    table = []
    clocks = []
    kept_hashes = {}
    for seed in args.seeds:
        run = args.folder / f"seed{seed}"
        problems = []
        setup = {}
        hold = None
        try:
            for row in clock_rows(run / "report.txt"):
                if row["result"] == "no paths":
                    continue
                if row["clock"] not in clocks:
                    clocks.append(row["clock"])
                setup[row["clock"]] = row["setup"] if row["result"] == "pass" else f"{row['setup']} FAIL"
                if row["result"] != "pass":
                    problems.append(f"{row['clock']} {row['result']}")
                try:
                    value = float(row["hold"])
                except ValueError:
                    problems.append(f"{row['clock']} hold '{row['hold']}'")
                    continue
                hold = value if hold is None else min(hold, value)
                if value < 0:
                    problems.append(f"{row['clock']} hold {value:.3f}")
        except (OSError, ValueError) as error:
            problems.append(f"no timing report ({error})")
        try:
            moved, absent, outside, hashes = maps_check(run / "maps.txt")
            maps = f"{moved} moved, {absent} absent" + "".join(
                f", {unit} again {count} outside" for unit, count in outside.items())
            if moved or absent:
                problems.append(f"maps check {moved} moved, {absent} absent")
            if sorted(outside) != sorted(args.replaced):
                problems.append(f"maps check has {' '.join(outside) or 'no unit'} placed again, "
                                f"expected {' '.join(args.replaced) or 'none'}")
            for unit, count in outside.items():
                if count:
                    problems.append(f"maps check {unit} {count} outside its region")
            for unit, digest in hashes.items():
                if digest is None:
                    problems.append(f"no map hash of {unit}")
                else:
                    kept_hashes.setdefault(unit, {})[seed] = digest
        except (OSError, ValueError) as error:
            maps = "none"
            problems.append(f"no maps check ({error})")
        bitstream = run / "khardung.bit"
        size = f"{bitstream.stat().st_size:,}" if bitstream.is_file() else "none"
        if size == "none":
            problems.append("no bitstream")
        met[seed] = not problems
        table.append((seed, setup, hold, maps, size, problems))

    # Table
    print(f"Variant {args.variant}, {args.folder}, committed seed {args.committed}\n")
    columns = ["Seed"] + clocks + ["Worst hold", "Maps check", "Bitstream", "Verdict"]
    rows = []
    for seed, setup, hold, maps, size, problems in table:
        rows.append([seed] + [setup.get(clock, "-") for clock in clocks]
                    + ["-" if hold is None else f"{hold:.3f}", maps, size, "met" if not problems else "NOT MET"])
    widths = [max(len(str(row[index])) for row in rows + [columns]) for index in range(len(columns))]
    print("  ".join(f"{text:<{width}}" for text, width in zip(columns, widths)))
    print("  ".join("-" * width for width in widths))
    for row in rows:
        print("  ".join(f"{text:<{width}}" for text, width in zip(row, widths)))
    print("\nSetup and hold slacks in ns, every clock with paths.")
    for seed, _, _, _, _, problems in table:
        for problem in problems:
            print(f"seed {seed}: {problem}")

    # Kept map hashes
    print(f"\n{'Kept unit':<16}  Map SHA-256 on every seed")
    differ = []
    for unit, digests in kept_hashes.items():
        values = sorted(set(digests.values()))
        print(f"{unit:<16}  {values[0] if len(values) == 1 else 'differs between seeds'}")
        if len(values) != 1:
            differ.append(unit)
    if differ:
        print(f"seed_report: variant {args.variant} FAILS: the maps of kept units {' '.join(differ)} "
              "differ between seeds", file=sys.stderr)
        return 1

    others = [seed for seed in args.seeds if seed != args.committed and met[seed]]
    if not met[args.committed] or not others:
        print(f"seed_report: variant {args.variant} FAILS: committed seed {args.committed} "
              f"{'met' if met[args.committed] else 'not met'}, other seeds met: {' '.join(others) or 'none'}",
              file=sys.stderr)
        return 1
    print(f"seed_report: variant {args.variant} passes: committed seed {args.committed} and seeds "
          f"{' '.join(others)} meet every clock, setup and hold")
    return 0


if __name__ == "__main__":
    sys.exit(main())

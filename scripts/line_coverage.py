#!/usr/bin/env python3
# ============================================================================
# line_coverage.py : testbench cases run for RTL line coverage
# ============================================================================
import argparse
import concurrent.futures
import glob
import os
import shutil
import subprocess
import sys

import run_cases

ROOT = run_cases.ROOT


def parse_info(path):
    files = {}
    current = None
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            text = text.strip()
            if not text:
                continue
            key, _, value = text.partition(":")
            if key == "SF":
                current = files.setdefault(os.path.relpath(os.path.join(ROOT, value), ROOT), {})
            elif key in ("DA", "BRDA") and current is not None:
                fields = value.split(",")
                if len(fields) != (2 if key == "DA" else 4) or not fields[-1].isdigit():
                    raise ValueError("%s:%d: unparsed line %r" % (path, number, text))
                table = current.setdefault(key, {})
                point = tuple(fields[:-1])
                table[point] = table.get(point, 0) + int(fields[-1])
            elif text == "end_of_record":
                current = None
            elif key in ("TN", "BRF", "BRH", "LF", "LH", "FN", "FNDA", "FNF", "FNH"):
                continue
            else:
                raise ValueError("%s:%d: unparsed line %r" % (path, number, text))
    return files


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--binary", required=True)
    parser.add_argument("--variant", default="x")
    parser.add_argument("--cases", required=True)
    parser.add_argument("--misses", required=True, help="files listing the known misses, space separated")
    parser.add_argument("--out", required=True)
    parser.add_argument("--rtl", required=True, help="RTL sources of the build, space separated")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--limit", type=float, default=90.0)
    parser.add_argument("plusargs", nargs="*")
    arguments = parser.parse_args()

    tool = shutil.which("verilator_coverage")
    if tool is None:
        sys.exit("coverage: verilator_coverage not found")
    if not os.access(arguments.binary, os.X_OK):
        sys.exit("coverage: testbench binary %s missing" % arguments.binary)
    cases = run_cases.read_entries(arguments.cases)
    misses = set()
    for path in arguments.misses.split():
        misses |= set(run_cases.read_list(path))
    if not cases:
        sys.exit("coverage: no cases listed in %s" % arguments.cases)
    names = [name for name, _ in cases]
    repeated = sorted(set(name for name in names if names.count(name) > 1))
    if repeated:
        sys.exit("coverage: cases listed twice: %s" % " ".join(repeated))
    sources = [os.path.normpath(name) for name in arguments.rtl.split()]
    if not sources:
        sys.exit("coverage: no RTL sources given")

    # Case runs
    case_dir = os.path.join(arguments.out, "cases")
    os.makedirs(case_dir, exist_ok=True)
    for stale in glob.glob(os.path.join(case_dir, "*.dat")):
        os.remove(stale)

    def run_one(entry):
        name, own = entry
        data = os.path.abspath(os.path.join(case_dir, name + ".dat"))
        plusargs = arguments.plusargs + own + ["+verilator+coverage+file+" + data]
        return run_cases.run_case(os.path.abspath(arguments.binary), name, arguments.variant,
                                  case_dir, arguments.timeout, plusargs) + (data,)

    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = sorted(pool.map(run_one, cases))

    problems = []
    data_files = []
    for name, passed, verdict, seconds, data in results:
        if passed:
            state = "PASS" if name not in misses else "PASS (listed as a miss)"
        else:
            state = "MISS (listed)" if name in misses else "FAIL"
        if passed == (name in misses):
            problems.append("case %s: %s" % (name, state))
        if os.path.exists(data):
            data_files.append(data)
        else:
            problems.append("case %s wrote no coverage data" % name)
        print("%-36s %-14s %7.1f s  %s" % (name, state, seconds, verdict))
    if not data_files:
        sys.exit("coverage: no case wrote coverage data")

    # Merge
    merged = os.path.join(arguments.out, "merged.dat")
    info = os.path.join(arguments.out, "merged.info")
    for stale in (merged, info):
        if os.path.exists(stale):
            os.remove(stale)
    subprocess.run([tool, "--write", merged, "--write-info", info] + data_files, check=True,
                   stdout=subprocess.DEVNULL)
    try:
        files = parse_info(info)
    except (OSError, ValueError) as error:
        sys.exit("coverage: %s" % error)

    # Per-file table
    # Verilator puts line points only on procedural code, so a file of
    # instances and continuous assignments has none and is listed as such.
    rows = []
    line_total = line_hit = 0
    for source in sorted(sources):
        points = files.get(source)
        if not points or not points.get("DA"):
            rows.append("%-40s %34s" % (source, "no procedural lines"))
            continue
        lines = points["DA"]
        branches = points.get("BRDA", {})
        hit = sum(1 for count in lines.values() if count > 0)
        branch_hit = sum(1 for count in branches.values() if count > 0)
        line_total += len(lines)
        line_hit += hit
        rows.append("%-40s %6d %6d %6.1f %6d %6d" % (source, len(lines), hit, 100.0 * hit / len(lines),
                                                    len(branches), branch_hit))
    if line_total == 0:
        sys.exit("coverage: the merged data holds no line of the RTL sources")
    figure = 100.0 * line_hit / line_total

    header = "%-40s %6s %6s %6s %6s %6s" % ("File", "Lines", "Hit", "%", "Branch", "Hit")
    rule = "-" * len(header)
    with open(os.path.join(arguments.out, "coverage.txt"), "w") as handle:
        handle.write("Line coverage of %d cases, variant %s, merged from %d coverage files\n\n"
                     % (len(results), arguments.variant, len(data_files)))
        handle.write("\n".join([header, rule] + rows + [rule]) + "\n")
        handle.write("%-40s %6d %6d %6.1f\n" % ("Total", line_total, line_hit, figure))
        handle.write("\nLines and branches are Verilator line coverage points. A file of instances\n"
                     "and continuous assignments only has no points and is not counted.\n")
        for problem in problems:
            handle.write("Problem: %s\n" % problem)

    print("coverage: %.1f %% of %d RTL lines hit (limit %.0f %%), table in %s"
          % (figure, line_total, arguments.limit, os.path.join(arguments.out, "coverage.txt")))
    for problem in problems:
        print("coverage: " + problem)
    if figure < arguments.limit:
        sys.exit("coverage: %.1f %% is below the limit of %.0f %%" % (figure, arguments.limit))
    if problems:
        sys.exit("coverage: %d problems" % len(problems))


if __name__ == "__main__":
    main()

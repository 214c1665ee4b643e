#!/usr/bin/env python3
# ============================================================================
# planted_faults.py : draw planted faults and check they are caught
# ============================================================================
import argparse
import concurrent.futures
import difflib
import os
import random
import re
import shutil
import signal
import subprocess
import sys
import tempfile
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TABLE = os.path.join(ROOT, "tests", "planted_faults.tsv")
LEADS = os.path.join(ROOT, "tests", "fault_leads.txt")
FAULT_CASES = os.path.join(ROOT, "tests", "fault_cases.txt")
CASE_FAILURE = re.compile(r"^\w+\s+FAIL\s")
MAKE_DIRECTORY = re.compile(r"^make(\[\d+\])?: (Entering|Leaving) directory")
COLUMNS = ["id", "file", "line", "operator", "original", "faulty", "check", "state"]

# ----------------------------------------------------------------------------
# Operators
# ----------------------------------------------------------------------------
# Each operator maps one source line to one faulty line, or None where it
# does not apply. The list is fixed; a draw picks the first that applies in
# an order shuffled by the draw's seed.


def op_equal_swap(line):
    if "==" in line:
        return line.replace("==", "!=", 1)
    if "!=" in line:
        return line.replace("!=", "==", 1)
    return None


def op_logic_swap(line):
    if "&&" in line:
        return line.replace("&&", "||", 1)
    if "||" in line:
        return line.replace("||", "&&", 1)
    return None


def op_bit_swap(line):
    if "1'b1" in line:
        return line.replace("1'b1", "1'b0", 1)
    if "1'b0" in line:
        return line.replace("1'b0", "1'b1", 1)
    return None


def op_constant_step(line):
    # Widths and indices inside brackets are left alone, because a wider
    # declaration is usually an equivalent fault.
    for match in re.finditer(r"(?<![\w'.])(\d+)(?![\w'.])", line):
        if line[:match.start(1)].count("[") > line[:match.start(1)].count("]"):
            continue
        value = int(match.group(1))
        return line[:match.start(1)] + str(value + 1) + line[match.end(1):]
    return None


def op_hex_flip(line):
    match = re.search(r"'h([0-9a-fA-F_]+)", line)
    if not match:
        return None
    digits = match.group(1)
    last = digits.rstrip("_")[-1]
    flipped = format(int(last, 16) ^ 1, "x")
    position = match.start(1) + len(digits.rstrip("_")) - 1
    return line[:position] + flipped + line[position + 1:]


def op_condition_invert(line):
    match = re.search(r"\bif\s*\((.*)\)\s*(begin)?\s*$", line)
    if not match:
        return None
    return line[:match.start(1)] + "!(" + match.group(1) + ")" + line[match.end(1):]


def op_site_move(line):
    match = re.search(r'SITE\s+"([A-Z]+)(\d+)"', line)
    if not match:
        return None
    return line[:match.start(2)] + str(int(match.group(2)) + 1) + line[match.end(2):]


def op_io_type(line):
    for old, new in (("IO_TYPE=LVDS", "IO_TYPE=LVCMOS25"),
                     ("IO_TYPE=LVCMOS33", "IO_TYPE=LVCMOS25"),
                     ("IO_TYPE=LVCMOS25", "IO_TYPE=LVCMOS33")):
        if old in line:
            return line.replace(old, new, 1)
    return None


def op_frequency_halve(line):
    match = re.search(r"(\d+(\.\d+)?)\s*MHZ", line, re.IGNORECASE)
    if not match:
        return None
    value = float(match.group(1)) / 2
    return line[:match.start(1)] + ("%g" % value) + line[match.end(1):]


def op_named(line):
    # A named fault carries its faulty text in its row, so it never applies
    # to a line by itself and is never drawn.
    return None


OPERATORS = {
    "named": op_named,
    "equal-swap": op_equal_swap,
    "logic-swap": op_logic_swap,
    "bit-swap": op_bit_swap,
    "constant-step": op_constant_step,
    "hex-flip": op_hex_flip,
    "condition-invert": op_condition_invert,
    "site-move": op_site_move,
    "io-type": op_io_type,
    "frequency-halve": op_frequency_halve,
}

DESIGN_OPERATORS = ["equal-swap", "logic-swap", "bit-swap", "constant-step",
                    "hex-flip", "condition-invert"]
CONSTRAINT_OPERATORS = ["site-move", "io-type", "frequency-halve"]

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------


def read_table():
    rows = []
    if not os.path.exists(TABLE):
        return rows
    with open(TABLE) as handle:
        for number, text in enumerate(handle, 1):
            text = text.rstrip("\n")
            if not text or text.startswith("#"):
                continue
            fields = text.split("\t")
            if len(fields) != len(COLUMNS):
                sys.exit("%s:%d: expected %d fields, found %d"
                         % (TABLE, number, len(COLUMNS), len(fields)))
            rows.append(dict(zip(COLUMNS, fields)))
    return rows


def write_table(rows):
    with open(TABLE, "w") as handle:
        handle.write("# Planted faults, written by scripts/planted_faults.py draw. Rows are\n")
        handle.write("# only added; state is active, missed (run, a listed miss) or equivalent (kept, not run).\n")
        handle.write("#" + "\t".join(COLUMNS) + "\n")
        for row in rows:
            handle.write("\t".join(row[column] for column in COLUMNS) + "\n")


def locate(lines, row):
    """Find the row's line again after edits: exact text first, then the
    closest line of the file, so a moved or lightly rewritten line keeps its
    fault."""
    wanted = row["original"].strip()
    exact = [index for index, text in enumerate(lines) if text.strip() == wanted]
    if exact:
        hint = int(row["line"]) - 1
        return min(exact, key=lambda index: abs(index - hint))
    scores = [(difflib.SequenceMatcher(None, text.strip(), wanted).ratio(), index)
              for index, text in enumerate(lines)]
    best = max(scores) if scores else (0.0, -1)
    if best[0] < 0.75:
        return None
    return best[1]

# ----------------------------------------------------------------------------
# Draw
# ----------------------------------------------------------------------------


DECLARATION = re.compile(r"(input|output|inout|wire|reg|integer|parameter|localparam|genvar)\b")


def candidate_lines(path, operators):
    lines = open(os.path.join(ROOT, path)).read().split("\n")
    found = []
    for index, text in enumerate(lines):
        stripped = text.strip()
        if not stripped or stripped.startswith(("//", "#", "`", "*")):
            continue
        if DECLARATION.match(stripped) and "=" not in stripped:
            continue
        for name in operators:
            faulty = OPERATORS[name](text)
            if faulty is not None and faulty != text:
                found.append((index, name, text, faulty))
    return found


def draw(arguments):
    rows = read_table()
    generator = random.Random(arguments.seed)
    files = arguments.files
    operators = CONSTRAINT_OPERATORS if arguments.constraints else DESIGN_OPERATORS
    pool = []
    for path in files:
        pool.extend((path,) + item for item in candidate_lines(path, operators))
    if not pool:
        sys.exit("no line of %s takes an operator" % " ".join(files))
    taken = {(row["file"], row["original"].strip(), row["operator"]) for row in rows}
    next_id = max([int(row["id"]) for row in rows] + [0]) + 1
    added = 0
    generator.shuffle(pool)
    for path, index, name, text, faulty in pool:
        if added == arguments.count:
            break
        if (path, text.strip(), name) in taken:
            continue
        rows.append({"id": str(next_id), "file": path, "line": str(index + 1),
                     "operator": name, "original": text.strip(), "faulty": faulty.strip(),
                     "check": arguments.check, "state": "active"})
        taken.add((path, text.strip(), name))
        next_id += 1
        added += 1
    write_table(rows)
    print("added %d rows to %s" % (added, os.path.relpath(TABLE, ROOT)))

# ----------------------------------------------------------------------------
# Named fault
# ----------------------------------------------------------------------------
# A fault that was found in the design is planted again at the line of its
# fix, with the faulty text of that line before the fix.


def name(arguments):
    rows = read_table()
    lines = open(os.path.join(ROOT, arguments.file)).read().split("\n")
    if not 1 <= arguments.line <= len(lines):
        sys.exit("%s has no line %d" % (arguments.file, arguments.line))
    original = lines[arguments.line - 1]
    faulty = arguments.faulty.strip()
    if not original.strip() or faulty == original.strip():
        sys.exit("line %d of %s is empty or already holds the faulty text" % (arguments.line, arguments.file))
    next_id = max([int(row["id"]) for row in rows] + [0]) + 1
    rows.append({"id": str(next_id), "file": arguments.file, "line": str(arguments.line),
                 "operator": "named", "original": original.strip(), "faulty": faulty,
                 "check": arguments.check, "state": "active"})
    write_table(rows)
    print("added row %d to %s" % (next_id, os.path.relpath(TABLE, ROOT)))


def apply_fault(row, text):
    if row["operator"] == "named":
        return text[:len(text) - len(text.lstrip())] + row["faulty"]
    return OPERATORS[row["operator"]](text)

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------


def copy_tree(destination):
    listing = subprocess.run(["git", "ls-files", "-co", "--exclude-standard"], cwd=ROOT,
                             capture_output=True, text=True)
    if listing.returncode != 0:
        sys.exit("git ls-files failed: " + listing.stderr.strip())
    for path in listing.stdout.split("\n"):
        if not path or path.startswith("build/") or not os.path.isfile(os.path.join(ROOT, path)):
            continue
        target = os.path.join(destination, path)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copy2(os.path.join(ROOT, path), target)


def read_leads():
    """Lead cases of each row that runs the top-level fault cases."""
    leads = {}
    if not os.path.exists(LEADS):
        sys.exit("%s missing" % os.path.relpath(LEADS, ROOT))
    cases = set()
    with open(FAULT_CASES) as handle:
        for text in handle:
            fields = text.split("#", 1)[0].split()
            if fields:
                cases.add(fields[0])
    with open(LEADS) as handle:
        for number, text in enumerate(handle, 1):
            fields = text.split("#", 1)[0].split()
            if not fields:
                continue
            if len(fields) < 2 or not fields[0].isdigit():
                sys.exit("%s:%d: expected a row number and its lead cases" % (os.path.relpath(LEADS, ROOT), number))
            for name in fields[1:]:
                if name not in cases:
                    sys.exit("%s:%d: %s is not a fault case" % (os.path.relpath(LEADS, ROOT), number, name))
            leads[fields[0]] = fields[1:]
    return leads, len(cases)


def check_environment(row, leads, case_count):
    """A row with lead cases runs them alone first and stops at its first
    failing case. A row without them, a listed miss among them, runs every
    fault case at once, because all of them must pass."""
    environment = dict(os.environ)
    for name in ("FAULT_FIRST", "FAULT_CASE_JOBS"):
        environment.pop(name, None)
    if row["id"] in leads:
        environment["FAULT_FIRST"] = " ".join(leads[row["id"]])
    else:
        environment["FAULT_CASE_JOBS"] = str(case_count)
    return environment


def run(arguments):
    rows = [row for row in read_table() if row["state"] in ("active", "missed")]
    if arguments.only:
        rows = [row for row in rows if row["id"] in arguments.only.split(",")]
    if len(rows) < 3:
        sys.exit("the table holds %d active faults; at least 3 are needed" % len(rows))
    if not any(row["file"].startswith(("constraints/", "flow/")) for row in rows):
        sys.exit("no active fault lies in the constraints or flow settings")
    leads, case_count = read_leads()

    # Rows that build the top-level testbench start first, since they take
    # longest. The report keeps the order of the table.
    order = sorted(rows, key=lambda row: ("tb-fault-cases" not in row["check"], int(row["id"])))
    missed = []
    listed = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs or len(rows)) as pool:
        futures = {row["id"]: pool.submit(run_one, row, arguments, check_environment(row, leads, case_count))
                   for row in order}
        for row in rows:
            row, caught, report = futures[row["id"]].result()
            print("\n".join(report), flush=True)
            if row["state"] == "missed":
                # A listed miss that is now caught makes the table untrue.
                if caught:
                    missed.append(row["id"] + " (listed as missed, now caught)")
                else:
                    listed.append(row["id"])
            elif not caught:
                missed.append(row["id"])
    if missed:
        sys.exit("planted faults not caught: " + ", ".join(missed))
    if listed:
        print("listed misses, still not caught: " + ", ".join(listed))
    print("%d planted faults caught" % (len(rows) - len(listed)))


def run_one(row, arguments, environment):
    work = tempfile.mkdtemp(prefix="fault%s_" % row["id"], dir=arguments.scratch)
    copy_tree(work)
    path = os.path.join(work, row["file"])
    if not os.path.exists(path):
        return row, False, ["fault %s: %s no longer exists" % (row["id"], row["file"])]
    lines = open(path).read().split("\n")
    index = locate(lines, row)
    if index is None:
        return row, False, ["fault %s: line '%s' not found in %s" % (row["id"], row["original"], row["file"])]
    faulty = apply_fault(row, lines[index])
    if faulty is None or faulty == lines[index]:
        return row, False, ["fault %s: operator %s no longer applies to line %d of %s"
                            % (row["id"], row["operator"], index + 1, row["file"])]
    lines[index] = faulty
    open(path, "w").write("\n".join(lines))
    report = ["fault %s: %s:%d %s" % (row["id"], row["file"], index + 1, row["operator"])]
    start = time.time()

    # The check runs in a session of its own, so a time-out ends its builds
    # and simulations too and not only the shell.
    process = subprocess.Popen(row["check"], shell=True, cwd=work, stdout=subprocess.PIPE,
                               stderr=subprocess.STDOUT, text=True, env=environment,
                               start_new_session=True)
    try:
        output, _ = process.communicate(timeout=arguments.timeout)
        caught = process.returncode != 0
        lines = [text for text in output.strip().split("\n") if not MAKE_DIRECTORY.match(text)]
        tail = [text for text in lines if CASE_FAILURE.match(text)] + lines[-3:]
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.communicate()
        caught = False
        tail = ["time-out after %d s" % arguments.timeout]
    report.append("  %s by '%s' in %.0f s" % ("caught" if caught else "MISSED", row["check"], time.time() - start))
    report += ["    " + text for text in tail]
    shutil.rmtree(work, ignore_errors=True)
    return row, caught, report


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    draw_parser = commands.add_parser("draw")
    draw_parser.add_argument("--seed", type=int, required=True)
    draw_parser.add_argument("--count", type=int, default=1)
    draw_parser.add_argument("--check", required=True)
    draw_parser.add_argument("--constraints", action="store_true")
    draw_parser.add_argument("files", nargs="+")
    name_parser = commands.add_parser("name")
    name_parser.add_argument("--file", required=True)
    name_parser.add_argument("--line", type=int, required=True)
    name_parser.add_argument("--faulty", required=True)
    name_parser.add_argument("--check", required=True)
    run_parser = commands.add_parser("run")
    run_parser.add_argument("--timeout", type=int, default=900)
    run_parser.add_argument("--scratch", default=None)
    run_parser.add_argument("--only", default="")
    run_parser.add_argument("--jobs", type=int, default=1, help="rows checked at once, 0 for every row")
    arguments = parser.parse_args()
    if arguments.command == "draw":
        draw(arguments)
    elif arguments.command == "name":
        name(arguments)
    else:
        run(arguments)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ============================================================================
# run_cases.py : run testbench scenarios and check them with the model
# ============================================================================
import argparse
import concurrent.futures
import os
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def read_list(path):
    names = []
    with open(path) as handle:
        for text in handle:
            text = text.split("#", 1)[0].strip()
            if text:
                names.append(text.split()[0])
    return names


def read_entries(path):
    """Case names, each with the plusargs that follow it on its line."""
    entries = []
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            fields = text.split("#", 1)[0].split()
            if not fields:
                continue
            for field in fields[1:]:
                if not field.startswith("+"):
                    sys.exit("%s:%d: '%s' is not a plusarg" % (path, number, field))
            entries.append((fields[0], fields[1:]))
    return entries


def run_case(binary, name, variant, out_dir, timeout, plusargs):
    scenario = os.path.join(ROOT, "tests", "cases", name + ".scn")
    media = os.path.join(ROOT, "tests", "cases", name + ".media")
    log = os.path.join(out_dir, name + ".log")
    if not os.path.exists(scenario):
        return name, False, "scenario %s missing" % scenario, 0.0
    command = [binary, "+scenario=" + scenario, "+log=" + log] + plusargs
    if os.path.exists(media):
        command.append("+media=" + media)
    start = time.time()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        return name, False, "simulation time-out after %d s" % timeout, time.time() - start
    with open(os.path.join(out_dir, name + ".out"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0:
        tail = (result.stdout + result.stderr).strip().split("\n")[-2:]
        return name, False, "simulation exit %d: %s" % (result.returncode, " | ".join(tail)), time.time() - start
    check = subprocess.run([sys.executable, "-m", "khice.check", "--variant", variant,
                            "--scenario", scenario, "--log", log],
                           capture_output=True, text=True, cwd=ROOT,
                           env=dict(os.environ, PYTHONPATH=os.path.join(ROOT, "refmodel")))
    verdict = (check.stdout + check.stderr).strip().split("\n")[-1]
    return name, check.returncode == 0, verdict, time.time() - start


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--binary", required=True)
    parser.add_argument("--variant", default="x")
    parser.add_argument("--cases", required=True, help="file listing the case names")
    parser.add_argument("--misses", required=True, help="file listing the known misses")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("plusargs", nargs="*")
    arguments = parser.parse_args()

    if not os.access(arguments.binary, os.X_OK):
        sys.exit("testbench binary %s missing" % arguments.binary)
    entries = read_entries(arguments.cases)
    cases = [name for name, _ in entries]
    misses = set(read_list(arguments.misses))
    if not cases:
        sys.exit("no cases listed in %s" % arguments.cases)
    os.makedirs(arguments.out, exist_ok=True)

    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = [pool.submit(run_case, arguments.binary, name, arguments.variant, arguments.out,
                               arguments.timeout, arguments.plusargs + own) for name, own in entries]
        for future in concurrent.futures.as_completed(futures):
            results.append(future.result())

    unexpected = []
    for name, passed, verdict, seconds in sorted(results):
        if passed:
            state = "PASS" if name not in misses else "PASS (listed as a miss: remove it from the list)"
        else:
            state = "MISS (listed)" if name in misses else "FAIL"
        if (not passed and name not in misses) or (passed and name in misses):
            unexpected.append(name)
        print("%-28s %-8s %6.1f s  %s" % (name, state, seconds, verdict))
    if unexpected:
        sys.exit("unexpected results: " + ", ".join(unexpected))
    print("%d cases, %d listed misses" % (len(results), len([r for r in results if not r[1]])))


if __name__ == "__main__":
    main()
